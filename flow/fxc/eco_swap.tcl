source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FXC_ROOT)/flow/fxc/eco/procs.tcl
set start_time [clock seconds]

# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(FXC_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![design_is_routed]} {
  error "$::env(FXC_ECO_ODB) is not routed"
}
set ::clock_tree_built 1
source $::env(FXC_TREE_SDC)
set_propagated_clock [all_clocks]
fxc_eco_read_parasitics $::env(FXC_ECO_SPEF)
set before [fxc_eco_timing before]

# CLOCK SKEW
# The clock cells named in FXC_SWAP_CLOCK_SLOWER take the next slower flavour of their master
# first, to bring a branch that the tree left early closer to the rest. The hold and setup swaps
# below then time the result.
set skew_swaps {}
foreach name [expr {[info exists ::env(FXC_SWAP_CLOCK_SLOWER)] ? $::env(FXC_SWAP_CLOCK_SLOWER) : ""}] {
  set db_inst [[ord::get_db_block] findInst $name]
  if {$db_inst eq "NULL"} {
    set db_inst [[ord::get_db_block] findInst [regsub -all {([][])} $name {\\\1}]]
  }
  if {$db_inst eq "NULL"} {
    error "ECO: no clock cell $name"
  }
  set new [fxc_swap_slower [[$db_inst getMaster] getName]]
  if {$new eq ""} {
    error "ECO: no slower flavour of [[$db_inst getMaster] getName] is loaded for $name"
  }
  set old [fxc_swap_master $db_inst $new]
  lappend skew_swaps [list $name $old $new]
  puts "ECO clock swap: $name $old -> $new"
}
if {[llength $skew_swaps]} {
  fxc_eco_read_parasitics $::env(FXC_ECO_SPEF)
}

# HOLD ENDPOINTS UNDER THE TARGET
set target $::env(FXC_SWAP_HOLD_TARGET)
set setup_margin $::env(FXC_SWAP_SETUP_MARGIN)
set below [fxc_swap_hold_below $target]
puts "ECO: [dict size $below] hold endpoints under the $target ps target"
set setup_target $::env(FXC_SWAP_SETUP_TARGET)
set setup_below [fxc_swap_setup_below $setup_target]
puts "ECO: [dict size $setup_below] setup endpoints under the $setup_target ps target"
if {![dict size $below] && ![dict size $setup_below] && ![llength $skew_swaps]} {
  fxc_eco_pass_on "no hold endpoint is under the $target ps target and no setup endpoint under $setup_target ps" \
    $start_time
}

# SWAPS
# A data cell or a launch clock buffer takes the next slower flavour of its master, a capture
# clock cell the next faster one, and the swap is timed at once. It is taken back unless the
# endpoint gains, the cell's own setup slack (for a clock cell, that of every path its branch
# launches or captures) stays above the margin, no setup check fails, no other hold endpoint
# loses under the target, and no slew or capacitance limit is newly broken. A clock cell also
# moves the other paths of its registers, which the hold test catches.
set swaps $skew_swaps
set setup_floor [expr {min(0.0, [dict get $before setup_worst])}]
for {set pass 1} {$pass <= $::env(FXC_SWAP_PASSES)} {incr pass} {
  set below [fxc_swap_hold_below $target]
  if {![dict size $below]} break
  puts "ECO pass $pass: [dict size $below] hold endpoints under $target ps"
  set taken 0
  foreach pin [dict keys $below] {
    set candidates {}
    foreach candidate [fxc_swap_candidates $pin] {
      lassign $candidate kind inst
      set master_name [[[sta::sta_to_db_inst $inst] getMaster] getName]
      set new [expr {$kind eq "capture" ? [fxc_swap_faster $master_name] : [fxc_swap_slower $master_name]}]
      if {$new eq ""} {
        puts "ECO skip: [get_full_name $inst] ($kind), no [expr {$kind eq "capture" ? "faster" : "slower"}] flavour of $master_name is loaded"
        continue
      }
      # A clock cell high in the tree moves most of the block, and the timer's update after such a
      # swap and its reversal was seen to leave every later slack far off, so only small branches
      # are tried.
      if {$kind ne "data"} {
        set sinks [llength [fxc_swap_branch $inst]]
        if {$sinks > $::env(FXC_SWAP_BRANCH_LIMIT)} {
          puts "ECO skip: [get_full_name $inst] ($kind), its branch holds $sinks registers"
          continue
        }
      }
      set setup [fxc_swap_setup $kind $inst]
      if {$setup < $setup_margin} {
        puts [format "ECO skip: %s (%s), setup slack %.2f ps is under the margin" [get_full_name $inst] $kind $setup]
        continue
      }
      lappend candidates [list $kind $inst $new $setup]
    }
    # Data cells with the most setup slack go first, then clock buffers from the register up.
    set data [lsort -real -decreasing -index 3 [lsearch -all -inline -index 0 $candidates data]]
    set clock [lsearch -all -inline -index 0 $candidates clock]
    set capture [lsearch -all -inline -index 0 $candidates capture]
    foreach candidate [concat $data $clock $capture] {
      lassign $candidate kind inst new
      set slack [fxc_swap_pin_hold $pin]
      if {$slack >= $target} break
      set others [fxc_swap_hold_below $target]
      set prior_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set db_inst [sta::sta_to_db_inst $inst]
      set old [fxc_swap_master $db_inst $new]

      set refusal ""
      set gained [fxc_swap_pin_hold $pin]
      set setup [fxc_swap_setup $kind $inst]
      set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$gained <= $slack + 0.001} {
        set refusal [format "the endpoint moves from %.2f to %.2f ps" $slack $gained]
      } elseif {$setup < $setup_margin} {
        set refusal [format "its setup slack falls to %.2f ps" $setup]
      } elseif {$worst_setup < $setup_floor} {
        set refusal [format "the worst setup slack falls to %.2f ps" $worst_setup]
      } elseif {[sta::max_slew_violation_count] > [dict get $before slew_count]
                || [sta::max_capacitance_violation_count] > [dict get $before cap_count]} {
        set refusal "a slew or capacitance limit is broken"
      } else {
        dict for {other other_slack} [fxc_swap_hold_below $target] {
          if {$other eq $pin} continue
          if {![dict exists $others $other] || $other_slack < [dict get $others $other] - 0.001} {
            set refusal [format "%s falls to %.2f ps" [get_full_name $other] $other_slack]
            break
          }
        }
      }
      set name [$db_inst getName]
      if {$refusal ne ""} {
        fxc_swap_master $db_inst $old
        puts "ECO swap refused: $name $old -> $new, $refusal"
        # The timer's update after a clock cell's swap and reversal was seen to leave slacks far
        # off, so a reversal that does not give back the earlier worst slack is timed afresh.
        set restored [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {abs($restored - $prior_setup) > 0.01} {
          fxc_eco_read_parasitics $::env(FXC_ECO_SPEF)
          set restored [sta::time_sta_ui [sta::worst_slack_cmd max]]
          if {abs($restored - $prior_setup) > 0.01} {
            error [format "the reversal of %s leaves the worst setup slack at %.2f ps, not %.2f ps" $name $restored $prior_setup]
          }
        }
        continue
      }
      lappend swaps [list $name $old $new]
      incr taken
      puts [format "ECO swap: %s %s -> %s (%s), %s hold %.2f -> %.2f ps, setup through it %.2f ps" \
        $name $old $new $kind [get_full_name $pin] $slack $gained $setup]
    }
  }
  if {!$taken} break
}

