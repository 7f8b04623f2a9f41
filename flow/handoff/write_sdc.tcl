# Hand-off SDC

# Load one corner only
set corner $::env(HANDOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(HANDOFF_OUT)
set corner_lib [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
define_corners $corner
read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_lib.lib
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DB)
read_spef -corner $corner $::env(HANDOFF_SPEF)

# Read the working SDC
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(HANDOFF_SDC)
puts "Read $::env(HANDOFF_SDC) in $mode mode at $corner_lib"

# Slacks at a port
# A port held by case analysis has no paths, but OpenSTA can leave a slack on
# it from before the constants were known, so it is taken as constant.
proc port_slacks {port} {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X"} {
    return {constant constant}
  }
  set figures {}
  foreach side {slack_max slack_min} {
    set value [get_property $port $side]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      lappend figures none
    } else {
      lappend figures [format %.4f $value]
    }
  }
  return $figures
}

# Record the working SDC for the check
# The record holds the slacks at every port and the block's worst ones, and
# every constraint but the port delays as OpenSTA writes it.
set record [open $::env(HANDOFF_RECORD).part w]
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
  puts $record "slack [get_full_name $port] [port_slacks $port]"
}
puts $record "slack (block) [format %.4f [worst_slack -max]] [format %.4f [worst_slack -min]]"

# Write the constraints as OpenSTA holds them
write_sdc -no_timestamp -digits 4 $out.raw
set stream [open $out.raw]
set text [read $stream]
close $stream
file delete $out.raw
regsub -all {\\\n\s*} $text { } text

# Record the constraints other than port delays
set constraints [lsearch -all -inline -not -regexp [split $text \n] {^(#|$|set_input_delay |set_output_delay )}]
foreach line [lsort -unique $constraints] {
  puts $record "constraint $line"
}
close $record
file rename -force $::env(HANDOFF_RECORD).part $::env(HANDOFF_RECORD)
puts "Recorded [llength $ports] ports, the block and [llength $constraints] constraints in $::env(HANDOFF_RECORD)"

# Clock arrival at a reference pin
# OpenSTA starts a port delay with a reference pin from the clock's arrival at
# that pin, the late one for -max and the early one for -min, so the same
# arrival is folded into the number. It takes whichever path it meets last
# when the pin has several, so such a pin is refused.
proc reference_arrival {pin_name clock side} {
  set key $pin_name,$clock,$side
  if {[info exists ::arrivals($key)]} {
    return $::arrivals($key)
  }
  set pin [lindex [get_pins $pin_name] 0]
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> path_clock mark]} continue
    if {$path_clock ne $clock} continue
    if {$mark ne "^"} {
      error "$pin_name sees $clock inverted"
    }
    lappend found [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
  }
  $paths finish
  if {[llength [lsort -unique [lmap time $found {format %.4f $time}]]] != 1} {
    error "$pin_name has [llength $found] $side arrivals of $clock"
  }
  set ::arrivals($key) [lindex $found 0]
  puts [format "%s %s arrival at %s: %.4f ns" $clock [dict get {max late min early} $side] $pin_name $::arrivals($key)]
  return $::arrivals($key)
}

# Fold the reference pins into the delays
# An input's data starts that much later. An output's capture clock arrives
# that much later, so its delay is that much smaller. The library of a derated
# cell is left open, and a derate that OpenSTA writes once for cells and nets
# is written for each, as other timers read a bare derate differently.
set lines {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} \
          $line -> command delay options pin_name rest]} {
    regsub {\[get_lib_cells \{[^/\}]+/} $line "\[get_lib_cells \{*/" line
    if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> early_late derate]} {
      lappend lines "set_timing_derate $early_late -cell_delay $derate" "set_timing_derate $early_late -net_delay $derate"
    } else {
      lappend lines $line
    }
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock] || [string match *-clock_fall* $options]} {
    error "cannot fold the reference pin of: $line"
  }
  set sides {}
  foreach side {max min} {
    if {[regexp "(^|\\s)-${side}(\\s|\$)" "$options $rest"]} {
      lappend sides $side
    }
  }
  set flag_sides [expr {$sides eq ""}]
  if {$flag_sides} {
    set sides {max min}
  }
  foreach side $sides {
    set arrival [reference_arrival $pin_name $clock $side]
    set folded [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set flag [expr {$flag_sides ? " -$side" : ""}]
    lappend lines "$command [format %.4f $folded] $options$flag$rest"
  }
}

