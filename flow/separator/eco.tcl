# Separator routing repair

source flow/separator/load.tcl
set ::clock_tree_built 1
read_stage routed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find cells that abut an engine's side
# Legalization keeps cells off the engines, and this stage moves any that the
# later repairs left there. With none, the routed database goes on unchanged.
# A diode's only met1 is its supply rails, so diodes may abut an engine.
proc without_diodes {insts} {
  set kept {}
  foreach inst $insts {
    if {![string match *__diode_* [[$inst getMaster] getName]]} {
      lappend kept $inst
    }
  }
  return $kept
}
lassign [engine_neighbours] east west
set east [without_diodes $east]
set west [without_diodes $west]
puts "eco: [llength $east] cells abut an engine's east side and [llength $west] its west side"
set antennas_before [check_antennas]
# A clock net that this stage routes again may take met2 for its vertical
# wires: met4 in the south centre channel is taken by the AHB bus, and an
# ahb_hclk leaf from the channel to the band south of the macros, 150 um
# apart, ran 3.9 mm round the east end of the macro row.
set_routing_layers -signal met1-met4 -clock met2-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

# Nets of the cells that an edit added, moved or resized
proc changed_nets {before} {
  set nets {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $count $nets]
}
proc snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# Route the changed nets again
proc reroute {before label {more {}}} {
  lassign [changed_nets $before] count nets
  foreach name $more {
    dict set nets $name [[ord::get_db_block] findNet $name]
  }
  puts "eco: $label changed $count cells, [dict size $nets] nets to route again"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -verbose 1 -output_drc $::build/reports/eco_${label}_drc.rpt
}

