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
# connect it, which left the net open.

# Put a buffer in front of each gate that still breaks the rule
# In a clean build of the new tree, the enable net of _368_ ran 162 um on met1
# along the south write strip into the gate's GATE pin (0.159 um2 of gate) and
# stayed at a met1 side-area ratio of 733 against 400 through all six rounds:
# each round put one more diode on the net, and the router joined none of them
# to the gate's met1 piece. A buffer beside the gate takes the long wire on its
# own input, whose gate is 0.7425 um2 for a buf_8, so the same wire gives
# about 160, and it drives the gate over a few microns. Every other cell is
# held while the buffers are legalized: with them free, the legalizer moved 54
# cells, and one net that was routed again broke the rule on met1. Each round
# of buffers is followed by up to two diode rounds without a margin.
proc violating_pins {report} {
  set stream [open $report]
  set pins {}
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [string match *VIOLATED* $line] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}
proc buffer_gates {pins label} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set before [snapshot]
  set index [next_index eco_antenna]
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no cell for the antenna pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set cell [expr {[$net getSigType] eq "CLOCK" ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8"}]
    set name eco_antenna_$index
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [sta_pin $iterm]] \
      -load_pins [list [sta_pin $iterm]] -location [point $iterm] \
      -buffer_name $name -net_name ${name}_net
    puts "eco: $pin on [$net getName] behind a [regsub {^sky130_fd_sc_hd__} $cell {}] named from $name"
    incr index
  }
  # insert_buffer appends a number to the name that it is given, so the new
  # cells are those that the snapshot does not hold.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  legalize
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  reroute $before $label
}
set report $build/reports/eco_antennas_$antenna_pass.txt
for {set buffers 1} {$buffers <= 3 && [check_antennas -report_file $report]} {incr buffers} {
  set pins [violating_pins $report]
  if {![llength $pins]} {
    error "eco: antenna violations, but no violating pin in $report"
  }
  buffer_gates $pins antenna_buffers_$buffers
  for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
    puts "Antenna repair after buffers $buffers, round $round"
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 0
    detailed_route -verbose 1 -output_drc $build/reports/eco_drc_${antenna_pass}_buffers_${buffers}_$round.rpt
  }
}
set antennas [check_antennas -report_file $report]
if {$antennas > $antennas_before} {
  error "eco: $antennas antenna violations, $antennas_before before the repair"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
global_connect
write_stage [dict get {1 eco_antennas 2 eco} $antenna_pass]