# Sections of the file, with the reasons of the working SDC
set budget_note [join [list \
  "Each delay is the specification's budget moved by the clock's arrival at the register nearest" \
  "the mean of the block's registers, measured on the routed block at $corner_lib with the derates" \
  "above. The late arrival is added to every -max input delay and the early one to every -min input" \
  "delay, and output delays are reduced by the same arrivals. Clocks are propagated, so the delays" \
  "count from the clock edge at the block's clock ports."] "\n"]
set sections [list \
  {^current_design} "" \
  {^(create_clock|create_generated_clock|set_propagated_clock)|^set_clock_uncertainty [^\[]*$} "Clocks" \
  {^set_clock_uncertainty .*\[get_pins} [join {
    "SRAM hold margin"
    "The SRAM has a typical view only. Its setup-hold window of 0.047 ns grows to about 0.092 ns"
    "at ss_100C_1v60, so that width is added to the hold uncertainty of both SRAM clock pins. A pin's"
    "uncertainty replaces its clock's for setup too, so setup there takes the AHB clock's 0.8 ns."} "\n"] \
  {^set_case_analysis} [join {
    "Modes"
    "Hold scan_en and test_mode at their mode's values, so that functional paths are timed without"
    "the scan multiplexers and shift paths without the functional logic."} "\n"] \
  {^(set_driving_cell|set_load)} "Drivers and loads" \
  {^set_max_transition} [join {
    "Slew limit"
    "The SRAM view limits its address and mask pins to 0.04 ns, which no driver meets, so every pin"
    "is held to 0.75 ns instead, the SRAM inputs among them."} "\n"] \
  {^set_timing_derate [^\[]*$} "Derates" \
  {^set_timing_derate .*get_lib_cells} "Derate the SRAM by 10% because its only view is the typical one." \
  {^set_(input|output)_delay} "Port budgets\n$budget_note" \
  {^set_(max_delay|min_delay|false_path) .*-from \[get_clocks} [join {
    "Register crossing"
    "The four-phase handshake and the core reset flag are the only paths between the two clocks."
    "Each is synchronized or held stable under the handshake, so it is bounded by one core period"
    "from launch to capture, and its hold check is cut."} "\n"] \
  {^set_(max_delay|false_path) .*core_rst_n} [join {
    "Core reset"
    "core_rst_n is asserted asynchronously and released through the reset synchronizer, so it has"
    "no input delay. Its arrival at the synchronizer is bounded by one core period and its hold"
    "check is cut."} "\n"] \
  {.} "Further constraints"]

# Sort the lines into sections
# Every command sets its own objects, so only the clocks have to come first.
# Equal commands on ports or pins are merged into one list.
set merged {}
foreach line $lines {
  set section 0
  foreach {pattern note} $sections {
    if {[regexp $pattern $line]} break
    incr section
  }
  if {[regexp {^(set_\w+) (.*) \[(get_ports|get_pins) \{([^\}]*)\}\]$} $line -> command options kind names]
      && $command in {set_input_delay set_output_delay set_load set_driving_cell set_case_analysis set_clock_uncertainty}} {
    set line "$command $options \[$kind"
  } else {
    set names {}
  }
  set known [expr {[dict exists $merged $section $line] ? [dict get $merged $section $line] : {}}]
  dict set merged $section $line [concat $known $names]
}

# Break a long list of ports or pins over lines
proc object_command {command names} {
  set line "$command {$names}\]"
  if {[string length $line] <= 100} {
    return $line
  }
  set rows {}
  set row {}
  foreach name $names {
    if {$row ne "" && [string length "$row $name"] > 96} {
      lappend rows $row
      set row {}
    }
    set row [string trim "$row $name"]
  }
  lappend rows $row
  return "$command { \\\n    [join $rows " \\\n    "]}\]"
}

# Write the file
set stream [open $out.part w]
puts $stream "# Written by [info script] from $::env(HANDOFF_SDC), $mode mode, $corner_lib"
set index 0
foreach {pattern note} $sections {
  if {[dict exists $merged $index]} {
    puts $stream ""
    foreach row [split $note \n] {
      if {$row ne ""} {
        puts $stream "# $row"
      }
    }
    dict for {line names} [dict get $merged $index] {
      if {$names eq ""} {
        puts $stream $line
      } else {
        puts $stream [object_command $line $names]
      }
    }
  }
  incr index
}
close $stream
file rename -force $out.part $out
puts "Wrote $out"
