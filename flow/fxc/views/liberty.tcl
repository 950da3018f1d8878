source $::env(FXC_ROOT)/flow/fxc/views/design.tcl

# CONSTRAINTS
# The loads are set before the parasitics are read, since OpenSTA times a later set_load wrongly.
source $::env(FXC_VIEWS_SDC)
read_spef $::env(FXC_VIEWS_SPEF)
set_propagated_clock [all_clocks]

set written_sdc [file rootname $::env(FXC_VIEWS_OUTPUT)].check.sdc
write_sdc -no_timestamp $written_sdc
set sdc_file [open $written_sdc]
set driving_cells [regexp -all -inline -line {^set_driving_cell .*$} [read $sdc_file]]
close $sdc_file
file delete $written_sdc
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    foreach line $driving_cells {
      if {[regexp "\[\{ \]$name\[\} \]" $line]} {
        error "$name has a driving cell, which write_timing_model would add to every arc"
      }
    }
  }
}

# TIMING MODEL
write_timing_model -library_name fxc_$::env(FXC_VIEWS_CORNER) -cell_name fxc \
  $::env(FXC_VIEWS_OUTPUT)
