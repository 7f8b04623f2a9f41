# Engine views for the top

# Load one corner only
# With both corners in one session, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top.
set build $::env(ENGINE_BUILD)
set corner $::env(VIEW_CORNER)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_lib [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
set view_name [dict get {slow ss typical tt fast ff} $corner]
define_corners $corner
read_liberty -corner $corner $kit_lib/sky130_fd_sc_hd__$corner_lib.lib
read_db $build/6_final.odb
read_spef -corner $corner $build/6_final.$corner.spef

# Read the SDC without its driving cell
# write_timing_model would count the clock port's driver into every arc.
# Scan stays free, so that the view keeps the shift arcs for the top's own
# modes, and write_timing_model counts the source latency, so it is zero.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $build/views.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_clock_latency -source 0 [all_clocks]

# Drop the output loads and read the parasitics again
# The timing that read_sdc starts reduces each port net with its set_load, and
# write_timing_model keeps those reductions when it sets the loads aside, so
# every output arc would count its load once in the arrival and again in the table.
set_load 0 [all_outputs]
read_spef -corner $corner $build/6_final.$corner.spef

# Write the timing model and the abstract
write_timing_model -library_name engine_$view_name -cell_name engine $build/engine_$view_name.lib.part
file rename -force $build/engine_$view_name.lib.part $build/engine_$view_name.lib
puts "Wrote $build/engine_$view_name.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/engine_abstract.lef
  puts "Wrote $build/engine_abstract.lef"
}
