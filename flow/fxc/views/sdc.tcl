source $::env(FXC_ROOT)/flow/fxc/views/design.tcl
read_spef $::env(FXC_VIEWS_SPEF)

# SIGNED CONSTRAINTS
# The port delays refer to the mean clock arrival, which needs the built tree and its parasitics.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach file $::env(FXC_VIEWS_SIGNED_SDC) {
  source $::env(FXC_ROOT)/$file
}
write_sdc -no_timestamp $::env(FXC_VIEWS_OUTPUT)
