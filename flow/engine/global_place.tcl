# Engine global placement

source flow/engine/load.tcl
read_stage scan

# Keep the router's estimates to the engine's own layers
set_routing_layers -signal met1-met4 -clock met3-met4

# Drop synthesis buffers and buffer the ports
# A strong buffer is named, because buffer_ports otherwise picks the smallest
# buffer of the kit, a delay cell.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Hold each port buffer at its pin
# A buffer far from its pin can leave wire on the pin that the buffer joins
# only through a higher metal. The abstract cannot describe that wire, so the
# top's antenna check would not see it. The clock port is left to the tree,
# and scan_en, which buffer_ports leaves unbuffered, to the clock tree stage.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_ports [lmap pin [get_property [get_clocks core_clk] sources] {get_full_name $pin}]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    puts "global_place: port [$bterm getName] drives no cell"
    continue
  }
  if {[llength $iterms] != 1} {
    puts "global_place: port [$bterm getName] has no port buffer, [llength $iterms] cells on its net"
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend port_buffers $inst
}
puts "global_place: [llength $port_buffers] port buffers held at their pins"

# Place for timing and routability
global_placement -timing_driven -routability_driven -density 0.65
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

report_stage_timing global_place
write_stage global_place
