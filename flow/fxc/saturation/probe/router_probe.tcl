# Router probe: how the detailed router treats the routed nets that an ECO does not touch. The
# flow's example design, routed, gets a buffer on each of a few nets; the nets whose pins changed
# lose their wires, and the router runs with every net's guides (VARIANT keep) or only those of
# the changed nets (VARIANT clear). VARIANT gain instead gives nets one more pin each and keeps
# their wires. DEFs before and after are written for probe_compare.py.
set variant $::env(VARIANT)
set plat $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $plat/lib/NLDM/*RVT_FF_nldm*] { read_liberty $lib }
read_db $::env(PROBE_RESULTS)/5_2_route.odb
source $plat/setRC.tcl
read_sdc $::env(PROBE_RESULTS)/5_route.sdc
set block [ord::get_db_block]
write_def $::env(PROBE_WORK)/before_$variant.def
global_route -start_incremental
set db [ord::get_db]
set buf [$db findMaster BUFx2_ASAP7_75t_R]
set touched {}
set gained {}
set n 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 3} continue
  incr n
  if {$n % 7} continue
  set sink [lindex $iterms end]
  if {[$sink isOutputSignal]} { set sink [lindex $iterms end-1] }
  if {[$sink isOutputSignal]} continue
  if {$variant eq "gain"} {
    # The net only gains a pin, a new buffer's input, and keeps its wires.
    set inst [odb::dbInst_create $block $buf eco_buf_$n]
    lassign [[$sink getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    lappend gained $net
    if {[llength $gained] >= 18} break
    continue
  }
  set inst [odb::dbInst_create $block $buf eco_buf_$n]
  set newnet [odb::dbNet_create $block eco_net_$n]
  lassign [[$sink getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $sink disconnect
  $sink connect $newnet
  [$inst findITerm Y] connect $newnet
  [$inst findITerm A] connect $net
  lappend touched $net $newnet
  if {[llength $touched] >= 40} break
}
puts "ECO: [expr {[llength $touched]/2 + [llength $gained]}] buffers"
foreach inst [$block getInsts] { if {![string match eco_* [$inst getName]]} { $inst setPlacementStatus LOCKED } }
detailed_placement
foreach inst [$block getInsts] { if {![string match eco_* [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
foreach net $touched { set w [$net getWire]; if {$w ne "NULL"} { odb::dbWire_destroy $w } }
global_route -end_incremental
if {$variant eq "clear"} {
  set names {}
  foreach net $touched { dict set names [$net getName] 1 }
  foreach net [$block getNets] { if {![$net isSpecial] && ![dict exists $names [$net getName]]} { $net clearGuides } }
}
set t [clock seconds]
detailed_route -verbose 1 -droute_end_iter 12
puts "probe $variant: route time [expr {[clock seconds]-$t}] s"
puts "probe $variant: every net routed: [design_is_routed -verbose]"
foreach net $gained { puts "probe $variant: [$net getName] gained a pin and kept its wires" }
write_def $::env(PROBE_WORK)/after_$variant.def
