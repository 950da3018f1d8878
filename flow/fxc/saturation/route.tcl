source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FXC_ROOT)/flow/fxc/eco/procs.tcl
source $::env(FXC_ROOT)/flow/fxc/saturation/procs.tcl
set start_time [clock seconds]

# DATABASE AFTER THE ECO'S GLOBAL ROUTE
# eco.tcl saved it with the new cells placed, the changed nets without wires and every net's guides.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_0_sat_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FXC_TREE_SDC)
set_propagated_clock [all_clocks]

# PINS WITHOUT AN ACCESS POINT
# A pin that stopped an earlier run of the router, and the cells beside it, lose their wires; the
# nets keep their guides, so the router routes them again.
set free_pins [sat_env_list FXC_SAT_FREE_PINS]
if {[file exists $::env(FXC_SAT_FREE_FILE)]} {
  set file [open $::env(FXC_SAT_FREE_FILE)]
  lappend free_pins {*}[lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
}
foreach pin [lsort -unique $free_pins] {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { error "ECO: no cell for $pin" }
  sat_free_pin [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

# DETAILED ROUTE
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO: $unrouted nets without wires to route"
# The tree's upper nets carry a non-default rule of double spacing. The router's own wires keep
# it clear of the rails except where they enter a pin, but a kept wire read from the database is
# held to the rule everywhere: a first ECO route reported 900 of its 1,611 violations after its
# second pass between kept wires of such nets and VDD or VSS, none of which it could mend. The
# kept nets go without the rule while the router runs, and take it back afterwards; their wires
# already meet it. A net that the router moves is then routed at the LEF's spacing, as sign-off
# holds every net with a rule.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend ruled $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "ECO: [expr {[llength $ruled] / 2}] kept nets route without their non-default rule"
sat_detailed_route $::env(REPORTS_DIR)/6_0_sat_drc.rpt
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}
global_connect

# RESULT
# The database is written ahead of the extraction: extract_parasitics drops the wires' patches
# (minimum-area and via-enclosure fills that the router adds) from the database in memory. On the
# flow's example design, 507 patches before it and none after; run 14's database, written after
# it, had none and failed sign-off's minimum-area and enclosure rules on 45,000 nets.
log_cmd write_db $::env(RESULTS_DIR)/6_0_sat.odb
sat_wire_report $::env(FXC_SAT_BASE_DEF) $::env(RESULTS_DIR)/sat_touched.txt
fxc_eco_extract $::env(RESULTS_DIR)/6_0_sat.spef
fxc_eco_timing "after the ECO"
puts [format "ECO route run time: %d s" [expr {[clock seconds] - $start_time}]]
