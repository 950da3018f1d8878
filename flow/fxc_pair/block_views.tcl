# Stand-in views of fxc from a database of its own flow, one corner a session.
set corner $::env(FXC_VIEW_CORNER)
set out_dir $::env(FXC_VIEW_DIR)
file mkdir $out_dir

read_db $::env(FXC_VIEW_ODB)
foreach lib $::env(FXC_VIEW_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# CONSTRAINTS
# write_timing_model adds the input driver into every arc, so the ports' driving cell is left out.
set ::clock_tree_built 1
foreach file {fxc_func.sdc fxc_clocks.sdc} {
  source $::env(FXC_ROOT)/constraints/$file
}
set ports [open $::env(FXC_ROOT)/constraints/fxc_ports.sdc]
set port_constraints [read $ports]
close $ports
set without_driver [regsub -all -line {^set_driving_cell .*$} $port_constraints ""]
if {$without_driver eq $port_constraints} {
  error "fxc_ports.sdc sets no driving cell to leave out"
}
eval $without_driver

# Arcs through the scan multiplexers are kept, so that the view also times the shift mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set spef [file rootname $::env(FXC_VIEW_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name fxc_$corner -cell_name fxc $out_dir/fxc_$corner.lib
if {[info exists ::env(FXC_VIEW_LEF)] && $::env(FXC_VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out_dir/fxc.lef
}
report_clock_min_period
