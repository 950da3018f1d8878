set block [ord::get_db_block]
foreach name $::fxc_pair_port_buffers {
  [$block findInst $name] setDoNotTouch 0
}
