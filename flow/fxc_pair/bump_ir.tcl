# Static drop of the routed pair, fed at the bump array alone, with each copy drawing the bank row's
# peak density over its whole outline. Each copy's current enters its M7 pins where the copy's own
# M6 straps cross them, so the load is spread along the pins at that pitch; the drop check of
# sign-off instead hangs each copy's whole load on one node of each pin, at the copy's centre.
# The block's own drop, from its sign-off run, is added, and the sum must stay within the top's
# budget.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pitch $::env(FXC_BUMP_PITCH)
set pad $::env(FXC_BUMP_SIZE)
set report_dir $::env(REPORTS_DIR)

# Sheet resistance (ohm a square) and cut resistance of the kit, as sign-off's drop check takes them.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
                      V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# COPIES' LOAD
# 2.8 W/mm2 is 2.8e-6 W/um2.
set density 2.8e-6
# Each supply pin of the copy gets extra pieces, one between each pair of the copy's M6 straps
# (analysis only; the database is not written).
set step [expr {round([lindex $::env(FXC_PAIR_M6_STRAPS) 2] * $dbu)}]
set pieces 0
foreach mterm [[[$block findInst u_west] getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    for {set y $y0} {$y < $y1} {incr y $step} {
      odb::dbBox_create [odb::dbMPin_create $mterm] $layer $x0 $y $x1 [expr {min($y + $step, $y1)}]
      incr pieces
    }
  }
}
if {$pieces == 0} { error "the copy has no supply pins to spread its load over" }
puts "copies' load spread over $pieces pin pieces"
foreach copy {u_west u_east} {
  set box [[$block findInst $copy] getBBox]
  set area [expr {[$box getDX] * [$box getDY] / double($dbu) / $dbu}]
  set_pdnsim_inst_power -inst $copy -power [expr {$density * $area}]
  puts [format "%s draws %.1f mW over %.0f um2" $copy [expr {$density * $area * 1e3}] $area]
}

# BUMPS
# Each rail has a square array at the bump pitch, the two arrays offset by half a pitch both ways.
# A bump feeds every M9 strap of its net that runs under its pad, at the pad's centre.
proc m9_straps {net_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $straps
}

set toml [open $report_dir/bumps.toml w]
foreach {net start volts} [list VDD 0.25 $::env(TC_VOLTAGE) VSS 0.75 0] {
  set straps [m9_straps $net]
  set points {}
  for {set x [expr {$start * $pitch}]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$start * $pitch}]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) <= $pad / 2.0 && $y >= $low && $y <= $high} {
          lappend points [list $strap_x $y]
          incr fed
        }
      }
      if {!$fed} { error "the $net bump at $x $y covers no M9 strap of its net" }
    }
  }
  set sources [open $report_dir/bumps_$net.loc w]
  foreach point $points {
    puts $sources [format "%.3f,%.3f,1.6,%s" {*}$point $volts]
  }
  close $sources
  puts $toml "sources.$net = \["
  foreach point $points {
    puts $toml [format "  \[\"M9\", %.3f, %.3f\]," {*}$point]
  }
  puts $toml "\]"
  puts "$net: [llength $points] feed points"
}
close $toml

# DROP
# The worst node of each net, plus the block's own drop, against the top's budget.
set failed 0
foreach {net volts} [list VDD $::env(TC_VOLTAGE) VSS 0] {
  analyze_power_grid -net $net -vsrc $report_dir/bumps_$net.loc \
    -voltage_file $report_dir/ir_$net.csv -error_file $report_dir/ir_$net.rpt
  set file [open $report_dir/ir_$net.csv]
  gets $file header
  if {[lindex [split $header ,] end] ne "Voltage"} { error "unexpected voltage file header: $header" }
  set worst -1
  set nodes 0
  while {[gets $file line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
    if {$drop > $worst} { set worst $drop }
    incr nodes
  }
  close $file
  if {$nodes == 0} { error "no node in the $net voltage file" }
  set grid_pct [expr {100.0 * $worst / $::env(TC_VOLTAGE)}]
  set total_pct [expr {$grid_pct + $::env(FXC_BLOCK_DROP_PCT)}]
  set verdict [expr {$total_pct <= $::env(FXC_PAIR_DROP_LIMIT) ? "within" : "over"}]
  puts [format "Drop %s: grid %.3f%% over %d nodes, with the block's %.2f%% %.3f%%, %s the %.2f%% budget" \
    $net $grid_pct $nodes $::env(FXC_BLOCK_DROP_PCT) $total_pct $verdict $::env(FXC_PAIR_DROP_LIMIT)]
  if {$verdict eq "over"} { incr failed }
}
if {$failed} { error "static drop over the budget on $failed nets" }
