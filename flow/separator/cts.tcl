# Separator clock tree

source flow/separator/load.tcl
read_stage placed
set_separator_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the scan enable
# Both modes hold scan_en by case analysis, and repair_design leaves constant
# nets alone, so the case analysis is lifted while it runs.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
use_mode func

# Find the gates that hang above the rest
# Each engine's clock pin is driven by one gate, found through the net, and
# the datapath gates of capture and the formatter by their RTL instance name.
set engine_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "engine"} continue
  set driver [[[$inst findITerm core_clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
    error "cts: the clock of [$inst getName] is not driven by a clock gate"
  }
  lappend engine_gates [$driver getInst]
}
set datapath_gates {}
foreach inst [$block getInsts] {
  if {[string match *u_datapath_gate.* [$inst getName]] && [string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend datapath_gates $inst
  }
}
if {[llength $engine_gates] != 2 || [llength $datapath_gates] != 2} {
  error "cts: found [llength $engine_gates] engine gates and [llength $datapath_gates] datapath gates, not 2 and 2"
}

# Build the AHB clock's tree
clock_tree_synthesis -clk_nets ahb_hclk -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 80 \
  -balance_levels -no_insertion_delay

# Positions in microns
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
}
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Find the engines' outlines
set engine_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "engine"} {
    lappend engine_boxes [box_um [$inst getBBox]]
  }
}

# Move a point out of the engines
# A driver or gate at the centre of its sinks can fall on an engine, so it
# moves to the nearest side of that engine, 10 um clear of it.
proc outside_engines {x y} {
  foreach box $::engine_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x <= $x_min - 10 || $x >= $x_max + 10 || $y <= $y_min - 10 || $y >= $y_max + 10} continue
    set moves [list [list [expr {$x - $x_min + 10}] [expr {$x_min - 10}] $y] [list [expr {$x_max + 10 - $x}] [expr {$x_max + 10}] $y] \
      [list [expr {$y - $y_min + 10}] $x [expr {$y_min - 10}]] [list [expr {$y_max + 10 - $y}] $x [expr {$y_max + 10}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Side of the engines that a point lies on
# A band driver's sinks all lie on one side, so that its net never runs round
# an engine.
proc engine_side {x y} {
  lassign [lindex $::engine_boxes 0] x_min y_min
  lassign [lindex $::engine_boxes end] - - x_max y_max
  foreach box $::engine_boxes {
    set x_min [expr {min($x_min, [lindex $box 0])}]
    set x_max [expr {max($x_max, [lindex $box 2])}]
  }
  if {$y < $y_min} {
    return south
  } elseif {$y > $y_max} {
    return north
  } elseif {$x < $x_min} {
    return west
  } elseif {$x > $x_max} {
    return east
  }
  return between
}

# Bound the leaves below the gates
# Each net below a gate, and each net of the AHB clock, whose loads are all
# sinks and lie more than 150 um apart or number more than 16, is split into
# groups within those bounds, each behind a buffer at its centre.
estimate_parasitics -placement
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
  if {$driver eq "NULL" || [string match clock_tree_* [[$driver getInst] getName]]} continue
  set loads {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      incr sinks [expr {![is_tree_buffer [$iterm getInst]]}]
    }
  }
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
puts "cts: $bound_count buffers bound the leaves"

# Move the enable gates to their loads
# The placer leaves some enable gates far from their registers, up to 600 um,
# or squeezed against an engine's side, and their nets then ran up to three
# times their length round the engine once routed. Every gate on the core
# clock but the engine, datapath and SRAM port gates moves to the centre of
# its loads when it stands more than 150 um from it, clear of the engines.
set moved 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![string match *sdlclkp* [[$inst getMaster] getName]] || $inst in $engine_gates || $inst in $datapath_gates
      || [string match *u_slot_bank.u_*_gate* [$inst getName]]} continue
  set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {if {[$load isInputSignal]} {set load} else continue}]
  set points [lmap load $loads {centre $load}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [centre $iterm] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) <= 150.0} continue
  lassign [outside_engines $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round(($x - [$master getWidth] / 2.0 / $dbu) / 0.46) * 460}] \
    [expr {round(($y - [$master getHeight] / 2.0 / $dbu) / 2.72) * 2720}]
  incr moved
  puts [format "cts: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] $gate_x $gate_y $x $y]
}
puts "cts: $moved gates moved to their loads"

