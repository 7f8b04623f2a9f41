# Separator clock balance and repair

source flow/separator/load.tcl
read_stage tree
set ::clock_tree_built 1
read_timing
set_separator_rc
set block [ord::get_db_block]
set report_path $build/reports/balance.txt
file mkdir [file dirname $report_path]
set report [open $report_path w]
set inserted 0

# Pad at placement
# Each round is legalized before the leaves are timed again, because moving
# the delay cells off the drivers' sites made some leaves later by up to 0.6 ns.
proc estimate_clock {} {
  estimate_parasitics -placement
}
proc begin_round {} {}
proc end_round {} {
  legalize
  estimate_parasitics -placement
}
source flow/separator/clock_balance.tcl

# Offset each sink by its route
# Clock nets beside the engines and in the centre channel routed up to 1.2 ns
# slower than their placement estimate, and short leaves on met1 and met2 up
# to 0.5 ns faster. A trial global route with the global route stage's
# settings times every sink on routed parasitics, and the balance adds the
# difference from its placement estimate to the sink's arrival.
proc sink_arrivals {} {
  set arrivals {}
  foreach clock {core_clk ahb_hclk} {
    dict for {net iterms} [sink_leaves $clock] {
      foreach iterm $iterms {
        dict set arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [sink_arrival $iterm]
      }
    }
  }
  return $arrivals
}
set_global_routing
pin_access
global_route
estimate_parasitics -global_routing
set routed [sink_arrivals]
estimate_parasitics -placement
set placed [sink_arrivals]
set route_offsets {}
dict for {name arrival} $routed {
  dict set route_offsets $name [expr {$arrival - [dict get $placed $name]}]
}
set offsets [lsort -real [dict values $route_offsets]]
note [format "balance: route offsets of %d sinks from %.3f to %.3f ns" [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]

# Pad each clock
foreach clock {core_clk ahb_hclk} {
  pad_clock $clock
}
note "balance: $inserted delay cells in all"
close $report
report_clock_arrivals balanced
report_back_end balanced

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