# SETUP
# Data cells of a path under the setup target take the next faster flavour of their master, from
# the endpoint back. A swap is taken back unless the endpoint gains, no hold endpoint falls under
# the hold target and no slew or capacitance limit is newly broken.
dict for {pin slack} [fxc_swap_setup_below $setup_target] {
  foreach inst [fxc_swap_setup_cells $pin] {
    set now [get_property $pin slack_max]
    if {$now >= $setup_target} break
    set db_inst [sta::sta_to_db_inst $inst]
    set new [fxc_swap_faster [[$db_inst getMaster] getName]]
    if {$new eq ""} continue
    set holds [fxc_swap_hold_below $target]
    set old [fxc_swap_master $db_inst $new]
    set gained [get_property $pin slack_max]
    set refusal ""
    if {$gained <= $now + 0.001} {
      set refusal [format "the endpoint moves from %.2f to %.2f ps" $now $gained]
    } elseif {[sta::max_slew_violation_count] > [dict get $before slew_count]
              || [sta::max_capacitance_violation_count] > [dict get $before cap_count]} {
      set refusal "a slew or capacitance limit is broken"
    } else {
      dict for {other other_slack} [fxc_swap_hold_below $target] {
        if {![dict exists $holds $other] || $other_slack < [dict get $holds $other] - 0.001} {
          set refusal [format "hold of %s falls to %.2f ps" [get_full_name $other] $other_slack]
          break
        }
      }
    }
    set name [$db_inst getName]
    if {$refusal ne ""} {
      fxc_swap_master $db_inst $old
      puts "ECO swap refused: $name $old -> $new, $refusal"
      continue
    }
    lappend swaps [list $name $old $new]
    puts [format "ECO swap: %s %s -> %s (setup), %s setup %.2f -> %.2f ps" \
      $name $old $new [get_full_name $pin] $now $gained]
  }
}

# TIMING AFTER
# The wires are unchanged, so the input SPEF still holds; it is read again so that the result
# does not rest on the timer's incremental update, and the new pins' loads come from Liberty.
fxc_eco_read_parasitics $::env(FXC_ECO_SPEF)
set after [fxc_eco_timing after]
puts "ECO: [llength $swaps] swaps"
foreach swap $swaps {
  puts "  [join $swap { }]"
}
# With both corners loaded, each port budget counts from the register nearest the mean arrival at
# both corners, while sign-off takes the one nearest the fast corner's mean when it times hold. Port
# paths can therefore read a few ps apart here, and hold_check.tcl judges the result afterwards
# with the fast corner alone.
set below [fxc_swap_hold_below $target]
if {[dict size $below]} {
  set worst [tcl::mathfunc::min {*}[dict values $below]]
  puts [format "ECO: %d hold endpoints stay under the %s ps target with both corners loaded, the worst at %.2f ps: %s" \
    [dict size $below] $target $worst [join [lrange [lmap pin [dict keys $below] { get_full_name $pin }] 0 4] ", "]]
}
if {[dict get $after setup_count]} {
  error "the swaps leave [dict get $after setup_count] setup violations"
}
if {[dict get $after slew_count] > [dict get $before slew_count]
    || [dict get $after cap_count] > [dict get $before cap_count]} {
  error "the swaps leave [dict get $after slew_count] slew and [dict get $after cap_count] capacitance violations"
}

# RESULT
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "ECO run time: %d s" [expr {[clock seconds] - $start_time}]]
