# Flat clock skew

source [file join [file dirname [info script]] load.tcl]

# Find the sinks
# The SRAM clock pins are added by name, whether or not OpenSTA counts the
# macro as a register.
set candidates [sta::all_registers -clock_pins]
if {$level eq "separator"} {
  set srams [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
  lappend candidates {*}[get_pins -of_objects $srams -filter "lib_pin_name =~ clk*"]
}
set sinks {}
set names {}
foreach pin $candidates {
  if {![dict exists $names [get_full_name $pin]]} {
    dict set names [get_full_name $pin] 1
    lappend sinks $pin
  }
}
fact sinks [llength $sinks]

# Record the arrivals with the SDC's derates
sta::worst_slack_cmd max
set derated {}
foreach pin $sinks {
  foreach clock [all_clocks] {
    set clock [get_name $clock]
    lassign [clock_arrival $pin $clock] early late
    if {$late ne ""} {
      dict set derated [get_full_name $pin] $clock [list $early $late]
    }
  }
}

# Record the nominal arrivals
# The derates are lifted, so that every sink is read at the same delay
# scale and the spread is the tree's own.
unset_timing_derate
sta::worst_slack_cmd max
foreach pin $sinks {
  set name [get_full_name $pin]
  if {![dict exists $derated $name]} {
    fact unclocked [region $pin] $name
    continue
  }
  dict for {clock times} [dict get $derated $name] {
    lassign $times early late
    lassign [clock_arrival $pin $clock] nominal_early nominal_late
    fact sink $clock [region $pin] $name [ns $nominal_late] [ns $nominal_early] [ns $early] [ns $late]
  }
}

fact done skew
puts "Flat skew session done"
