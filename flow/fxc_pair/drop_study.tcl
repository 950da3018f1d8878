set root $::env(FXC_ROOT)
set out_dir $::env(DROP_STUDY_DIR)
set volts $::env(DROP_STUDY_VOLTS)
set copy_watts [expr {$::env(DROP_STUDY_COPY_MW) / 1e3}]
file mkdir $out_dir
set summary [open $out_dir/$::env(DROP_STUDY_VARIANT).txt w]
proc note {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

# PAIR SETTINGS
set config [dict create]
set file [open $root/flow/fxc_pair/config.mk]
while {[gets $file line] >= 0} {
  if {[regexp {^export (FXC_\w+) = (.*)$} $line -> name value]} { dict set config $name [string trim $value] }
}
close $file
foreach name {FXC_PAIR_M5_STRAPS FXC_PAIR_M6_STRAPS FXC_PAIR_M7_STRAPS FXC_PAIR_M8_STRAPS FXC_PAIR_M9_STRAPS
              FXC_BUMP_PITCH FXC_BUMP_SIZE FXC_PAIR_DROP_LIMIT FXC_BLOCK_DROP_PCT} {
  if {![dict exists $config $name]} { error "flow/fxc_pair/config.mk sets no $name" }
}
set limit [dict get $config FXC_PAIR_DROP_LIMIT]
set block_pct [dict get $config FXC_BLOCK_DROP_PCT]
set pitch [dict get $config FXC_BUMP_PITCH]
# The VSS array is offset from the VDD array by half a pitch both ways.
set routed_bumps [list $pitch [dict get $config FXC_BUMP_SIZE] [expr {0.25 * $pitch}] [expr {0.25 * $pitch}] \
  [expr {0.75 * $pitch}] [expr {0.75 * $pitch}]]

read_db $::env(DROP_STUDY_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Sheet resistance (ohm a square) and cut resistance of the kit, as sign-off's drop check takes them.
set kit {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
         M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
proc set_resistance {{ideal ""}} {
  foreach {layer ohms} $::kit {
    [$::tech findLayer $layer] setResistance [expr {$layer eq $ideal ? 1e-5 : $ohms}]
  }
}
set_resistance
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# GRID
proc grid_shapes {} {
  set shapes {}
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set name [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
        } else {
          set name [[$box getTechLayer] getName]
        }
        lappend shapes "$net $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}

# Shapes in both sorted lists
proc common_shapes {first second} {
  set common {}
  set i 0
  set j 0
  while {$i < [llength $first] && $j < [llength $second]} {
    set order [string compare [lindex $first $i] [lindex $second $j]]
    if {$order == 0} {
      lappend common [lindex $first $i]
      incr i
      incr j
    } elseif {$order < 0} {
      incr i
    } else {
      incr j
    }
  }
  return $common
}

set file [open $root/flow/fxc_pair/pdn.tcl]
set pdn_script [read $file]
close $file

# Variant grid from the pair's pdn script
proc build_grid {straps cuts} {
  pdngen -ripup
  pdngen -reset
  foreach layer {M5 M6 M7 M8 M9} {
    set ::env(FXC_PAIR_${layer}_STRAPS) [dict get $straps $layer]
  }
  set script $::pdn_script
  dict for {layers cut} $cuts {
    set pattern "-layers \\{$layers\\} -cut_pitch \\{\[0-9.\]+ \[0-9.\]+\\}"
    if {![regsub -all -- $pattern $script "-layers {$layers} -cut_pitch {$cut $cut}" script]} {
      error "the pdn script sets no cut pitch between $layers"
    }
  }
  uplevel #0 $script
  pdngen
}

# Extra M8 straps are drawn here, since pdngen takes one M8 setting a net. They reuse the grid's
# own 1.6 um via arrays.
proc add_band {band} {
  set via78 [$::block findVia via7_8_544_1600_21_7_78_78]
  set via89 [$::block findVia via8_9_1600_1600_14_14_114_114]
  if {$via78 eq "NULL" || $via89 eq "NULL"} { error "the grid has no 1.6 um M8 vias to reuse for the band" }
  set half [expr {round(0.8 * $::dbu)}]
  set m8 [$::tech findLayer M8]
  foreach {net y} $band {
    set centre [expr {round($y * $::dbu)}]
    set swire [lindex [[$::block findNet $net] getSWires] 0]
    set m7 [concat [copy_pins [$::block findInst u_west] $net] [copy_pins [$::block findInst u_east] $net]]
    set m9 {}
    set left {}
    set right {}
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      switch -- [[$box getTechLayer] getName] {
        M7 { lappend m7 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        M8 { lappend left [$box xMin]; lappend right [$box xMax] }
        M9 { lappend m9 [expr {([$box xMin] + [$box xMax]) / 2}] }
      }
    }
    set left [tcl::mathfunc::min {*}$left]
    set right [tcl::mathfunc::max {*}$right]
    odb::dbSBox_create $swire $m8 $left [expr {$centre - $half}] $right [expr {$centre + $half}] STRIPE
    foreach strap $m7 {
      lassign $strap x0 y0 x1 y1
      if {$y0 < $centre - $half && $y1 > $centre + $half} {
        odb::dbSBox_create $swire $via78 [expr {($x0 + $x1) / 2}] $centre STRIPE
      }
    }
    foreach x [lsort -unique -integer $m9] {
      if {$x - $half >= $left && $x + $half <= $right} {
        odb::dbSBox_create $swire $via89 $x $centre STRIPE
      }
    }
  }
}

proc copy_pins {inst net} {
  lassign [$inst getLocation] dx dy
  set pins {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pins [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $pins
}

proc usage {layer} {
  set area 0.0
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        }
      }
    }
  }
  return [expr {100.0 * $area / ([$::die dx] * double([$::die dy]))}]
}

# BUMPS
# A bump feeds every M9 strap of its net under its pad, at the pad's centre.
proc m9_straps {net} {
  set straps {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    }
  }
  return $straps
}

proc place_bumps {pitch pad vdd_x vdd_y vss_x vss_y} {
  if {$pitch < $pad} { error "bumps of $pad um do not fit a $pitch um pitch" }
  set counts {}
  foreach {net start_x start_y supply} [list VDD $vdd_x $vdd_y $::volts VSS $vss_x $vss_y 0] {
    set straps [m9_straps $net]
    set points {}
    set bumps 0
    for {set x $start_x} {$x < $::die_width} {set x [expr {$x + $pitch}]} {
      for {set y $start_y} {$y < $::die_height} {set y [expr {$y + $pitch}]} {
        dict lappend pads $net [list $x $y]
        set fed 0
        foreach strap $straps {
          lassign $strap strap_x low high
          if {abs($strap_x - $x) <= $pad / 2.0 && $y >= $low && $y <= $high} {
            lappend points [format "%.3f %.3f" $strap_x $y]
            incr fed
          }
        }
        if {!$fed} { error "the $net bump at $x $y covers no M9 strap of its net" }
        incr bumps
      }
    }
    set file [open $::out_dir/bumps_$net.loc w]
    foreach point $points {
      puts $file [format "%s,%s,1.6,%s" {*}$point $supply]
    }
    close $file
    dict set ::bump_points $net $points
    lappend counts $bumps
  }
  foreach power [dict get $pads VDD] {
    foreach ground [dict get $pads VSS] {
      if {abs([lindex $power 0] - [lindex $ground 0]) < $pad && abs([lindex $power 1] - [lindex $ground 1]) < $pad} {
        error "the VDD bump at $power and the VSS bump at $ground overlap"
      }
    }
  }
  return $counts
}

proc listed_bumps {net} {
  set file [open $::root/signoff/fxc_pair.bumps.toml]
  set points {}
  set current ""
  while {[gets $file line] >= 0} {
    if {[regexp {^sources\.(\w+)} $line -> current]} continue
    if {$current eq $net && [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
      lappend points [format "%.3f %.3f" $x $y]
    }
  }
  close $file
  return $points
}

# LOAD TAPS
# The spread load splits each copy's power evenly over small blocks on its M7 pins, one every M6
# pitch, where the copy's own M6 straps feed the pins.
set file [open $out_dir/load_taps.lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net use} {VDD POWER VSS GROUND} {
  puts $file "MACRO load_tap_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.544 BY 0.2 ;"
  puts $file "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M7 ;"
  puts $file "        RECT 0 0 0.544 0.2 ;\n    END\n  END $net\nEND load_tap_$net"
}
puts $file "END LIBRARY"
close $file
read_lef -library $out_dir/load_taps.lef
set tap_lib [[ord::get_db] findLib load_taps]
set tap_step [expr {round([lindex [dict get $config FXC_PAIR_M6_STRAPS] 2] * $dbu)}]

proc add_taps {} {
  set taps {}
  foreach copy {u_west u_east} {
    set inst [$::block findInst $copy]
    foreach net {VDD VSS} {
      set master [$::tap_lib findMaster load_tap_$net]
      set sites {}
      foreach pin [copy_pins $inst $net] {
        lassign $pin x0 y0 x1 y1
        for {set y [expr {$y0 + $::tap_step / 2}]} {$y < $y1} {incr y $::tap_step} {
          lappend sites [list $x0 [expr {$y - [$master getHeight] / 2}]]
        }
      }
      foreach site $sites {
        set tap [odb::dbInst_create $::block $master tap_[llength $taps]]
        $tap setLocation {*}$site
        $tap setPlacementStatus FIRM
        [$tap findITerm $net] connect [$::block findNet $net]
        set_pdnsim_inst_power -inst [$tap getName] -power [expr {$::copy_watts / [llength $sites]}]
        lappend taps $tap
      }
    }
  }
  return $taps
}

# DROP
# Worst node of a net
proc solve {net {load point}} {
  set file $::out_dir/$::name.$load.$net.csv
  file delete $file
  analyze_power_grid -net $net -vsrc $::out_dir/bumps_$net.loc -voltage_file $file
  set stream [open $file]
  gets $stream header
  if {[lindex [split $header ,] end] ne "Voltage"} { error "unexpected voltage file header: $header" }
  set supply [expr {$net eq "VDD" ? $::volts : 0}]
  set worst -1
  set where ""
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $supply)}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s %.2f %.2f" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $stream
  if {$worst < 0} { error "no node in the $net voltage file" }
  return [list [expr {100.0 * $worst / $::volts}] $where]
}

