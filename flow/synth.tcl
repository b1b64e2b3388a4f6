# Natrolite-SNE synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate and map the operators
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map the registers
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map the logic with the project's ABC script
# The stock speed script rebalances every cone five times, which doubled the cells of the
# engine's prefix adders. A single mapping with structural choices keeps the written trees.
set abc_script [file join [file dirname [file normalize [info script]]] abc_map.script]
set abc_common [lrange $abc_args 2 end]
select -set rotators sne_rotator_step*
select -set others * @rotators %d

# Keep SLVT out of the rotator steps
# ABC picks SLVT wherever it is fastest, since all three flavors have the same area. The
# double rotator step meets the period without it, and the SLVT share of the block is capped.
abc -script $abc_script {*}$abc_common -dont_use *_ASAP7_75t_SL @rotators
abc -script $abc_script {*}$abc_common @others

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
