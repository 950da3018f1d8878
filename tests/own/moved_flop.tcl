read_db $::env(FXC_TEST_DATABASE)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L SL} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SEQ_%sVT_SS_nldm_220123.lib SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    read_liberty $library_dir/asap7sc7p5t_[format $group $flavour]
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $library_dir/$macro.lib
}
set block [ord::get_db_block]

# PORT REGISTER OF STREAM_OUT_VALID
# Buffers and the inverter behind the flop's QN are walked back.
set register [[[[$block findBTerm stream_out_valid] getNet] getFirstOutput] getInst]
for {set step 0} {$step < 4 && ![[$register getMaster] isSequential]} {incr step} {
  set register [[[[$register findITerm A] getNet] getFirstOutput] getInst]
}
if {![[$register getMaster] isSequential]} {
  error "stream_out_valid is not driven by a register"
}

# MOVE
# The register goes beside the clock pin, onto the root net, ahead of the tree.
set clock_pin [$block findBTerm core_clk]
[$register findITerm CLK] disconnect
[$register findITerm CLK] connect [$clock_pin getNet]
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
$register setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
detailed_placement
puts "MOVED [$register getName]"

write_db $::env(FXC_TEST_WORK)/moved.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(FXC_TEST_WORK)/moved.spef
