source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
set synth_args [list -top $::env(DESIGN_NAME) -flatten {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# CLOCK GATES
# Enables that the RTL did not gate itself get an ICG here. Its test enable is tied low now and
# joined to scan_mode when the scan flops are inserted.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(FXC_CLOCKGATE_MIN_FLOPS)

# MAPPING
# Synthesis maps to LVT alone. Repair in placement may move critical cells to SLVT later.
set vt_dont_use [list {*}$lib_dont_use_args -dont_use *_ASAP7_75t_SL]
dfflibmap {*}$lib_args {*}$vt_dont_use
opt
setundef -zero
abc -script $abc_script {*}$lib_args {*}$vt_dont_use -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
