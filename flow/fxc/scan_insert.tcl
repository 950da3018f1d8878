# SCAN FLOPS
# scan_replace crashes on ASAP7, so every plain flop is swapped for its scan twin here. SDFH has QN
# like DFFHQN, so the functional path keeps its polarity. Flops with an asynchronous reset have no
# scan twin and are left out (the reset synchronizers, which scan_mode bypasses).
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_mode [[$block findBTerm scan_mode] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates it adds low. Shift must reach their registers too,
# so those pins join scan_mode like the gates that the RTL instantiates.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} { error "[$inst getName] has an open test enable" }
  if {$net eq $scan_mode} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $drivers] != 1 || ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
    error "[$inst getName] test enable is driven by neither scan_mode nor a tie cell"
  }
  $test_enable disconnect
  $test_enable connect $scan_mode
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $net
  }
  incr joined
}
puts "Scan: $joined clock gate test enables joined to scan_mode"