proc point_load {} {
  foreach net {VDD VSS} {
    lassign [solve $net] pct where
    dict set figures $net $pct
    note [format "  point  %s %.3f%% at %s" $net $pct $where]
  }
  return $figures
}

# The solver keeps the power of a destroyed instance, so the taps are added once, after every run
# with the point load. Each copy's supply pins become plain M7 wires and leave the copy, whose
# connection node would otherwise tie all of its pins together at its centre.
proc spread_load {} {
  foreach copy {u_west u_east} {
    set inst [$::block findInst $copy]
    foreach net {VDD VSS} {
      set swire [lindex [[$::block findNet $net] getSWires] 0]
      foreach pin [copy_pins $inst $net] {
        odb::dbSBox_create $swire [$::tech findLayer M7] {*}$pin STRIPE
      }
      [$inst findITerm $net] disconnect
    }
  }
  set taps [add_taps]
  foreach net {VDD VSS} {
    lassign [solve $net spread] pct where
    dict set figures $net $pct
    note [format "  spread %s %.3f%% at %s (%d taps)" $net $pct $where [llength $taps]]
  }
  return $figures
}

# VARIANTS
# Each changes the routed grid or bump array in one or two ways. Keys: a layer's straps as width,
# spacing, pitch and offset (from the core's corner to the first strap's centre); cut pitch between
# two layers; band as net and centre height of extra M8 straps; bumps as pitch, pad size and the
# first VDD and VSS bump.
set variants {
  base        {}                                  "routed grid and bumps"
  m8-wide     {M8 {2.0 3.4 10.8 2.7}}             "M8 straps 2.0 um wide, the deck's widest"
  m8-pitch    {M8 {1.6 1.1 5.4 2.7}}              "M8 pairs every 5.4 um"
  band        {band {VSS 81.64 VSS 86.84}}        "two VSS M8 straps beside the copies' centre row"
  cuts        {cuts {{M8 M9} 0.097}}              "V8 cuts at the deck's least pitch (V7 is at it already)"
  bumps-21    {bumps {21.6 10 8.1 8.1 18.9 13.5}} "bumps every 21.6 um, 10 um pads"
  bumps-row   {bumps {32.4 16 8.1 18.9 24.3 35.1}} "bump array moved up to put a VDD row on the copies' centre row"
  m9-wide     {M9 {3.2 2.2 10.8 2.7}}             "M9 straps 3.2 um wide"
  band-m9-2.4 {band {VSS 81.64 VSS 86.84} M9 {2.4 3.0 10.8 2.7}} "band, and M9 straps 2.4 um wide"
  band-m9     {band {VSS 81.64 VSS 86.84} M9 {3.2 2.2 10.8 2.7}} "band, and M9 straps 3.2 um wide"
  band-bumps-21 {band {VSS 81.64 VSS 86.84} bumps {21.6 10 8.1 8.1 18.9 13.5}} "band, and bumps every 21.6 um"
  band-m8-m9-2.4 {band {VSS 81.64 VSS 86.84} M8 {2.0 3.4 10.8 2.7} M9 {2.4 3.0 10.8 2.7}} "band, M8 straps 2.0 um and M9 straps 2.4 um wide"
  band-rows   {band {VSS 81.64 VSS 86.84} bumps {32.4 16 8.1 18.9 24.3 18.9}} "band, and both rails' bumps on shared rows, one on the copies' centre row"
}
set name $::env(DROP_STUDY_VARIANT)
set change ""
foreach {key value description} $variants {
  if {$key eq $name} {
    set change $value
    set text $description
  }
}
if {![info exists text]} { error "no variant $name" }

