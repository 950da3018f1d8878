# PORT BUFFERS
# The floorplan's timing repair would remove buffers that look redundant, and every port must keep
# its own. They are released after it, since global_connect skips the supply pins of cells marked
# do not touch.
set ::fxc_pair_port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      lappend ::fxc_pair_port_buffers [[$iterm getInst] getName]
    }
  }
}
puts "Port buffers held: [llength $::fxc_pair_port_buffers]"
