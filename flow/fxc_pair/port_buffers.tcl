# Every port but the clocks must reach exactly one pin, that of its own buffer.
proc fxc_pair_check_port_buffers {} {
  set faults {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk apb_clk}} continue
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    set pin [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
    if {[llength $iterms] != 1 || [[[lindex $iterms 0] getMTerm] getName] ne $pin
        || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend faults [$bterm getName]
      continue
    }
    incr count
  }
  if {[llength $faults]} {
    error "[llength $faults] ports have no buffer of their own: [lrange $faults 0 9]"
  }
  puts "Ports with a buffer of their own: $count"
}