set routed_grid [grid_shapes]
set straps [dict create]
foreach layer {M5 M6 M7 M8 M9} {
  dict set straps $layer [dict get $config FXC_PAIR_${layer}_STRAPS]
  set ::env(FXC_PAIR_${layer}_STRAPS) [dict get $straps $layer]
}
# pdngen rips up a grid by its definitions, so the routed grid's are loaded first.
uplevel #0 $pdn_script

set cuts {}
set band {}
set bumps $routed_bumps
dict for {key value} $change {
  switch -- $key {
    M8 - M9 { dict set straps $key $value }
    cuts    { set cuts $value }
    band    { set band $value }
    bumps   { set bumps $value }
    default { error "unknown change $key in variant $name" }
  }
}

# SCRATCH GRID
note "VARIANT $name: $text"
build_grid $straps $cuts
if {[llength $band]} { add_band $band }
set grid [grid_shapes]
set kept [llength [common_shapes $grid $routed_grid]]
note [format "  %d grid shapes and vias, %d of them new, %d of the routed grid's gone" \
  [llength $grid] [expr {[llength $grid] - $kept}] [expr {[llength $routed_grid] - $kept}]]
if {$name eq "base" && $grid ne $routed_grid} {
  error "the pdn script with the pair's settings does not give the routed grid"
}
set bump_counts [place_bumps {*}$bumps]
if {$name eq "base"} {
  foreach net {VDD VSS} {
    if {[dict get $bump_points $net] ne [listed_bumps $net]} {
      error "the $net bumps differ from signoff/fxc_pair.bumps.toml"
    }
  }
}
write_db $out_dir/$name.odb
set m8 [usage M8]
set m9 [usage M9]
note [format "  M8 %.1f%%, M9 %.1f%% of the die, %d VDD and %d VSS bumps" $m8 $m9 {*}$bump_counts]

