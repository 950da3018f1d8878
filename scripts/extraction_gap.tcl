set started [clock seconds]

# INPUTS
set parasitics $::env(FXC_GAP_PARASITICS)
foreach path [concat $::env(FXC_GAP_LIBERTY) $::env(FXC_GAP_SDC) [list $::env(FXC_GAP_DATABASE)]] {
  if {![file isfile $path]} {
    error "input $path is missing"
  }
}
if {$parasitics ne "global_route" && ![file isfile $parasitics]} {
  error "SPEF $parasitics is missing"
}

# LIBRARIES AND DATABASE
# One corner a session, as sign-off times, so that no corner's clock latency leaks into another's.
suppress_message STA 1212
foreach library $::env(FXC_GAP_LIBERTY) {
  read_liberty $library
}
read_db $::env(FXC_GAP_DATABASE)

# PARASITICS
proc read_parasitics {} {
  if {$::parasitics eq "global_route"} {
    estimate_parasitics -global_routing
    return
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::parasitics] 1]
  sta::set_path_divider $divider
  read_spef $::parasitics
  sta::set_path_divider /
}

if {$parasitics eq "global_route"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {![grt::have_routes]} {
    error "$::env(FXC_GAP_DATABASE) holds no global routes to estimate from"
  }
}
read_parasitics

# CONSTRAINTS
# The mode's files are read from the repository's root, as sign-off reads them, after the
# parasitics, so that the port budgets count from the mean arrival on these wires. The parasitics
# are then read again because a load set by the SDC is timed wrongly until they are.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(FXC_GAP_MODE) SIGNOFF_CORNER $::env(FXC_GAP_CORNER) \
                        SIGNOFF_ROLE $::env(FXC_GAP_ROLE)] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(FXC_ROOT)
foreach file $::env(FXC_GAP_SDC) {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# ANNOTATION
# A driver that the SPEF leaves out is timed with no wire at all, which flatters both checks.
# Drivers of nets with no load (tie cells, spare outputs) are the only ones allowed to be missing.
if {$parasitics ne "global_route"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
          -> count listed partial]} {
    error "no parasitic annotation report"
  }
  set unannotated {}
  foreach name [split $listed \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net eq "" || $net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    if {$loads} { lappend unannotated $name }
  }
  puts "Annotation: $count drivers without parasitics, [llength $unannotated] of them loaded, $partial partial"
  if {[llength $unannotated] || $partial} {
    error "$parasitics leaves [llength $unannotated] loaded drivers and $partial drivers partly without\
      parasitics, such as [lrange $unannotated 0 4]"
  }
}

# ENDPOINT SLACKS
# One line for each endpoint and check, at its worst edge, in ps.
set side [dict get {setup max hold min} $::env(FXC_GAP_CHECK)]
set output [open $::env(FXC_GAP_OUTPUT).part w]
set count 0
foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
  set startpoint [get_property $end startpoint]
  puts $output [join [list [$end check_role] [get_full_name [$end pin]] [format %.4f [expr {[$end slack] * 1e12}]] \
                        [expr {$startpoint eq "NULL" ? "" : [get_full_name $startpoint]}]] \t]
  incr count
}
close $output
if {!$count} {
  file delete $::env(FXC_GAP_OUTPUT).part
  error "no $::env(FXC_GAP_CHECK) endpoint is timed"
}
file rename -force $::env(FXC_GAP_OUTPUT).part $::env(FXC_GAP_OUTPUT)
puts [format "Endpoints: %d %s checks, worst %.2f ps, %d s" $count $::env(FXC_GAP_CHECK) \
  [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[clock seconds] - $started}]]
