# Static drop of the routed pair, fed at the bump array alone, with each copy drawing the bank row's
# peak density over its whole outline.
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

# The extraction rules' M8 and M9 resistance, as sign-off takes them.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# COPIES' LOAD
# 2.8 W/mm2 is 2.8e-6 W/um2.
set density 2.8e-6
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
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $report_dir/bumps_$net.loc \
    -voltage_file $report_dir/ir_$net.csv -error_file $report_dir/ir_$net.rpt
}