# Read the floorplan
# The macro rows and columns give the channels and lines that the core
# clock's branches follow.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend macros [box_um [$inst getBBox]]
  }
}
set core [box_um [$block getCoreArea]]
set row_split [expr {([lindex $core 1] + [lindex $core 3]) / 2}]
set south_row [lmap box $macros {if {[lindex $box 3] < $row_split} {set box} else continue}]
set north_row [lmap box $macros {if {[lindex $box 1] > $row_split} {set box} else continue}]
if {[llength $south_row] != 4 || [llength $north_row] != 4} {
  error "cts: expected two rows of four macros, found [llength $south_row] and [llength $north_row]"
}
set south_bottom [tcl::mathfunc::min {*}[lmap box $south_row {lindex $box 1}]]
set south_top [tcl::mathfunc::max {*}[lmap box $south_row {lindex $box 3}]]
set north_bottom [tcl::mathfunc::min {*}[lmap box $north_row {lindex $box 1}]]
set north_top [tcl::mathfunc::max {*}[lmap box $north_row {lindex $box 3}]]
set columns [lsort -real -index 0 $south_row]
proc channel {west east} {
  return [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
}
set centre_x [channel [lindex $columns 1] [lindex $columns 2]]
set west_x [channel [lindex $columns 0] [lindex $columns 1]]
set east_x [channel [lindex $columns 2] [lindex $columns 3]]
set band_y [expr {($south_top + $north_bottom) / 2}]

# Lines of sinks
# Each quadrant has a read edge and a write strip, each in two stretches, and
# a band driver for the sinks that lie on neither.
set read_inset 20.0
set lines [dict create \
  south_write [expr {([lindex $core 1] + $south_bottom) / 2}] \
  south_read [expr {$south_top + $read_inset}] \
  north_read [expr {$north_bottom - $read_inset}] \
  north_write [expr {($north_top + [lindex $core 3]) / 2}]]
set line_reach 150.0
puts [format "cts: centre channel x %.1f, side channels x %.1f and %.1f, band centre y %.1f" $centre_x $west_x $east_x $band_y]
dict for {line y} $lines {
  puts [format "cts: line %s at y %.1f" $line $y]
}

# Place one clock buffer
# Its centre stands at the point given, on the row grid, and it drives a new
# net of the clock type.
set tree_cell sky130_fd_sc_hd__clkbuf_16
set tree_buffers {}
proc tree_buffer {name cell x y input} {
  global block dbu
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set site_x [expr {round(($x - [$master getWidth] / 2.0 / $dbu) / 0.46) * 460}]
  set site_y [expr {round(($y - [$master getHeight] / 2.0 / $dbu) / 2.72) * 2720}]
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend ::tree_buffers $inst
  return $output
}

# Take every sink off the core clock
set clock_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
puts "cts: [llength $sinks] sinks taken off core_clk"

# Build the trunk and the root
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set trunk_net [tree_buffer clock_tree_trunk $tree_cell $pin_x [expr {$pin_y + 20.0}] $clock_net]
set root_net [tree_buffer clock_tree_root $tree_cell $centre_x $band_y $trunk_net]

# Build the hubs
# The engine hub stands beside the root. A datapath gate between the engines
# has its hub beside the root too. One beside an engine has its hub beside the
# south quadrant hubs, so that its wire runs along the south read edge and up
# past the engine rather than round it, and the root's own wire stays short.
# Each quadrant's hub stands in the centre channel on its read edge.
set engine_net [tree_buffer clock_tree_engines $tree_cell [expr {$centre_x - 12.0}] [expr {$band_y - 8.16}] $root_net]
set datapath_nets {}
foreach gate $datapath_gates {
  lassign [centre [$gate findITerm CLK]] x y
  set name clock_tree_[lindex [split [$gate getName] {./}] 0]
  if {[engine_side $x $y] eq "between"} {
    set x [expr {$centre_x + 12.0}]
    set y [expr {$band_y - 8.16}]
  } else {
    set x [expr {$centre_x + ($x < $centre_x ? -24.0 : 24.0)}]
    set y [dict get $lines south_read]
  }
  dict set datapath_nets $gate [tree_buffer $name $tree_cell $x $y $root_net]
}
set quadrants {}
foreach quadrant {south_west south_east north_west north_east} {
  lassign [split $quadrant _] row side
  set read_y [dict get $lines ${row}_read]
  set write_y [dict get $lines ${row}_write]
  set side_x [expr {$side eq "west" ? $west_x : $east_x}]
  set edge_x [expr {$side eq "west" ? [lindex $core 0] : [lindex $core 2]}]
  set offset [expr {$side eq "west" ? -12.0 : 12.0}]
  set hub_net [tree_buffer clock_tree_hub_$quadrant $tree_cell [expr {$centre_x + $offset}] $read_y $root_net]
  dict set quadrants $quadrant [dict create row $row side $side read_y $read_y write_y $write_y side_x $side_x \
    edge_x $edge_x hub $hub_net]
}

# Sort the sinks into quadrants and lines
# A sink within reach of a read edge or a write strip hangs on that line's
# stretch between the side channel and the edge or the centre; every other
# sink of the quadrant is a band sink.
proc quadrant_of {x y} {
  set row [expr {$y < $::band_y ? "south" : "north"}]
  set side [expr {$x < $::centre_x ? "west" : "east"}]
  return ${row}_$side
}
proc line_of {quadrant x y} {
  set best band
  set distance $::line_reach
  foreach kind {read write} {
    set line_y [dict get $::quadrants $quadrant ${kind}_y]
    if {abs($y - $line_y) <= $distance} {
      set best $kind
      set distance [expr {abs($y - $line_y)}]
    }
  }
  if {$best eq "band"} {
    return band
  }
  set side_x [dict get $::quadrants $quadrant side_x]
  set outer [expr {[dict get $::quadrants $quadrant side] eq "west" ? $x < $side_x : $x > $side_x}]
  return ${best}_[expr {$outer ? "outer" : "inner"}]
}

# Group the registers that no gate stops
# They are grouped by quadrant and line into leaves of at most 16 clock pins
# within 150 um, each behind a buffer at its centre, and the buffer is the sink.
set leaf_count 0
set registers [dict create]
set stations [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [centre $iterm] x y
  if {$inst in $engine_gates} {
    dict lappend stations engines [list $iterm $x $y]
  } elseif {$inst in $datapath_gates} {
    continue
  } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
    set quadrant [quadrant_of $x $y]
    dict lappend stations [list $quadrant [line_of $quadrant $x $y]] [list $iterm $x $y]
  } else {
    set quadrant [quadrant_of $x $y]
    set key [list $quadrant [line_of $quadrant $x $y] [expr {int($x / $max_diameter)}] [expr {int($y / $max_diameter)}]]
    dict lappend registers $key [list $x $iterm]
  }
}
set leaf_input [odb::dbNet_create $block clock_tree_leaf_input]
dict for {key members} $registers {
  lassign $key quadrant line
  set members [lsort -real -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $max_loads} {
    set chunk [lmap member [lrange $members $first [expr {$first + $max_loads - 1}]] {lindex $member 1}]
    set points [lmap iterm $chunk {centre $iterm}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set cell [expr {[llength $chunk] > 4 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
    set leaf_net [tree_buffer clock_tree_leaf_$leaf_count $cell $x $y $leaf_input]
    incr leaf_count
    foreach iterm $chunk {
      $iterm connect $leaf_net
    }
    set buffer [lindex $::tree_buffers end]
    set ::tree_buffers [lrange $::tree_buffers 0 end-1]
    dict lappend stations [list $quadrant $line] [list [$buffer findITerm A] $x $y]
  }
}
puts "cts: $leaf_count leaf buffers for the registers that no gate stops"

# Connect the engine and datapath gates
foreach member [dict get $stations engines] {
  [lindex $member 0] disconnect
  [lindex $member 0] connect $engine_net
}
dict for {gate net} $datapath_nets {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
}

# Build each quadrant's drivers and hang its sinks on them
# The read driver stands on the read edge at the side channel and drives the
# read stretches, and the write driver beside it drives the write stretches,
# up or down the side channel. Each stretch driver stands in the middle of its
# stretch. The band drivers hang on the hub, one level higher, each at the
# centre of up to 8 sinks, because the band's gates lie further from their
# registers and most of them drive those through a buffer of their own.
set driver_count 0
set band_loads 8
dict for {quadrant info} $quadrants {
  dict with info {}
  foreach kind {read write} {
    set offset [expr {$kind eq "read" ? -6.0 : 6.0}]
    set quadrant_net($kind) [tree_buffer clock_tree_${kind}_$quadrant $tree_cell [expr {$side_x + $offset}] $read_y $hub]
  }
  foreach line {read_outer read_inner write_outer write_inner band} {
    set key [list $quadrant $line]
    if {![dict exists $stations $key]} continue
    set members [dict get $stations $key]
    if {$line eq "band"} {
      set regions {}
      foreach member $members {
        dict lappend regions [engine_side {*}[lrange $member 1 2]] $member
      }
      set groups {}
      dict for {region part} $regions {
        set part [lsort -real -index 1 $part]
        set size [expr {int(ceil([llength $part] / ceil([llength $part] / double($band_loads))))}]
        for {set first 0} {$first < [llength $part]} {incr first $size} {
          lappend groups [lrange $part $first [expr {$first + $size - 1}]]
        }
      }
      set input $hub
    } else {
      set groups [list $members]
      lassign [split $line _] kind reach
      set input $quadrant_net($kind)
    }
    set index 0
    foreach group $groups {
      if {$line eq "band"} {
        set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
        lassign [outside_engines $x $y] x y
        set name clock_tree_band_${index}_$quadrant
      } else {
        set far_x [expr {$reach eq "outer" ? $edge_x : $::centre_x}]
        set x [expr {($side_x + $far_x) / 2}]
        set y [dict get $info ${kind}_y]
        set name clock_tree_${line}_$quadrant
      }
      set net [tree_buffer $name $tree_cell $x $y $input]
      incr driver_count
      incr index
      foreach member $group {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $net
      }
      puts [format "cts: %s %s driver at (%.1f, %.1f) um with %d sinks" $quadrant $line $x $y [llength $group]]
    }
  }
}
if {[llength [$leaf_input getITerms]] != 0} {
  error "cts: [llength [$leaf_input getITerms]] leaf buffers left on no driver"
}
odb::dbNet_destroy $leaf_input
puts "cts: [llength $tree_buffers] buffers above the gates, $driver_count of them line and band drivers"

# Route the upper levels under a wider rule
# The trunk, the root, the hubs and the quadrant drivers take double width and
# spacing on met3 and met4.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach inst $tree_buffers {
  if {[regexp {^clock_tree_(trunk|root|engines|u_capture|u_formatter|hub_|read_|write_)} [$inst getName]] && ![regexp {_(outer|inner)_} [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm X] getNet] getName]
  }
}

set ::clock_tree_built 1
read_timing
set_separator_rc
estimate_parasitics -placement

# Drive the long nets below the gates
# A gate whose loads spread over more than 450 um drives them through a
# clock buffer beside it, because the gate's own drive gave up to 1.7 ns there.
set gate_drivers 0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  set points [lmap iterm $loads {centre $iterm}]
  lappend points [centre [$inst findITerm GCLK]]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= 450.0} continue
  set name clock_gate_driver_$gate_drivers
  incr gate_drivers
  insert_buffer -buffer_cell $tree_cell -net [get_nets [$net getName]] \
    -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -location [centre [$inst findITerm GCLK]] -buffer_name $name -net_name ${name}_net
  puts [format "cts: %s drives %d loads over %.0f um through %s" [$inst getName] [llength $loads] $span $name]
}

# Legalize the clock buffers
estimate_parasitics -placement
legalize

# Hold the tree above the gates in place
# Later stages legalize around its buffers and never move them, so the
# repairs do not route its nets again.
foreach inst [$block getInsts] {
  if {[string match clock_tree_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
report_clock_arrivals tree
report_back_end tree

write_stage tree
