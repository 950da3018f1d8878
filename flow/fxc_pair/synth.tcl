source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
synth -top $::env(DESIGN_NAME) -flatten
opt -purge

# HARDENED COPIES
# Both copies stand for the hardened fxc, which has one fixed view. The black box keeps the
# RTL's parameters and loop indices, which no netlist reader of the macro expects.
setparam -unset LANES -unset PAIRS -unset k -unset l t:fxc

# PORT BUFFERS
# Every port but the clocks gets a BUFx4 in the top's margin, so the copies' abutted pins never
# drive the chip's wiring directly. The clocks enter the top's tree unbuffered.
iopadmap -bits -inpad BUFx4_ASAP7_75t_L Y:A -outpad BUFx4_ASAP7_75t_L A:Y \
  $::env(DESIGN_NAME)/w:* $::env(DESIGN_NAME)/w:core_clk $::env(DESIGN_NAME)/w:apb_clk %u %d

# MAPPING
dfflibmap {*}$lib_args
abc -script $abc_script {*}$lib_args -D 1000
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
