# Separator antenna repair

source flow/separator/eco_common.tcl
set antenna_pass $::env(ANTENNA_PASS)
read_repair_stage [dict get {1 eco_split_3 2 eco_split_4} $antenna_pass] 0
set stream [open $build/reports/routed_antennas.txt]
set antennas_before [string trim [read $stream]]
close $stream

# Repair the antennas left over
# These are the few nets that the routing stage left over their ratio and any
# that the new routes made. A net into an SRAM's met4 address pin stayed 2%
# over after four rounds at 30%. The repair takes every net within its margin,
# which at 50% was 542 nets, so the first two rounds run without a margin and
# reach only the nets that break the rule. After the split, three rounds
# without a margin left two nets 2% and 84% over their met side-area ratio,
# so up to four more rounds follow at a margin of 10%. Those rounds also put
# diodes on nets within the margin, and 11 of them on a 1.2 mm SRAM address
# net took its slew from 0.49 to 0.81 ns at ss, so a fourth split pass follows
# and the second antenna pass, for the nets that it makes, has no margin.
set rounds [dict get {1 6 2 3} $antenna_pass]
for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
  puts "Antenna repair round $round"
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin [expr {$round <= 2 || $antenna_pass == 2 ? 0 : 10}]
  detailed_route -verbose 1 -output_drc $build/reports/eco_drc_${antenna_pass}_$round.rpt
}

# A diode placed beside each gate that still broke the rule, with every
# other cell held, was tried here: in a clean rebuild the router did not
# connect it, which left the net open, so the stage ends with the rounds
# above.
set antennas [check_antennas -report_file $build/reports/eco_antennas_$antenna_pass.txt]
if {$antennas > $antennas_before} {
  error "eco: $antennas antenna violations, $antennas_before before the repair"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
global_connect
write_stage [dict get {1 eco_antennas 2 eco} $antenna_pass]
