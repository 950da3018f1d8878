read_db $::env(FXC_VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(FXC_VIEWS_OUTPUT)

set ::env(FXC_VIEWS_LEF) $::env(FXC_VIEWS_OUTPUT)
source $::env(FXC_ROOT)/flow/fxc/views/check_lef.tcl
