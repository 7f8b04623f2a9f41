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
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 80 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 120 -balance_levels -no_insertion_delay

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
# Hang the datapath gates on the root buffer
# The formatter's datapath gate feeds 16 more gates, so its registers sat two
# gates and two subtrees deep, 1.5 ns behind the rest. Each datapath gate that
# the RTL instantiates is moved from its leaf to the root net and stays beside
# its registers, so its subtree starts at the first level of the tree.
foreach inst [$block getInsts] {
  if {![string match *u_datapath_gate.* [$inst getName]] || ![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $root_net
  puts [format "cts: datapath gate %s moved from %s to %s" [$inst getName] [$leaf getName] [$root_net getName]]
}

set ::clock_tree_built 1
read_timing
set_calibre_rc

# Buffer the trunk
# The builder leaves the wire from the core_clk pin at the south edge to the
# root buffer near the centre, about 1 mm, unbuffered. Routed, with the
# antenna diodes that its length draws, it loaded the port with 543 fF and
# gave the root buffer 2.59 ns of slew at ss. Clock buffers split it into
# legs of at most 260 um along the path up the south centre channel and
# across to the root, the first 20 um inside the pin, so that the port
# drives one buffer. They are clock buffers, which the balance stage follows
# as part of the tree.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_legs 4
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root_pin [$root findITerm A]
set root_box [$root_pin getBBox]
set root_pin_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
set root_pin_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $dbu}]
set rise [expr {abs($root_pin_y - $pin_y)}]
set path_length [expr {$rise + abs($root_pin_x - $pin_x)}]
set leg [expr {($path_length - 20.0) / $trunk_legs}]
if {$leg > 260.0} {
  error [format "cts: trunk legs of %.0f um, more than 260 um" $leg]
}
proc trunk_point {distance} {
  global pin_x pin_y root_pin_x root_pin_y rise
  set up [expr {$root_pin_y > $pin_y ? 1 : -1}]
  if {$distance <= $rise} {
    return [list $pin_x [expr {$pin_y + $up * $distance}]]
  }
  set across [expr {$root_pin_x > $pin_x ? 1 : -1}]
  return [list [expr {$pin_x + $across * ($distance - $rise)}] $root_pin_y]
}
estimate_parasitics -placement
set load [get_pins [$root getName]/A]
for {set index [expr {$trunk_legs - 1}]} {$index >= 0} {incr index -1} {
  set name clock_trunk_$index
  set location [trunk_point [expr {20.0 + $index * $leg}]]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_cell -net [get_nets [$clock_net getName]] \
    -load_pins $load -location $location -buffer_name $name -net_name ${name}_net]]
  if {$buffer eq "NULL"} {
    error "cts: no trunk buffer $name after insert_buffer"
  }
  set load [get_pins [$buffer getName]/A]
  puts [format "cts: trunk buffer %s at (%.1f, %.1f) um" [$buffer getName] {*}$location]
}
set port_loads [llength [$clock_net getITerms]]
if {$port_loads != 1} {
  error "cts: core_clk drives $port_loads pins after the trunk, not 1"
}

# Buffer the long clock wires
# The root gates' wires to the engines and the other wires that the tree
# builder leaves longer than the resizer's limit get repeaters.
estimate_parasitics -placement
repair_clock_nets

# Bound the clusters
# The builder hangs clock gates that lie up to 1.4 mm apart on one leaf buffer,
# which gave 1.6 ns of slew at their clock pins. The loads of each leaf wider
# than 150 um or larger than 16 are split into groups of at most that size,
# each behind a buffer at its centre. Repeaters on the long legs as well made
# the latest sinks later still, so the legs are left to the group buffers.
set max_diameter 150.0
set max_loads 16
set bound_count 0

proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [lmap port {core_clk ahb_hclk} {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $nets} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(clkbuf|clkinv|sdlclkp)_\d+$} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A tree buffer drives more of the tree. The builder's dummy loads are buffers
# with nothing on their output, so they count as sinks of their leaf.
proc is_tree_buffer {inst} {
  if {![regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  return [expr {$output ne "NULL" && [llength [$output getITerms]] > 1}]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc bound_buffer {net cell iterms location} {
  set name [format "clock_bound_%d" $::bound_count]
  incr ::bound_count
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -load_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -location $location -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $buffer]
  if {$inst eq "NULL"} {
    error "cts: no buffer $name after insert_buffer on [$net getName]"
  }
  return $inst
}

foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      incr sinks [expr {![is_tree_buffer [$iterm getInst]]}]
    }
  }

  # Split the loads of each leaf into groups
  # Nets that drive tree buffers are the builder's balanced upper levels.
  set groups {}
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
    dict lappend groups [list [expr {int($x / $max_diameter)}] [expr {int($y / $max_diameter)}]] [list $x $iterm]
  }
  set wide [expr {[llength $loads] && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $max_diameter \
    || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $max_diameter)}]
  if {$sinks == [llength $loads] && ($wide || [llength $loads] > $max_loads)} {
    dict for {key members} $groups {
      set members [lsort -real -index 0 $members]
      for {set first 0} {$first < [llength $members]} {incr first $max_loads} {
        set chunk [lmap member [lrange $members $first [expr {$first + $max_loads - 1}]] {lindex $member 1}]
        if {[llength $chunk] == 1 && [is_tree_buffer [[lindex $chunk 0] getInst]]} continue
        set points [lmap iterm $chunk {centre $iterm}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        bound_buffer $net [expr {[llength $chunk] > 4 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}] $chunk [list $x $y]
      }
    }
  }
}
puts "cts: $bound_count buffers bound the clusters"

# Legalize the clock buffers
estimate_parasitics -placement
legalize
estimate_parasitics -placement
report_clock_arrivals tree
report_back_end tree

write_stage tree
