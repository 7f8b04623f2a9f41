# Engine constraints

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
switch $mode {
  func { set period 12.5 }
  shift { set period 50.0 }
  default { error "engine.sdc: unknown mode $mode" }
}

# Core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# Test controls
if {$mode eq "func"} {
  # Scan is off in functional operation, so every flip-flop loads its D input.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in functional operation, so only the functional reset path is timed.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Every flip-flop shifts and every clock gate is open during shift.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode is held on for the whole of a scan test.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
# The engine owns 40% of the period on each side of a registered port, and
# the top the remaining 60%, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set boundary [expr {0.6 * $period}]
set_input_delay {*}$outside -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
