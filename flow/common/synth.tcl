# Yosys synthesis script

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse pass, then keep the larger modules apart
synth -run :fine
convert_liberty_areas
if {[env_var_exists_and_non_empty SYNTH_BLACKBOXES]} {
  # A hardened block has no area here, and keep_hierarchy needs one.
  foreach module $::env(SYNTH_BLACKBOXES) {
    rtlil::set_attr -mod -uint $module gate_cost_equivalent 0
  }
}
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
opt -purge

# Name registers after their RTL signals
splitnets
yosys rename -wire t:*DFF*

# Map adders and latches
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# Gate the clocks of wide register enables
# The test enable is tied low here, and scan insertion moves it onto scan_en.
set gate_cell $::env(SYNTH_CLOCK_GATE_CELL)
clockgate -pos $gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_BITS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$gate_cell

# Map flip-flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
