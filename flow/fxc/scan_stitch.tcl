set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COARSE PLACEMENT
# Pins are fixed in the floorplan, so the flow skips its placement without IOs. Chains are
# stitched by location, which needs one.
if {[all_pins_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Port that a clock pin is driven from, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc net_of {bterm_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $bterm_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $bterm_name]
    $bterm connect $net
  }
  return $net
}

# Removes the tie cells and buffers left driving nothing once a scan output is rewired.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
    }
    if {$loads > 0} return
    set upstream "NULL"
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF|HB)} $master]} return
      if {[string match BUF* $master] || [string match HB* $master]} {
        set upstream [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# A register whose D input sees a register of another domain within a few gates is the first
# stage of a synchronizer, or takes held data.
proc crossing_endpoint {inst} {
  set own [clock_port [$inst findITerm CLK]]
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set source [$term getInst]
        set master [$source getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          if {[clock_port [$source findITerm CLK]] ne $own} { return 1 }
        } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
          foreach input [$source getITerms] {
            if {[$input isInputSignal]} { lappend next [$input getNet] }
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

# In func mode the latch leaves only half a cycle for the path to its pin, so it stands in the
# top row under the pin while the placer spreads the rest, and is legalized from there.
proc place_by_pin {inst bterm} {
  set block [ord::get_db_block]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set top_row ""
  foreach row [$block getRows] {
    if {$top_row eq "" || [[$row getBBox] yMax] > [[$top_row getBBox] yMax]} { set top_row $row }
  }
  set origin [$top_row getOrigin]
  set site [[$top_row getSite] getWidth]
  set x [expr {[lindex $origin 0] + ($x - [lindex $origin 0]) / $site * $site}]
  $inst setOrient [$top_row getOrient]
  $inst setLocation $x [lindex $origin 1]
  $inst setPlacementStatus FIRM
}

# DOMAINS
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {core_clk apb_clk}} { error "scan flop [$inst getName] is clocked from '$port'" }
  dict lappend domains $port $inst
}

# CHAINS
# Flops are ordered along a serpentine of 10 um strips from north to south, then cut into equal
# runs, so each chain covers one compact region. The flops behind one clock gate stay together
# at their centroid, because a shift path between a gated and an ungated subtree sees their
# whole skew as a hold requirement.
set strip [expr {10.0 * $dbu}]
set die_top [[$block getDieArea] yMax]
set chain_ports {core_clk {0 1 2 3 4 5 6 7} apb_clk {8}}
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain clock scan_in scan_out flops"
puts $record "# Each SDFH stores its scan input and drives its inverse, so the bit shifted in is inverted once per flop."
puts $record "# A flop line gives its position, its name and the inversions between scan_in and its stored value."
puts $record "# The lockup line names the latch between the last flop and scan_out, which does not invert."

proc serpentine_key {x y} {
  upvar strip strip die_top die_top
  set row [expr {int(($die_top - $y) / $strip)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc clock_gate_of {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

dict for {clock indices} $chain_ports {
  set groups {}
  foreach inst [dict get $domains $clock] {
    dict lappend groups [clock_gate_of $inst] $inst
  }
  set ordered {}
  dict for {gate members} $groups {
    set keyed {}
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend keyed [list {*}[serpentine_key $x $y] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    if {$gate eq ""} {
      foreach item $keyed { lappend ordered [list {*}[lrange $item 0 1] "" 0 [lindex $item 2]] }
      continue
    }
    set centre [serpentine_key [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set position 0
    foreach item $keyed { lappend ordered [list {*}$centre $gate [incr position] [lindex $item 2]] }
  }
  set ordered [lsort -integer -index 3 $ordered]
  set ordered [lsort -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lmap item [lsort -integer -index 0 $ordered] { lindex $item 4 }]
  set count [llength $ordered]
  set chains [llength $indices]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lrange $ordered [expr {$count * $chain / $chains}] [expr {$count * ($chain + 1) / $chains - 1}]]
    # A chain never ends on a synchronizer's first stage.
    for {set last [expr {[llength $flops] - 1}]} {[crossing_endpoint [lindex $flops $last]]} {incr last -1} {}
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    set index [lindex $indices $chain]
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"

    set previous [net_of $scan_in]
    set position 0
    puts $record "chain $index $clock $scan_in $scan_out [llength $flops]"
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      puts $record "  $position [$inst getName] [expr {$position % 2}]"
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $previous
      }
      incr position
    }

    # LOCKUP LATCH
    # The chain leaves through a latch that is open while the clock is low, so scan_out changes
    # half a cycle after the last flop. The next copy in a row then takes the old bit at either
    # sign of the clock difference between the two copies. The latch takes the ungated clock, so
    # that the tree reaches it from its neighbours under the pins; on the last flop's leaf net
    # (round 7) its clock pin saw 62.7 ps of slew at TT.
    set last [lindex $flops end]
    regexp {_ASAP7_75t_\w+$} [[$last getMaster] getName] flavour
    set latch_master [[ord::get_db] findMaster DLLx1$flavour]
    if {$latch_master eq "NULL"} { error "no lockup latch DLLx1$flavour" }
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
    place_by_pin $latch [$block findBTerm $scan_out]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [net_of $clock]
    set previous [odb::dbNet_create $block "scan_lockup_q_$index"]
    [$latch findITerm Q] connect $previous
    puts $record "lockup $index [$latch getName]"

    set port [$block findBTerm $scan_out]
    set tied [$port getNet]
    $port disconnect
    remove_dead_drivers $tied
    $port connect $previous
    puts $record "end $index inverted [expr {$position % 2}]"
    puts "Scan: chain $index on $clock holds [llength $flops] flops"
  }
}
close $record
global_connect
