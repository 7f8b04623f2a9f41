# Engine session setup

set build $::env(ENGINE_BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Read the slow and fast corners
define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

proc read_stage {stage} {
  puts "Reading $::build/$stage.odb"
  read_db $::build/$stage.odb
  read_timing
}

proc read_timing {} {
  set sdc flow/engine/engine.sdc
  if {[info exists ::env(ENGINE_SDC)]} {
    set sdc $::env(ENGINE_SDC)
  }
  read_sdc $sdc
  source $::platform/setRC.tcl
  # Keep the resizer off probe and power-management cells
  set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
}

proc write_stage {stage} {
  puts "Writing $::build/$stage.odb"
  write_db $::build/$stage.odb.part
  file rename -force $::build/$stage.odb.part $::build/$stage.odb
}

# Report setup timing at the slow corner
proc report_stage_timing {stage} {
  estimate_parasitics -placement
  set report $::build/reports/${stage}_timing.txt
  file mkdir [file dirname $report]
  report_worst_slack -max
  report_tns -max
  report_checks -scenes slow -path_delay max -group_path_count 20 -format end > $report
  report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $report
  report_checks -scenes slow -path_delay max -group_path_count 20 -format end
  puts "Worst paths between registers"
  set registers [all_registers]
  report_checks -scenes slow -path_delay max -from $registers -to $registers -group_path_count 10 -format end
  report_checks -scenes slow -path_delay max -from $registers -to $registers -group_path_count 3 >> $report
  puts "Timing report in $report"
}
