# Engine back-end procedures

source flow/common/spef.tcl
set calibre_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set platform_rules $::platform/rcx_patterns.rules

# Read the tables of an OpenRCX rules file, keyed by layer number and pattern
proc rc_tables {path} {
  set tables {}
  set key ""
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "Metal" && [llength $words] >= 4} {
      set key [list [lindex $words 1] [lrange $words 2 end]]
    } elseif {[lindex $words 0] eq "END"} {
      set key ""
    } elseif {$key ne "" && [llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
      dict lappend tables $key $words
    }
  }
  close $stream
  if {![dict size $tables]} {
    error "rc: no tables in $path"
  }
  return $tables
}

# Ratios of resistance and of total capacitance between two rule sets for one
# layer. The capacitance ratio is the mean over every table row that both
# sets share, for a wire with a neighbour on each side.
proc rc_ratios {tables reference number} {
  set resistance [expr {[lindex [dict get $tables [list $number {RESOVER 0}]] 0 3] / \
    [lindex [dict get $reference [list $number {RESOVER 0}]] 0 3]}]
  set sum 0.0
  set count 0
  dict for {key rows} $tables {
    if {[lindex $key 0] != $number || [lindex $key 1 0] ne "OVER" || ![dict exists $reference $key]} {
      continue
    }
    foreach row $rows other [dict get $reference $key] {
      lassign $row distance coupling fringe
      lassign $other other_distance other_coupling other_fringe
      if {$distance eq "" || $other_distance eq "" || $distance != $other_distance || $coupling <= 0} {
        continue
      }
      set sum [expr {$sum + (2 * $coupling + $fringe) / (2 * $other_coupling + $other_fringe)}]
      incr count
    }
  }
  if {!$count} {
    error "rc: no shared capacitance tables for layer $number"
  }
  return [list $resistance [expr {$sum / $count}]]
}

# Scale the platform's layer values to the kit's max and min rules
# The platform's figures were correlated against its own rules file, so each
# layer keeps that correlation and takes the ratio between the two rule sets.
# The slow corner gets the max rules and the fast corner the min rules, as
# in sign-off's extraction.
proc set_calibre_rc {} {
  set stream [open $::platform/setRC.tcl]
  set text [read $stream]
  close $stream
  set base {}
  foreach {match layer capacitance resistance} [regexp -all -inline \
    {set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $text] {
    dict set base $layer [list $resistance $capacitance]
  }
  set reference [rc_tables $::platform_rules]
  foreach corner {slow fast} rules {max min} {
    set tables [rc_tables $::calibre_rules.$rules.calibre]
    set number 1
    foreach layer {li1 met1 met2 met3 met4 met5} {
      lassign [dict get $base $layer] resistance capacitance
      lassign [rc_ratios $tables $reference $number] resistance_ratio capacitance_ratio
      set_layer_rc -corner $corner -layer $layer \
        -resistance [expr {$resistance * $resistance_ratio}] -capacitance [expr {$capacitance * $capacitance_ratio}]
      puts [format "RC %s %s: resistance x%.3f, capacitance x%.3f" $corner $layer $resistance_ratio $capacitance_ratio]
      incr number
    }
    set_wire_rc -corner $corner -signal -layer met1
    set_wire_rc -corner $corner -clock -layer met3
  }
}

# Extract the routed layout with the kit's rules, one corner at a time
proc extract_calibre {spef_prefix} {
  define_process_corner -ext_model_index 0 X
  foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $::calibre_rules.$rules.calibre
    write_build_spef $spef_prefix.$corner.spef
    read_spef -corner $corner $spef_prefix.$corner.spef
    puts "Extracted the $corner corner with the $rules rules into $spef_prefix.$corner.spef"
  }
}

# Read the SDC again for one mode
proc use_mode {mode} {
  set ::SIGNOFF_MODE $mode
  set sdc flow/engine/engine.sdc
  if {[info exists ::env(ENGINE_SDC)]} {
    set sdc $::env(ENGINE_SDC)
  }
  read_sdc $sdc
}

# Report slack at both corners in both modes, skew and area
# Setup is judged at the slow corner and hold at the fast one. The session is
# left in the func mode.
proc report_back_end {stage} {
  set report $::build/reports/${stage}.txt
  file mkdir [file dirname $report]
  set stream [open $report w]
  foreach mode {shift func} {
    use_mode $mode
    set line [format "%s %-5s setup WNS %7.3f ns TNS %9.3f ns (slow), hold WNS %7.3f ns TNS %8.3f ns (fast)" $stage $mode \
      [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}] \
      [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]]
    puts $line
    puts $stream $line
    foreach scene {slow fast} {
      set line [format "%s %-5s %s setup %7.3f ns, hold %7.3f ns" $stage $mode $scene \
        [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}] \
        [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]]
      puts $line
      puts $stream $line
    }
  }
  close $stream
  report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $report
  report_checks -scenes fast -path_delay min -group_path_count 20 -format end >> $report
  report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
  report_checks -scenes fast -path_delay min -group_path_count 3 -fields {fanout capacitance slew} >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew -setup -scenes slow >> $report
  report_clock_skew -hold -scenes fast >> $report
  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  # Count cell area and utilization without fill
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set taps 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isFiller]} {
      continue
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $size}]
    } else {
      set area [expr {$area + $size}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set line [format "%s cells %d, cell area %.0f um2, utilization %.1f%% with taps" $stage $cells $area \
    [expr {100 * ($area + $taps) / $core_area}]]
  puts $line
  set stream [open $report a]
  puts $stream $line
  close $stream
  puts "Timing report in $report"
}