# POINT LOAD
foreach copy {u_west u_east} { set_pdnsim_inst_power -inst $copy -power $copy_watts }
set point [point_load]

# The base must give sign-off's own figure within 10%.
if {$name eq "base"} {
  foreach net {VDD VSS} {
    set log $::env(DROP_STUDY_SIGNOFF_IR)/$net.log
    if {![file exists $log]} { error "no sign-off drop log $log" }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> signoff]} { error "no drop figure in $log" }
    set gap [expr {100.0 * ([dict get $point $net] - $signoff) / $signoff}]
    note [format "  sign-off %s %.2f%%, point load %+.1f%% from it" $net $signoff $gap]
    if {abs($gap) > 10} { error "the point load misses sign-off's $net figure by more than 10%" }
  }

  # Drop by layer
  foreach layer {M7 V7 M8 V8 M9} {
    set_resistance $layer
    foreach net {VDD VSS} {
      lassign [solve $net ideal-$layer] pct where
      note [format "  point  %s %.3f%% with %s ideal" $net $pct $layer]
    }
  }
  set_resistance
}

# SPREAD LOAD
set spread [spread_load]

set point_worst [tcl::mathfunc::max {*}[dict values $point]]
set spread_worst [expr {[tcl::mathfunc::max {*}[dict values $spread]] + $block_pct}]
set row [list $name [format %.1f $m8] [format %.1f $m9] [tcl::mathop::+ {*}$bump_counts]]
foreach figures [list $point $spread] {
  foreach net {VDD VSS} { lappend row [format %.3f [dict get $figures $net]] }
}
lappend row [expr {$point_worst <= $limit ? "within" : "over"}] [format %.3f $spread_worst] \
  [expr {$spread_worst <= $limit ? "within" : "over"}]
set file [open $out_dir/$name.row w]
puts $file [join $row ,]
close $file
