# Clock balance procedures

set block [ord::get_db_block]

proc note {text} {
  puts $text
  puts $::report $text
}

# Round hooks
# The stage that sources this file defines estimate_clock, begin_round and
# end_round for its parasitics: placement estimates before the global route,
# and routed ones with an incremental route after each round in it.

# Read the engines' internal insertion delay
# The engine's timing view gives the delay from its clock pin to its registers
# as min and max clock tree paths. The slow view's values set the balance.
proc clock_tree_paths {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp -start $start {values\("([-0-9.eE+]+)"} $text -> value]} {
      error "balance: no $kind in $path"
    }
    lappend values $value
  }
  return $values
}
lassign [clock_tree_paths $::env(ENGINE_LIB)] engine_early engine_late
note [format "balance: engine insertion delay %.3f to %.3f ns at ss_100C_1v60" $engine_early $engine_late]

# Collect the sinks of each clock by leaf net
# A leaf is the net that drives sink clock pins. Every register and SRAM clock
# pin is a sink, and each engine's clock pin stands for its registers at its
# mean insertion delay. Clock gates are inner nodes of the tree.
proc is_gate {inst} {
  return [string match *sdlclkp* [[$inst getMaster] getName]]
}
proc sink_leaves {clock} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![is_gate [$iterm getInst]]} {
      dict set sinks [get_full_name $pin] $iterm
    }
  }
  foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] {
      engine { set names {core_clk} }
      sky130_sram_2kbyte_1rw1r_32x512_8 { set names {clk0 clk1} }
      default { set names {} }
    }
    foreach name $names {
      set pin [get_pins [$inst getName]/$name]
      if {$clock in [lmap object [get_property $pin clocks] {get_full_name $object}]} {
        dict set sinks [get_full_name $pin] [$inst findITerm $name]
      }
    }
  }
  set leaves {}
  foreach iterm [dict values $sinks] {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  return $leaves
}

# Arrival of one sink at the slow corner, with an engine's insertion delay
proc sink_arrival {iterm} {
  set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "balance: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[[[$iterm getInst] getMaster] getName] eq "engine"} {
    set arrival [expr {$arrival + ($::engine_early + $::engine_late) / 2}]
  }
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[info exists ::route_offsets] && [dict exists $::route_offsets $name]} {
    set arrival [expr {$arrival + [dict get $::route_offsets $name]}]
  }
  return $arrival
}

proc leaf_spans {leaves} {
  set spans {}
  dict for {net iterms} $leaves {
    set arrivals [lmap iterm $iterms {sink_arrival $iterm}]
    dict set spans $net [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return $spans
}

proc report_spans {clock label spans} {
  set early [tcl::mathfunc::min {*}[lmap span [dict values $spans] {lindex $span 0}]]
  set late [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex $span 1}]]
  note [format "balance: %s %-7s %4d leaves, sinks at %.3f to %.3f ns, spread %.3f ns" $clock $label [dict size $spans] $early $late [expr {$late - $early}]]
  return [list $early $late]
}

# Pad the early branches
# The target is the latest leaf of the clock, so no leaf is made faster. Delay
# goes in one cell a round, sized by how far the branch lies before the target.
set tolerance 0.1
set delay_cells {
  0.9 sky130_fd_sc_hd__clkdlybuf4s50_1
  0.45 sky130_fd_sc_hd__clkdlybuf4s25_1
  0.0 sky130_fd_sc_hd__clkbuf_1
}
set inserted 0
if {![info exists pad_prefix]} {
  set pad_prefix clock_balance
}
proc pad {net cell load_pins location} {
  set name [format "%s_%d" $::pad_prefix $::inserted]
  insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins $load_pins \
    -location $location -buffer_name $name -net_name ${name}_net
  incr ::inserted
}

proc centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
}

