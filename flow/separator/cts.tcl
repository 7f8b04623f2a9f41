# Separator clock tree

source flow/separator/load.tcl
read_stage placed
set_calibre_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the scan enable
# Both modes hold scan_en by case analysis, and repair_design leaves constant
# nets alone, so the case analysis is lifted while it runs.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
use_mode func

# Find the engines' root gates
# Each engine's clock pin is driven by one gate, found through the net.
set engine_gates {}
set engine_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "engine"} continue
  set pin [$inst findITerm core_clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
    error "cts: the clock of [$inst getName] is not driven by a clock gate"
  }
  lappend engine_gates [$driver getInst]
  lappend engine_pins $pin
}
if {[llength $engine_gates] != 2} {
  error "cts: found [llength $engine_gates] engine clock gates, not 2"
}

# Build the tree for the top's own sinks
# The engines' root gates are taken off the clock net first, so that the tree
# is balanced over the top's registers and the SRAM gates alone. Level
# balancing keeps the same number of levels across the top's 76 clock gates,
# which the builder otherwise treats as sinks of unequal depth.
set clock_net [[$block findBTerm core_clk] getNet]
foreach gate $engine_gates {
  [$gate findITerm CLK] disconnect
}
clock_tree_synthesis -sink_clustering_enable -balance_levels -no_insertion_delay

# Hang the root gates on the root buffer
# Each engine's clock then leaves the tree at its first level, and the engine's
# own insertion delay runs alongside the top's tree below the root.
set root ""
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
    set root [$iterm getInst]
  }
}
if {$root eq ""} {
  error "cts: no root buffer on core_clk"
}
set root_net [[$root findITerm X] getNet]
lassign [$root getLocation] root_x root_y
set offset [expr {-12 * $dbu}]
foreach gate $engine_gates {
  $gate setLocation [expr {$root_x + $offset}] [expr {$root_y - 5 * 2720}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $root_net
  set offset [expr {$offset + 24 * $dbu}]
  puts [format "cts: root gate %s on %s next to %s" [$gate getName] [$root_net getName] [$root getName]]
}
set ::clock_tree_built 1
read_timing
set_calibre_rc

# Buffer the long clock wires
# The port's wire to the root buffer and the root gates' wires to the engines
# are left unbuffered by the tree builder.
estimate_parasitics -placement
repair_clock_nets

# Legalize the clock buffers
estimate_parasitics -placement
legalize
estimate_parasitics -placement
report_clock_arrivals cts_built
report_back_end cts_built

# Repair setup and hold in the func mode
set hold_margin 0.1
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Repair hold on the shift paths
use_mode shift
repair_timing -hold -hold_margin $hold_margin -verbose
use_mode func

# Legalize the repair buffers
legalize
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_arrivals cts
report_back_end cts
write_stage cts
