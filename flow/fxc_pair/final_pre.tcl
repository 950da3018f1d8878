source $::env(FXC_ROOT)/flow/fxc_pair/port_buffers.tcl
fxc_pair_check_port_buffers

# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
# They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
