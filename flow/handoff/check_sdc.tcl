# Hand-off SDC check

set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_OUT)
set name [file tail $sdc]
set corner_lib [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
set limit 0.001
set failures 0
puts "Checking $name at $corner_lib"

# Refuse the sign-off tool's words
set stream [open $sdc]
set text [read $stream]
close $stream
foreach word {source at_mean_arrival reference_pin /opt/} {
  if {[string first $word $text] >= 0} {
    puts "$name: FAIL, contains '$word'"
    incr failures
  }
}

# Refuse anything but SDC commands
# A word that starts with $ or {*} is Tcl, whereas names in braces may hold a $.
regsub -all {\\\n\s*} $text { } joined
foreach line [split $joined \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(current_design|create_clock|create_generated_clock|set_[a-z_]+) } $line]
      || [regexp {(^|\s)(\$|\{\*\})} $line]} {
    puts "$name: FAIL, not plain SDC: $line"
    incr failures
  }
}

# Load one corner only
define_corners $corner
read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_lib.lib
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DB)
read_spef -corner $corner $::env(HANDOFF_SPEF)
read_sdc $sdc

# Read the record of the working SDC
set stream [open $::env(HANDOFF_RECORD)]
set working {}
set working_constraints {}
foreach line [split [string trim [read $stream]] \n] {
  if {[regexp {^constraint (.*)$} $line -> constraint]} {
    lappend working_constraints $constraint
  } else {
    lassign $line kind figure_name setup hold
    dict set working $figure_name [list $setup $hold]
  }
}
close $stream

# Compare the other constraints as OpenSTA holds them
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_RECORD).sdc
set stream [open $::env(HANDOFF_RECORD).sdc]
set text [read $stream]
close $stream
file delete $::env(HANDOFF_RECORD).sdc
regsub -all {\\\n\s*} $text { } text
set constraints [lsort -unique [lsearch -all -inline -not -regexp [split $text \n] {^(#|$|set_input_delay |set_output_delay )}]]
foreach constraint $working_constraints {
  if {$constraint ni $constraints} {
    puts "$name: FAIL, lacks $constraint"
    incr failures
  }
}
foreach constraint $constraints {
  if {$constraint ni $working_constraints} {
    puts "$name: FAIL, adds $constraint"
    incr failures
  }
}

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

# Gather the hand-off SDC's figures
# The block's worst slacks stand for the constraints inside it, which no port
# path sees.
set ports [concat [all_inputs -no_clocks] [all_outputs]]
set constant 0
set figures {}
foreach port $ports {
  set port_figures [port_slacks $port]
  if {[lindex $port_figures 0] eq "constant"} {
    incr constant
  }
  dict set figures [get_full_name $port] $port_figures
}
dict set figures (block) [list [format %.4f [worst_slack -max]] [format %.4f [worst_slack -min]]]

set worst 0.0
dict for {figure_name hand_off} $figures {
  if {![dict exists $working $figure_name]} {
    puts "$figure_name: FAIL, not in the working SDC's figures"
    incr failures
    continue
  }
  foreach check {setup hold} expected [dict get $working $figure_name] found $hand_off {
    if {![string is double -strict $expected] || ![string is double -strict $found]} {
      if {$expected ne $found} {
        puts "$figure_name $check: FAIL, working $expected, hand-off $found"
        incr failures
      }
      continue
    }
    set difference [expr {abs($found - $expected)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > $limit} {
      puts [format "%s %s: FAIL, working %s ns, hand-off %s ns, off by %.4f ns" $figure_name $check $expected $found $difference]
      incr failures
    }
  }
  dict unset working $figure_name
}
foreach figure_name [dict keys $working] {
  puts "$figure_name: FAIL, missing from the hand-off SDC's figures"
  incr failures
}

set summary [format "%d ports and the block, %d ports held by case analysis, largest slack difference %.4f ns, %d other constraints" \
  [llength $ports] $constant $worst [llength $constraints]]
if {$failures} {
  puts "HANDOFF SDC FAIL $name ($failures failed): $summary"
  exit 1
}
puts "HANDOFF SDC PASS $name: $summary"
