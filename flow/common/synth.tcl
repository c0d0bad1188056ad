# Synthesis for both levels
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse and fine passes, flat
synth -flatten -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print

# Register names kept for equivalence
renames -wire
opt -purge

# Clock gates for enables the RTL did not gate itself
if {$::env(MSD_CLOCKGATE)} {
  clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8
}

# Flops: DFFHQx4 has no scan twin and stays out, see DONT_USE_CELLS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic maps to LVT only; repair moves critical cells to SLVT later. With
# MSD_ABC_SCRIPT set to yosys, ABC runs Yosys's own script, whose mapper
# takes the wide and-or cells.
set lvt_args ""
foreach lib $::env(LIB_FILES) {
  if {[string match *_LVT_* $lib] || ![string match *asap7sc7p5t* $lib]} {
    append lvt_args "-liberty $lib "
  }
}
set abc_script_args [list -script $abc_script]
if {[env_var_or_empty MSD_ABC_SCRIPT] eq "yosys"} {
  set abc_script_args {}
}
abc {*}$abc_script_args {*}$lvt_args {*}$lib_dont_use_args -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Hardened tiles are built with their defaults, and the timer's netlist
# reader takes no parameter list on an instance
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  setparam -unset HFILT_LANES t:$module
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