# Put one more cell in front of some loads
# The first cell in front of a set of loads is a clock buffer at their centre,
# which keeps their slew. It is sized for the loads' spread as well as their
# number: a clkbuf_4 in front of a gate's five leaf buffers over 270 um gave
# 1.7 ns and 2.5 ns of slew once routed, and a clkbuf_8 in front of 16
# registers gave them 157 ps at tt_025C_1v80, over sign-off's 150 ps. Each
# later one is a delay cell beside that buffer, put in front of it, so that
# the wire from the tree stays with the tree's own driver. Cells that
# insert_buffer puts in a module carry its path in their name.
proc pad_loads {net iterms gap} {
  global block delay_cells
  set output [[$block findNet $net] getFirstOutput]
  if {$output eq "NULL"} {
    note "balance: $net has no driving cell and is left as it is"
    return 0
  }
  set driver [$output getInst]
  if {![string match *clock_*balance_* [$driver getName]]} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [centre [list $iterm]] x y
      lappend xs $x
      lappend ys $y
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread > 200.0 || [llength $iterms] > 8} {
      set cell sky130_fd_sc_hd__clkbuf_16
    } elseif {[llength $iterms] > 4 || $spread > 80.0} {
      set cell sky130_fd_sc_hd__clkbuf_8
    } else {
      set cell sky130_fd_sc_hd__clkbuf_4
    }
    pad $net $cell [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] [centre $iterms]
  } else {
    foreach {threshold cell} $delay_cells {
      if {$gap > $threshold} break
    }
    set input [$driver findITerm A]
    pad [[$input getNet] getName] $cell [get_pins [$driver getName]/A] [centre [list $input]]
  }
  return 1
}

# The net and loads that a gate's padding goes in front of
# Once a gate drives a single balance cell, the next cell goes in front of
# that one, through its own output net.
proc gate_loads {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] == 1 && [string match *clock_*balance_* [[[lindex $loads 0] getInst] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  }
  return [list $net $loads]
}

# Leaves and gates below a clock gate
proc below_gate {gate} {
  set leaves {}
  set gates {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+)_\d+$} $master] || [is_gate $inst]} {
        if {[is_gate $inst]} {
          lappend gates $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        dict set leaves [$net getName] 1
      }
    }
  }
  return [list [dict keys $leaves] $gates]
}

proc pad_clock {clock} {
  global block tolerance
  estimate_clock
  set leaves [sink_leaves $clock]
  set spans [leaf_spans $leaves]
  lassign [report_spans $clock before $spans] early target
  set gaps {}
  dict for {net span} $spans {
    lappend gaps [format %.2f [expr {$target - [lindex $span 1]}]]
  }
  note "balance: $clock gaps to the target by leaf: [lsort -real -decreasing $gaps]"

  # Pad the gates
  # A gate whose whole subtree lies before the target takes the common part
  # of its delay at its output, in front of all its loads, so that the delay
  # stops when the gate closes. An outer gate goes before the gates nested
  # below it.
  set gates {}
  foreach inst [$block getInsts] {
    if {[is_gate $inst] && $clock in [lmap object [get_property [get_pins [$inst getName]/CLK] clocks] {get_full_name $object}]} {
      lappend gates $inst
    }
  }
  for {set round 1} {$round <= 12} {incr round} {
    begin_round
    set padded 0
    set skipped {}
    foreach gate $gates {
      if {$gate in $skipped} continue
      lassign [below_gate $gate] nets nested
      set nets [lmap net $nets {if {[dict exists $spans $net]} {set net} else continue}]
      if {![llength $nets]} continue
      set gap [tcl::mathfunc::min {*}[lmap net $nets {expr {$target - [lindex [dict get $spans $net] 1]}}]]
      if {$gap <= 3 * $tolerance} continue
      lassign [gate_loads $gate] net loads
      incr padded [pad_loads [$net getName] $loads $gap]
      lappend skipped {*}$nested
    }
    end_round
    if {$padded == 0} break
    set leaves [sink_leaves $clock]
    set spans [leaf_spans $leaves]
    note "balance: $clock gate round $round padded $padded gates"
  }

  # Pad the leaves
  # Gate padding and legalization can carry a leaf past the target. The leaves
  # are padded once more to the latest one only when that leaves them more
  # than 0.4 ns apart: a second pass took 270 more cells for 0.06 ns of spread,
  # and the routed balance evens the leaves again.
  for {set phase 1} {$phase <= 2} {incr phase} {
    for {set round 1} {$round <= 12} {incr round} {
      begin_round
      set padded 0
      dict for {net span} $spans {
        set gap [expr {$target - [lindex $span 1]}]
        if {$gap <= $tolerance} continue
        incr padded [pad_loads $net [dict get $leaves $net] $gap]
      }
      end_round
      if {$padded == 0} break
      set leaves [sink_leaves $clock]
      set spans [leaf_spans $leaves]
      note "balance: $clock leaf round $round padded $padded leaves"
    }
    lassign [report_spans $clock padded $spans] early late
    if {$late - $target <= $tolerance || $late - $early <= 0.4} break
    set target $late
  }
}

