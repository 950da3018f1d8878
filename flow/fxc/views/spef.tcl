source $::env(FXC_ROOT)/flow/fxc/views/design.tcl

# Before routing, the SPEF is the estimate of the flow's tree step, with clock wires on M5.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(FXC_VIEWS_OUTPUT)