if {[llength $east] || [llength $west]} {
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "engine"} {
      lappend engines [$inst getBBox]
    }
  }

  # Move them two sites off the engines
  # The global router follows the moves incrementally. Padding crashes the
  # legalizer where regions exist, so the regions are set aside, with their
  # members held, while the cells move.
  global_route -start_incremental
  set before [snapshot]
  set regions [set_regions_aside]
  if {[llength $east]} {
    set_placement_padding -instances [lmap inst $east {get_cells [$inst getName]}] -left 2
  }
  if {[llength $west]} {
    set_placement_padding -instances [lmap inst $west {get_cells [$inst getName]}] -right 2
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  foreach inst [concat $east $west] {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  restore_regions $regions PLACED
  check_placement -verbose

  foreach cell [concat $east $west] {
    set box [$cell getBBox]
    foreach engine $engines {
      if {[$box yMax] > [$engine yMin] && [$box yMin] < [$engine yMax] && ([$box xMin] == [$engine xMax] || [$box xMax] == [$engine xMin])} {
        error "eco: [$cell getName] still abuts an engine"
      }
    }
  }
  reroute $before moves
}

# Repair slew and capacitance on the routed nets
# The global route stage repairs on its first routes and then routes again
# from the start, and some nets came out several times longer than their pins
# need: read_data[163] ran 2.5 mm for 386 um between its pins, 0.45 pF on a
# sdfxtp_4. Sign-off found 223 pins over the 0.75 ns slew limit at ss. The
# resizer ignores extracted parasitics here (EST-0027), so the nets are
# estimated from the routes that the incremental route loads, which gave the
# same 0.49 pF. repair_design mends the signal nets, and leaves the clock nets
# to the step below.
global_route -start_incremental
set before [snapshot]
estimate_parasitics -global_routing
puts "eco: [sta::max_slew_violation_count] pins over the slew limit and [sta::max_capacitance_violation_count] over their capacitance limit before the repair"
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Buffer the clock nets that break the slew limit
# Left after repair_design are the tree's own nets: the long legs from the
# tree builder's leaves to the group buffers of the tree stage, up to 1.8 ns
# of slew at ss, and a few upper nets. A net over 0.6 ns gets a clkbuf_16:
# with one load, half way along, and with several, in front of the half of
# its loads that lie farthest from the driver, at their centre. The balance
# below evens out the delay that the buffers add.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [lmap port {core_clk ahb_hclk} {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(clkbuf|clkinv|sdlclkp|clkdlybuf4s\d+|buf)_\d+$} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}
proc point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set clock_buffers 0
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set worst 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {$worst <= 0.6 || ![llength $loads]} continue
  lassign [point $driver] driver_x driver_y
  if {[llength $loads] == 1} {
    lassign [point [lindex $loads 0]] x y
    set chosen $loads
    set location [list [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]]
  } else {
    set ranked [lsort -real -decreasing -index 0 [lmap iterm $loads {
      lassign [point $iterm] x y
      list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm
    }]]
    set chosen [lmap entry [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] {lindex $entry 1}]
    set xs [lmap iterm $chosen {lindex [point $iterm] 0}]
    set ys [lmap iterm $chosen {lindex [point $iterm] 1}]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set name clock_eco_repeater_$clock_buffers
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$net getName]] \
    -load_pins [lmap iterm $chosen {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -location $location -buffer_name $name -net_name ${name}_net
  puts [format "eco: %s at %.3f ns of slew, a clkbuf_16 in front of %d of its %d loads" [$net getName] $worst [llength $chosen] [llength $loads]]
  incr clock_buffers
}
puts "eco: $clock_buffers clock buffers put in"
legalize
check_placement -verbose
reroute $before design
write_stage eco_repaired

# Extract the repaired layout
# The tree's delay cells speed up more from the slow to the fast corner than
# its wires, so some paths that met hold before routing miss it once extracted.
file mkdir $build/logs
set extract_log $build/logs/eco_extract.log
if {[catch {exec env EXTRACT_STAGE=eco_repaired openroad -exit -no_splash -threads [ord::thread_count] flow/separator/extract.tcl > $extract_log 2>@1} message]} {
  error "eco: extraction of the repaired layout failed, see $extract_log: $message"
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_repaired.$corner.spef
}

# Split the nets that break the slew limit once extracted
# The repairs above judge the nets on their global routes at the typical
# resistance, and some that they keep under the limit break it once extracted
# at ss: on the routed top of 617f01a, nets of the replay crossbar and of the
# write strips, 1.5 to 1.9 mm of mostly met1 and met2 behind a buf_12 or
# buf_16, reached 0.8 to 1.15 ns at their loads, and a core clock leaf of
# 2.9 mm on met3 and met4, with 56 antenna diodes along it, 0.85 ns. Each net
# with a load over 0.6 ns at ss gets one buffer, a buf_8 on a signal net and a
# clkbuf_16 on a clock net, half way from its driver to the centre of those
# loads and outside the macros, in front of the loads nearer to it than to the
# driver. The net's antenna diodes guarded its old route and are left
# unconnected for the finish stage; the repair at the end of this stage guards
# the new routes. A second pass, on the layout that the first routed and
# extracted, takes the nets that are still over. The balance below times the
# clock buffers.
set split_threshold 0.6
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  return $boxes
}
set macro_boxes [macro_boxes]
proc outside_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}
# The point half way along an L from the driver to the loads, or the nearest
# point to it along either L that lies outside the macros
proc split_point {x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9} {
    set along [expr {$length * (0.5 + 0.05 * $step)}]
    foreach first {x y} {
      if {$first eq "x"} {
        set run [expr {min($along, abs($x1 - $x0))}]
        set x [expr {$x0 + ($x1 >= $x0 ? $run : -$run)}]
        set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $run)}]
      } else {
        set run [expr {min($along, abs($y1 - $y0))}]
        set y [expr {$y0 + ($y1 >= $y0 ? $run : -$run)}]
        set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * ($along - $run)}]
      }
      if {[outside_macros $x $y]} {
        return [list $x $y]
      }
    }
  }
  return {}
}
proc slow_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0.0
    set over {}
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes $iterm
        continue
      }
      set slew [get_property [sta_pin $iterm] slew_max]
      lappend loads $iterm
      if {$slew > $::split_threshold} {
        lappend over $iterm
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {[llength $over]} {
      lappend found [list $net $driver $worst $over $loads $diodes]
    }
  }
  return $found
}
set split_count 0
# The loads over the limit, in one group, or for a clock net whose loads lie
# more than 400 um apart, in two halves along the longer side, so that each
# half gets a buffer of its own. One buffer in front of the four far loads of
# a core clock leaf left them 0.79 ns, and a second in front of that one added
# a stage to the latest leaves of the clock.
proc load_groups {net over} {
  if {[$net getSigType] ne "CLOCK" || [llength $over] < 2} {
    return [list $over]
  }
  set xs [lmap iterm $over {lindex [point $iterm] 0}]
  set ys [lmap iterm $over {lindex [point $iterm] 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span_x + $span_y <= 400} {
    return [list $over]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lmap entry [lsort -real -index 0 [lmap iterm $over {list [lindex [point $iterm] $axis] $iterm}]] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc split_nets {nets} {
  set more {}
  foreach entry $nets {
    lassign $entry net driver worst over loads diodes
    lassign [point $driver] driver_x driver_y
    set groups [load_groups $net $over]
    set taken {}
    set first 1
    foreach group $groups {
      set xs [lmap iterm $group {lindex [point $iterm] 0}]
      set ys [lmap iterm $group {lindex [point $iterm] 1}]
      set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set location [split_point $driver_x $driver_y $centre_x $centre_y]
      if {![llength $location]} {
        puts [format "eco: %s at %.3f ns of slew has no point outside the macros for %d of its loads, which are left as they are" [$net getName] $worst [llength $group]]
        continue
      }
      lassign $location x y
      set chosen {}
      foreach iterm $loads {
        if {$iterm in $taken} continue
        lassign [point $iterm] load_x load_y
        set nearer [expr {abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
        if {[llength $groups] == 1 ? $nearer : ($iterm in $group || ($iterm ni $over && $nearer))} {
          lappend chosen $iterm
        }
      }
      if {![llength $chosen]} {
        puts [format "eco: %s at %.3f ns of slew has no load nearer to the split than to its driver and is left as it is" [$net getName] $worst]
        continue
      }
      lappend taken {*}$chosen
      if {$first} {
        foreach iterm $diodes {
          $iterm disconnect
        }
        lappend more [$net getName]
        set first 0
      }
      set name_prefix [expr {[$net getSigType] eq "CLOCK" ? "clock_eco_split" : "eco_split"}]
      set cell [expr {[$net getSigType] eq "CLOCK" ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8"}]
      set sta_net [get_nets -of_objects [sta_pin $driver]]
      set name ${name_prefix}_$::split_count
      insert_buffer -buffer_cell $cell -net $sta_net \
        -load_pins [lmap iterm $chosen {sta_pin $iterm}] \
        -location $location -buffer_name $name -net_name ${name}_net
      puts [format "eco: %s at %.3f ns of slew, %s at (%.1f, %.1f) in front of %d of its %d loads, %d diodes off" \
        [$net getName] $worst [regsub {^sky130_fd_sc_hd__} $cell {}] $x $y [llength $chosen] [llength $loads] [llength $diodes]]
      incr ::split_count
    }
  }
  return $more
}

# Take the detours out of the SRAM read nets
# The global route stage buffers a read net on the route that it first finds,
# and a read pin whose gcell above is full gets a detour: dout1[15] of slot
# 1's south macro reached its register, 7 um away, through eight long-wire
# repeaters along the macro's edge to its west end and back. With the
# repeaters taken out, the incremental route on a copy of this stage's
# database joined the pin to the register with 15 um of wire. A read pin whose
# net runs through two or more long-wire repeaters, one after another, to a
# single load within 50 um of the pin is joined to that load again, and the
# repeaters are left unconnected for the finish stage.
proc read_detours {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      set net [$pin getNet]
      set cells {}
      while {1} {
        set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} break
        set cell [[lindex $loads 0] getInst]
        if {![regexp {^wire\d+$} [$cell getName]]} break
        lappend cells $cell
        set net [[$cell findITerm X] getNet]
        if {$net eq "NULL"} break
      }
      if {[llength $cells] < 2 || $net eq "NULL"} continue
      set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
      if {[llength $loads] != 1} continue
      lassign [point $pin] pin_x pin_y
      lassign [point [lindex $loads 0]] load_x load_y
      if {abs($pin_x - $load_x) + abs($pin_y - $load_y) > 50} continue
      lappend found [list $pin $cells [lindex $loads 0]]
    }
  }
  return $found
}
proc take_out_detours {} {
  set more {}
  foreach detour [read_detours] {
    lassign $detour pin cells load
    set net [$pin getNet]
    foreach cell $cells {
      foreach name {A X} {
        set cell_net [[$cell findITerm $name] getNet]
        if {$cell_net ne "NULL" && [$cell_net getWire] ne "NULL"} {
          odb::dbWire_destroy [$cell_net getWire]
        }
      }
    }
    $load disconnect
    foreach cell $cells {
      [$cell findITerm A] disconnect
      [$cell findITerm X] disconnect
    }
    $load connect $net
    lappend more [$net getName]
    puts "eco: [[$pin getInst] getName]/[[$pin getMTerm] getName] joined to [[$load getInst] getName]/[[$load getMTerm] getName] again, [llength $cells] repeaters out"
  }
  puts "eco: [llength $more] read nets without their detours"
  return $more
}

for {set split_pass 1} {$split_pass <= 2} {incr split_pass} {
  set found [slow_nets]
  if {$split_pass > 1 && ![llength $found]} break
  global_route -start_incremental
  set before [snapshot]
  set split_more [split_nets $found]
  if {$split_pass == 1} {
    lappend split_more {*}[take_out_detours]
  }
  puts "eco: pass $split_pass, [llength $found] nets over $split_threshold ns, $split_count split so far"
  legalize
  check_placement -verbose
  reroute $before split_$split_pass $split_more
  set stage eco_split_$split_pass
  write_stage $stage
  set extract_log $build/logs/eco_extract_$stage.log
  if {[catch {exec env EXTRACT_STAGE=$stage openroad -exit -no_splash -threads [ord::thread_count] flow/separator/extract.tcl > $extract_log 2>@1} message]} {
    error "eco: extraction of the split layout failed, see $extract_log: $message"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.$corner.spef
  }
  puts "eco: [sta::max_slew_violation_count] pins over the slew limit after pass $split_pass"
}

# Balance the clocks on the extracted layout
# The balance stage evens the leaves on placement parasitics, and the branches
# that routing takes round the SRAMs come out later by more than its tolerance:
# extracted, the core clock's leaves spread 1.2 ns at ss. Most late leaves
# carry the balance stage's delay cells in front of their leaf buffer, and a
# delay cell whose output drives only the next cell of its leaf's chain is
# taken out when the leaf lies past the target by at least the cell's delay.
# The target is the latest arrival that the leaves can reach with all such
# cells out, so that no leaf is later than it, and the early leaves are padded
# up to it as in the balance stage. Each cell's delay, and the delay of each
# kind of cell put in, is read from the extracted layout.
set report [open $build/reports/eco_balance.txt w]
set pad_prefix clock_eco_balance
proc estimate_clock {} {}
proc begin_round {} {}
proc end_round {} {}
source flow/separator/clock_balance.tcl

# The smallest step is a clkbuf_2 here
# Two clkbuf_1 put in front of leaf buffers in the crowded write strips,
# legalized away from them, took a leaf 0.95 ns later where their median
# promised 0.35 ns. A clkbuf_2 drives such a wire with less spread.
set delay_cells {
  0.9 sky130_fd_sc_hd__clkdlybuf4s50_1
  0.45 sky130_fd_sc_hd__clkdlybuf4s25_1
  0.0 sky130_fd_sc_hd__clkbuf_2
}
set nominal_delay {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.85
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.5
  sky130_fd_sc_hd__clkbuf_2 0.15
}

proc cell_delay {cell} {
  set input [get_property [get_pins [$cell getName]/A] arrival_max_rise]
  set output [get_property [get_pins [$cell getName]/X] arrival_max_rise]
  return [expr {$output - $input}]
}

# The delay cells in front of a leaf's buffer that serve that leaf alone
# The chain goes on through a clock gate whose output drives this leaf alone:
# on the split layout the latest core clock leaf, an SRAM write clock, kept a
# 0.53 ns delay cell of the balance stage in front of its gate, which set the
# target 0.5 ns later than the other leaves needed. Antenna diodes on a net of
# the chain are not loads.
proc removable_cells {net} {
  global block
  set output [[$block findNet $net] getFirstOutput]
  if {$output eq "NULL" || ![string match *clock_*balance_* [[$output getInst] getName]]} {
    return {}
  }
  set cells {}
  set input [[$output getInst] findITerm A]
  while {1} {
    set upstream [$input getNet]
    set loads 0
    foreach iterm [$upstream getITerms] {
      if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    set driver [$upstream getFirstOutput]
    if {$loads != 1 || $driver eq "NULL"} break
    set cell [$driver getInst]
    if {[is_gate $cell]} {
      set input [$cell findITerm CLK]
      continue
    }
    if {![string match *clock_*balance_* [$cell getName]] \
      || ![regexp {__(clkdlybuf4s\d+|clkbuf)_\d+$} [[$cell getMaster] getName]]} break
    lappend cells [list $cell [cell_delay $cell]]
    set input [$cell findITerm A]
  }
  return $cells
}

set removed_loads {}
proc eco_balance {clock} {
  global tolerance delay_cells removed_loads
  set leaves [sink_leaves $clock]
  set spans [leaf_spans $leaves]
  lassign [report_spans $clock extracted $spans] early late

  # Delay of each kind of cell that the padding puts in
  # Cells that an earlier round took out have no nets and are not timed.
  set measured {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *clock_*balance_* [$inst getName]] && [[$inst findITerm A] getNet] ne "NULL"} {
      dict lappend measured [[$inst getMaster] getName] [cell_delay $inst]
    }
  }
  set estimate {}
  foreach {threshold cell} $delay_cells {
    if {![dict exists $measured $cell] || [llength [dict get $measured $cell]] < 5} {
      dict set estimate $cell [dict get $::nominal_delay $cell]
      note [format "eco: %s %.3f ns at ss, its nominal delay" $cell [dict get $estimate $cell]]
      continue
    }
    set delays [lsort -real [dict get $measured $cell]]
    dict set estimate $cell [lindex $delays [expr {[llength $delays] / 2}]]
    note [format "eco: %s %.3f ns at ss, median of %d" $cell [dict get $estimate $cell] [llength $delays]]
  }

  # Target
  set target $early
  set removable {}
  dict for {net span} $spans {
    set cells [removable_cells $net]
    dict set removable $net $cells
    set reach [expr {[lindex $span 1] - [tcl::mathop::+ 0.0 {*}[lmap entry $cells {lindex $entry 1}]]}]
    set target [expr {max($target, $reach)}]
  }
  note [format "eco: %s target %.3f ns" $clock $target]

  # Take out delay cells on the late leaves
  set names {}
  dict for {net span} $spans {
    set excess [expr {[lindex $span 1] - $target}]
    foreach entry [lsort -real -decreasing -index 1 [dict get $removable $net]] {
      lassign $entry cell delay
      if {$excess <= $tolerance} break
      if {$delay > $excess + $tolerance / 2} continue
      lappend names [$cell getName]
      set excess [expr {$excess - $delay}]
      # A load of the cell, whose net is the one that stays
      foreach iterm [[[$cell findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend removed_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  # The global router stops on a pin that joins a net whose wire does not
  # reach it, so both nets of each cell lose their wires first.
  foreach name $names {
    set cell [[ord::get_db_block] findInst $name]
    foreach pin {A X} {
      set wire [[[$cell findITerm $pin] getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  # The cell's load moves to the cell's input net, and the cell is left
  # unconnected. remove_buffers stops in the incremental route here
  # (GRT-0703), and the router crashed on a cell destroyed after it had run in
  # the session, so the finish stage removes the unconnected cells.
  foreach name $names {
    set cell [[ord::get_db_block] findInst $name]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    foreach iterm $loads {
      $iterm disconnect
    }
    [$cell findITerm A] disconnect
    [$cell findITerm X] disconnect
    foreach iterm $loads {
      $iterm connect $input
    }
  }
  note "eco: $clock [llength $names] delay cells taken out"

  # Pad the gates
  # As in the balance stage, a gate whose leaves all lie before the target
  # takes the common part of their delay at its clock pin, an outer gate
  # before the gates nested below it, so that its enable is timed against the
  # later edge. Padded at the leaves alone, the gates stayed where they were
  # while the split put 0.6 ns into the upper tree, and the path from res_ready
  # into the formatter's gate _4932_ missed setup by 0.70 ns.
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_gate $inst]} continue
    if {$clock ni [lmap object [get_property [get_pins [$inst getName]/CLK] clocks] {get_full_name $object}]} continue
    lassign [below_gate $inst] nets nested
    set nets [lmap net $nets {if {[dict exists $spans $net]} {set net} else continue}]
    if {[llength $nets]} {
      lappend gates [list $inst $nets $nested [llength $nets]]
    }
  }
  set above {}
  set skipped {}
  set gate_cells 0
  set gates_padded 0
  foreach entry [lsort -integer -decreasing -index 3 $gates] {
    lassign $entry gate nets nested
    if {$gate in $skipped} continue
    set gap [tcl::mathfunc::min {*}[lmap net $nets {expr {$target - [lindex [dict get $spans $net] 1]}}]]
    if {$gap <= 3 * $tolerance} continue
    lassign [pad_to [list [$gate findITerm CLK]] $gap $estimate] cells put
    if {!$cells} continue
    incr gate_cells $cells
    incr gates_padded
    foreach net $nets {
      dict set above $net [expr {([dict exists $above $net] ? [dict get $above $net] : 0.0) + $put}]
    }
    lappend skipped {*}$nested
  }
  note "eco: $clock $gate_cells cells put in at the clock pins of $gates_padded gates"

  # Pad the early leaves
  set padded 0
  dict for {net span} $spans {
    set gap [expr {$target - [lindex $span 1] - ([dict exists $above $net] ? [dict get $above $net] : 0.0)}]
    lassign [pad_to [dict get $leaves $net] $gap $estimate] cells put
    incr padded $cells
  }
  note "eco: $clock $padded cells put in on the early leaves"
}

# Put cells in front of some pins until the gap is closed
# Returns the number of cells and the delay that their estimates add up to.
proc pad_to {iterms gap estimate} {
  global delay_cells tolerance
  set cells 0
  set put 0.0
  while {$gap > $tolerance} {
    # The first cell put in front of the pins moves them to a new net.
    set net [[[lindex $iterms 0] getNet] getName]
    set output [[[ord::get_db_block] findNet $net] getFirstOutput]
    if {$output eq "NULL"} {
      note "eco: $net has no driving cell and is left as it is"
      break
    }
    if {![string match *clock_*balance_* [[$output getInst] getName]]} {
      set step [dict get $estimate sky130_fd_sc_hd__clkbuf_2]
    } else {
      foreach {threshold cell} $delay_cells {
        if {$gap > $threshold} break
      }
      set step [dict get $estimate $cell]
    }
    if {![pad_loads $net $iterms $gap]} break
    incr cells
    set put [expr {$put + $step}]
    set gap [expr {$gap - $step}]
  }
  return [list $cells $put]
}

# Upsize the leaf buffers whose sinks see a slow edge
# Sign-off holds clock pins to 150 ps at the typical corner, about 0.25 ns at
# ss on these leaves. A leaf buffer whose sinks see more than 0.2 ns at ss
# goes up one size, ahead of the balance, which then times the new size.
proc upsize_leaves {clock} {
  set resized 0
  dict for {net iterms} [sink_leaves $clock] {
    set slew 0.0
    foreach iterm $iterms {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew <= 0.2} continue
    set driver [[[ord::get_db_block] findNet $net] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__clkbuf_)(\d+)$} $master -> stem size] || $size >= 16} {
      note [format "eco: %s leaf %s at %.3f ns of slew, driven by %s, is left as it is" $clock $net $slew $master]
      continue
    }
    set bigger [[ord::get_db] findMaster $stem[expr {$size >= 4 ? 2 * $size : 4}]]
    $inst swapMaster $bigger
    incr resized
    note [format "eco: %s leaf %s at %.3f ns of slew, %s to %s" $clock $net $slew $master [$bigger getName]]
  }
  note "eco: $clock $resized leaf buffers upsized"
}

# Three rounds, each timed on the layout that the round before routed
# The delay of a cell put in depends on its place and its new wires: on the
# routed top the first round left the core clock's leaves 0.78 ns apart, all
# of them later than its target. The later rounds can take out the cells that
# the rounds before put in.
for {set balance_round 1} {$balance_round <= 3} {incr balance_round} {
  note "eco: balance round $balance_round"
  global_route -start_incremental
  set before [snapshot]
  set removed_loads {}
  foreach clock {core_clk ahb_hclk} {
    if {$balance_round == 1} {
      upsize_leaves $clock
    }
    eco_balance $clock
  }
  legalize
  check_placement -verbose
  set merged {}
  foreach load $removed_loads {
    lassign $load inst_name pin_name
    set inst [$block findInst $inst_name]
    # A load that was itself taken out has no net left.
    if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
      dict set merged [[[$inst findITerm $pin_name] getNet] getName] 1
    }
  }
  reroute $before balance_$balance_round [dict keys $merged]

  # Extract the balanced layout
  set stage eco_balanced_$balance_round
  write_stage $stage
  set extract_log $build/logs/eco_extract_$stage.log
  if {[catch {exec env EXTRACT_STAGE=$stage openroad -exit -no_splash -threads [ord::thread_count] flow/separator/extract.tcl > $extract_log 2>@1} message]} {
    error "eco: extraction of the balanced layout failed, see $extract_log: $message"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.$corner.spef
  }
  report_clock_arrivals $stage
}
foreach clock {core_clk ahb_hclk} {
  report_spans $clock balanced [leaf_spans [sink_leaves $clock]]
}
close $report
set hold_before [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
use_mode shift
set hold_shift [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
use_mode func
puts [format "eco: hold before the repair %.3f ns (func), %.3f ns (shift) at the fast corner" $hold_before $hold_shift]

# Repair hold on the balanced layout
# The margin covers what the antenna rounds below change: at 0.05 ns, two
# clean rebuilds of the flow before the split missed hold at ff by 0.024 ns,
# from ahb_hwdata[21] into held_data[21].
set hold_margin 0.1
global_route -start_incremental
set before [snapshot]

# Take out the hold buffers that setup cannot afford
# The global route stage repairs hold against the tree as it then stood. Once
# the leaves are balanced, some of its delay cells are no longer needed: on
# the routed top a 1.2 ns delay cell behind the res_ready input kept 0.44 ns
# of hold slack at ff while the paths through it missed setup by 0.84 ns at
# ss. Each such cell on a path that misses setup goes when the hold slack
# through it, less its own delay at ff, keeps the hold margin; one a path a
# round, since cells in series share the slack. The hold repair below puts
# back what is needed. The cells are left unconnected for the finish stage.
proc path_points {end} {
  set points {}
  foreach point [get_property $end points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  return $points
}
set taken_out 0
set hold_loads {}
for {set round 1} {$round <= 5} {incr round} {
  set removed_this_round 0
  # Every path end is read before the next search, which frees it.
  set failing {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set names {}
    foreach point [path_points $end] {
      if {[regexp {^(hold\d+)/X$} [lindex $point 0] -> name]} {
        lappend names $name
      }
    }
    lappend failing [list [get_property $end slack] $names]
  }
  foreach path $failing {
    lassign $path setup_slack names
    foreach name $names {
      set cell [$block findInst $name]
      if {$cell eq "NULL" || [[$cell findITerm A] getNet] eq "NULL"} continue
      set hold_end [lindex [find_timing_paths -through [get_pins $name/X] -path_delay min -scenes fast] 0]
      if {$hold_end eq ""} continue
      set hold_slack [get_property $hold_end slack]
      set delay ""
      set input_arrival ""
      foreach hold_point [path_points $hold_end] {
        lassign $hold_point hold_pin hold_arrival
        if {$hold_pin eq "$name/A"} {
          set input_arrival $hold_arrival
        } elseif {$hold_pin eq "$name/X" && $input_arrival ne ""} {
          set delay [expr {$hold_arrival - $input_arrival}]
        }
      }
      if {$delay eq "" || $hold_slack - $delay < $hold_margin} continue
      set input [[$cell findITerm A] getNet]
      set output [[$cell findITerm X] getNet]
      foreach net [list $input $output] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      set loads [lmap iterm [$output getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
      foreach iterm $loads {
        $iterm disconnect
        lappend hold_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      [$cell findITerm A] disconnect
      [$cell findITerm X] disconnect
      foreach iterm $loads {
        $iterm connect $input
      }
      puts [format "eco: %s out, %.3f ns at ff with %.3f ns of hold slack through it, on a path %.3f ns short of setup" \
        $name $delay $hold_slack $setup_slack]
      incr taken_out
      incr removed_this_round
      break
    }
  }
  if {$removed_this_round == 0} break
}
puts "eco: $taken_out hold buffers taken out"
set merged {}
foreach load $hold_loads {
  lassign $load inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
    dict set merged [[[$inst findITerm $pin_name] getNet] getName] 1
  }
}

# Repair hold
# Setup is held by repair_timing's own check while it adds the buffers.
repair_timing -hold -hold_margin $hold_margin -verbose
use_mode shift
repair_timing -hold -hold_margin $hold_margin -verbose
use_mode func
legalize
check_placement -verbose
reroute $before repair [dict keys $merged]

write_stage eco_antennas

# Repair the antennas left over
# These are the few nets that the routing stage left over their ratio and any
# that the new routes made. A net into an SRAM's met4 address pin stayed 2%
# over after four rounds at 30%. The repair takes every net within its margin,
# which at 50% was 542 nets, so the first two rounds run without a margin and
# reach only the nets that break the rule. After the split, three rounds
# without a margin left two nets 2% and 84% over their met side-area ratio,
# so up to four more rounds follow at a margin of 10%.
for {set round 1} {$round <= 6 && [check_antennas]} {incr round} {
  puts "Antenna repair round $round"
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin [expr {$round <= 2 ? 0 : 10}]
  detailed_route -verbose 1 -output_drc $build/reports/eco_drc_$round.rpt
}

# A diode placed beside each gate that still broke the rule, with every
# other cell held, was tried here: in a clean rebuild the router did not
# connect it, which left the net open, so the stage ends with the rounds
# above.
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
if {$antennas > $antennas_before} {
  error "eco: $antennas antenna violations, $antennas_before before the repair"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
global_connect
write_stage eco
