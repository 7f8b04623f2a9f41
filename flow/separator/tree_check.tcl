# Core clock branches, estimate against extraction

source flow/separator/load.tcl
set check_mode $::env(TREE_CHECK_MODE)
set table $::env(TREE_CHECK_TABLE)
set ::clock_tree_built 1

# Load the balanced tree or the routed block
if {$check_mode eq "estimate"} {
  read_stage cts
  set_separator_rc
  estimate_parasitics -placement
} elseif {$check_mode eq "extracted"} {
  read_stage 6_final
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.$corner.spef
  }
} else {
  error "tree_check: unknown mode $check_mode"
}

# Time each branch at the slow corner
# A branch runs from the input of one buffer above the gates to the latest
# input that its net drives, antenna diodes aside.
proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "tree_check: no arrival at $pin"
  }
  return $value
}
set branches {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match clock_tree_* $name] || [string match clock_tree_leaf_* $name]} continue
  set start [arrival $name/A]
  set latest ""
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal] || [string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
    set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set value [arrival $load]
    if {$latest eq "" || $value > [lindex $latest 0]} {
      set latest [list $value $load]
    }
  }
  if {$latest eq ""} {
    error "tree_check: $name drives no load"
  }
  lappend branches [list $name [expr {[lindex $latest 0] - $start}] [lindex $latest 1]]
}
if {[llength $branches] < 20} {
  error "tree_check: only [llength $branches] branches found"
}
puts "tree_check: [llength $branches] branches timed ($check_mode)"

# Write the estimate, or compare the extraction with it
if {$check_mode eq "estimate"} {
  set stream [open $table w]
  foreach branch [lsort -index 0 $branches] {
    puts $stream [format "%s %.4f %s" {*}$branch]
  }
  close $stream
  exit
}
set limit $::env(TREE_CHECK_LIMIT)
set estimates {}
set stream [open $table]
while {[gets $stream line] >= 0} {
  if {[scan $line "%s %f %s" name delay load] != 3} {
    error "tree_check: cannot read '$line' in $table"
  }
  dict set estimates $name $delay
}
close $stream
set report [open $::env(TREE_CHECK_REPORT) w]
set failures 0
set line [format "%-36s %10s %10s %8s  %s" branch estimate extracted error "latest load"]
puts $line
puts $report $line
foreach branch [lsort -index 0 $branches] {
  lassign $branch name delay load
  if {![dict exists $estimates $name]} {
    set line "$name: no estimate"
    incr failures
  } else {
    set estimate [dict get $estimates $name]
    set error [expr {($estimate - $delay) / $delay}]
    set line [format "%-36s %7.3f ns %7.3f ns %+7.1f%%  %s" $name $estimate $delay [expr {100 * $error}] $load]
    if {abs($error) > $limit} {
      append line "  (over [expr {100 * $limit}]%)"
      incr failures
    }
    dict unset estimates $name
  }
  puts $line
  puts $report $line
}
foreach name [dict keys $estimates] {
  set line "$name: in the estimate, not in the routed block"
  puts $line
  puts $report $line
  incr failures
}
if {$failures} {
  set line "TREE CHECK FAIL: $failures of [llength $branches] branches off their estimate by more than [expr {100 * $limit}]% at ss_100C_1v60"
} else {
  set line "TREE CHECK PASS: [llength $branches] branches within [expr {100 * $limit}]% of their estimate at ss_100C_1v60"
}
puts $line
puts $report $line
close $report
exit [expr {$failures > 0}]
