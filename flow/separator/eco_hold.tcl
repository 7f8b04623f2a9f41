# Separator routed hold repair

source flow/separator/eco_common.tcl
read_repair_stage eco_balanced_1 1
set block [ord::get_db_block]
report_clock_arrivals eco_balanced_1

# Report the balanced leaves
set report [open $build/reports/eco_balanced.txt w]
proc estimate_clock {} {}
proc begin_round {} {}
proc end_round {} {}
source flow/separator/clock_balance.tcl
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
# The margin covers what the last split and the antenna stage change: at 0.05 ns, two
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

write_stage eco_hold
