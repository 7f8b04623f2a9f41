# Separator long-net split

source flow/separator/eco_common.tcl
set split_pass $::env(SPLIT_PASS)
set input [dict get {1 eco_repaired 2 eco_split_1 3 eco_hold 4 eco_antennas} $split_pass]
read_repair_stage $input 1
set block [ord::get_db_block]
puts "eco: [sta::max_slew_violation_count] pins over the slew limit on $input"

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
# unconnected for the finish stage, and the antenna stage guards the new
# routes. A second pass, on the layout that the first routed and extracted,
# takes the nets that are still over, and the balance stages time the clock
# buffers. A third pass follows the hold repair, whose new routes took three
# nets of a clean build from 0.46 to 0.56 ns up to 0.79 to 0.86 ns at ss: an
# o21ai_0 whose net grew from 23 to 53 um round the legalized hold buffers, an
# SRAM address net and a buf_12 leg of 1.4 mm with 29 diodes. A fourth pass
# follows the antenna repair, whose diodes slow some long nets. An output
# port is a load like any other: in a build of the corrected estimator,
# scan_out[12] was 1.9 mm from the last repeater of its route and read
# 0.80 ns in sign-off at ss.
set split_threshold 0.6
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
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      set slew [get_property [get_ports [$bterm getName]] slew_max]
      lappend loads $bterm
      if {$slew > $::split_threshold} {
        lappend over $bterm
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {[llength $over]} {
      lappend found [list $net $driver $worst $over $loads $diodes]
    }
  }
  return $found
}
# A load's pin for the timer, an output port's own pin for a port
proc load_pin {term} {
  if {[string match *dbBTerm* $term]} {
    return [get_ports [$term getName]]
  }
  return [sta_pin $term]
}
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
      set name ${name_prefix}_$::split_count($name_prefix)
      insert_buffer -buffer_cell $cell -net $sta_net \
        -load_pins [lmap iterm $chosen {load_pin $iterm}] \
        -location $location -buffer_name $name -net_name ${name}_net
      puts [format "eco: %s at %.3f ns of slew, %s at (%.1f, %.1f) in front of %d of its %d loads, %d diodes off" \
        [$net getName] $worst [regsub {^sky130_fd_sc_hd__} $cell {}] $x $y [llength $chosen] [llength $loads] [llength $diodes]]
      incr ::split_count($name_prefix)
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
# repeaters are left unconnected for the finish stage. Antenna diodes on the
# chain's nets are not loads: with one on it, dout1[26] of slot 1's south
# macro kept two repeaters to a register 15 um away.
# Loads of a net, antenna diodes aside
proc signal_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {set iterm} else continue
  }]
}
proc read_detours {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      set net [$pin getNet]
      set cells {}
      while {1} {
        set loads [signal_loads $net]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} break
        set cell [[lindex $loads 0] getInst]
        if {![regexp {^wire\d+$} [$cell getName]]} break
        lappend cells $cell
        set net [[$cell findITerm X] getNet]
        if {$net eq "NULL"} break
      }
      if {[llength $cells] < 2 || $net eq "NULL"} continue
      set loads [signal_loads $net]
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
      set cell_net [[$cell findITerm X] getNet]
      foreach iterm [$cell_net getITerms] {
        if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
          $iterm disconnect
        }
      }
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

# Split the nets and take out the read detours
# A pass that finds no net over the limit and no detour leaves the layout as
# it is. Detours are looked for in every pass, because in a build of the new
# tree dout1[26] of slot 1's south macro still ran through two repeaters, one
# of them on a net with an antenna diode, after every pass.
foreach prefix {eco_split clock_eco_split} {
  set split_count($prefix) [next_index $prefix]
}
set found [slow_nets]
set detours [llength [read_detours]]
puts "eco: pass $split_pass, [llength $found] nets over $split_threshold ns, $detours read detours"
if {$split_pass == 1 || [llength $found] || $detours} {
  global_route -start_incremental
  set before [snapshot]
  set split_more [split_nets $found]
  lappend split_more {*}[take_out_detours]
  legalize
  check_placement -verbose
  reroute $before split_$split_pass $split_more
}
write_stage eco_split_$split_pass
