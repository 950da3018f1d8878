# FUNCTIONAL MODE
source $::env(FXC_ROOT)/constraints/fxc_func.sdc
source $::env(FXC_ROOT)/constraints/fxc_clocks.sdc

# PORTS
# write_timing_model adds the driving cell of a clock port to every arc of the model, so the port
# constraints are read with set_driving_cell restricted to the inputs that are not clocks.
rename ::set_driving_cell ::fxc_views_set_driving_cell
proc ::set_driving_cell {args} {
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    lappend data_inputs [get_full_name $port]
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $data_inputs} {
      lappend ports $port
    }
  }
  ::fxc_views_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
source $::env(FXC_ROOT)/constraints/fxc_ports.sdc
rename ::set_driving_cell {}
rename ::fxc_views_set_driving_cell ::set_driving_cell
