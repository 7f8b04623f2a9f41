# Flat timing

source [file join [file dirname [info script]] load.tcl]

# Check the constraints
check_setup -verbose > $out/check_setup.txt
fact check_setup [file size $out/check_setup.txt]

# Record worst slack and TNS
foreach side {max min} {
  fact slack $side [ns [sta::worst_slack_cmd $side]] [ns [sta::total_negative_slack_cmd $side]]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    fact worst $side [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]
  }
}

# Report the worst endpoints and paths
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $out/endpoints.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $out/endpoints.txt
report_checks -path_delay max -digits 3 -fields {capacitance slew fanout} > $out/worst.txt
report_checks -path_delay min -digits 3 -fields {capacitance slew fanout} >> $out/worst.txt

# Find the engine ports
# At the engine's own level its ports are the design's ports.
if {$level eq "separator"} {
  set boundaries {}
  foreach name $engines {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $name/*] {
      set port [$pin port_name]
      if {$port eq "core_clk"} {
        continue
      }
      switch [get_property $pin direction] {
        input { lappend inputs $pin }
        output { lappend outputs $pin }
      }
    }
    lappend boundaries $name in [list -through $inputs] $inputs
    lappend boundaries $name out [list -through $outputs] $outputs
  }
} else {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set boundaries [list engine in [list -from $inputs] $inputs engine out [list -to $outputs] $outputs]
}

# Report the worst paths across each boundary
foreach {name direction selection pins} $boundaries {
  foreach side {max min} {
    set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    foreach end [lrange $ends 0 4] {
      fact boundary $name $direction $side [incr rank] [get_property $end slack] \
        [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
    if {!$rank} {
      fact boundary $name $direction $side 0
    }
    report_checks {*}$selection -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
      -format json > $out/boundary_${name}_${direction}_${side}.json
    report_checks {*}$selection -path_delay $side -digits 3 >> $out/boundary.txt
  }
}

# Record the worst slack through each engine port
# A path through a port passes one of the leaf pins on its far side, so the
# worst slack among those pins is the port's.
proc worst_property {pins property} {
  set worst INF
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "INF" && ($worst eq "INF" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

foreach {name direction selection pins} $boundaries {
  foreach pin $pins {
    if {$level ne "separator" || $engine_view ne ""} {
      set far [list $pin]
    } else {
      lassign [leaf_pins_across $pin] inside outside
      set far [expr {$direction eq "in" ? $inside : $outside}]
    }
    fact port $name [get_full_name $pin] $direction [worst_property $far slack_max] [worst_property $far slack_min]
  }
}

# Record the mean clock arrival of each group of registers
# The engine's port budgets count from its own registers' mean, and the
# top's from the register that at_mean_arrival picks over all of them.
if {$engine_view eq ""} {
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set group [region $pin]
    foreach clock {core_clk ahb_hclk} {
      lassign [clock_arrival $pin $clock] early late
      if {$early ne "" && $late ne ""} {
        dict lappend sums [list $clock $group] [expr {($early + $late) / 2}]
        dict lappend sums [list $clock all] [expr {($early + $late) / 2}]
      }
    }
  }
  dict for {key times} $sums {
    fact clock_mean {*}$key [llength $times] [ns [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    lassign [clock_arrival $pin $clock] early late
    fact reference_arrival $clock $label [ns [expr {($early + $late) / 2}]]
  }
}

fact done timing
puts "Flat timing session done"
