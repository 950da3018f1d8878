# The flow reads the functional constraints of the pair.
foreach file {fxc_pair_func.sdc fxc_pair_clocks.sdc fxc_pair_ports.sdc} {
  source $::env(FXC_ROOT)/constraints/$file
}
