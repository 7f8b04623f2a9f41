# Separator routed clock balance

source flow/separator/eco_common.tcl
set balance_round $::env(BALANCE_ROUND)
set input [expr {$balance_round == 1 ? "eco_split_2" : "eco_balanced_[expr {$balance_round - 1}]"}]
read_repair_stage $input 1
set block [ord::get_db_block]
puts "eco: [sta::max_slew_violation_count] pins over the slew limit on $input"
report_clock_arrivals $input
file mkdir $build/reports
set report [open $build/reports/eco_balance_$balance_round.txt w]

# Balance the clocks on the extracted layout
# The balance stage evens the leaves on its trial routes, and the routes of the
# global route stage, made again after its repairs, leave some leaves later:
# extracted, the core clock's leaves spread about 1 ns at ss. Most late leaves
# carry the balance stage's delay cells in front of their leaf buffer, and a
# delay cell whose output drives only the next cell of its leaf's chain is
# taken out when the leaf lies past the target by at least the cell's delay.
# The target is the latest arrival that the leaves can reach with all such
# cells out, so that no leaf is later than it, and the early leaves are padded
# up to it as in the balance stage. Each cell's delay, and the delay of each
# kind of cell put in, is read from the extracted layout.
set pad_prefix clock_eco_balance
proc estimate_clock {} {}
proc begin_round {} {}
proc end_round {} {}
source flow/separator/clock_balance.tcl
set inserted [next_index $pad_prefix]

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
  # takes the common part of their delay at its output, an outer gate before
  # the gates nested below it, so that the delay stops when the gate closes.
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
    lassign [gate_loads $gate] net loads
    lassign [pad_to $loads $gap $estimate] cells put
    if {!$cells} continue
    incr gate_cells $cells
    incr gates_padded
    foreach net $nets {
      dict set above $net [expr {([dict exists $above $net] ? [dict get $above $net] : 0.0) + $put}]
    }
    lappend skipped {*}$nested
  }
  note "eco: $clock $gate_cells cells put in below $gates_padded gates"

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

# Balance once on the extracted layout
# The balance stage times the leaves on its trial routes, and the routes that
# the global route stage makes after its repairs still differ from them. One
# round takes up that difference. A later round could take out the cells that
# this one puts in, but the flow runs one.
note "eco: balance round $balance_round"
global_route -start_incremental
set before [snapshot]
foreach clock {core_clk ahb_hclk} {
  if {$balance_round == 1} {
    upsize_leaves $clock
  }
  eco_balance $clock
}
legalize
check_placement -verbose

# Route again the nets that took over the loads of the cells taken out
# A load that was itself taken out has no net left.
set merged {}
foreach load $removed_loads {
  lassign $load inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
    dict set merged [[[$inst findITerm $pin_name] getNet] getName] 1
  }
}
reroute $before balance_$balance_round [dict keys $merged]
close $report
write_stage eco_balanced_$balance_round
