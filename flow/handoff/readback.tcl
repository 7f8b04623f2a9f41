# View read-back session

set side $::env(READBACK_SIDE)
set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set out $::env(READBACK_OUT)
set corner_lib [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
puts "Reading the $level $side at the $corner corner"

# Load one corner only
define_corners $corner
if {$side eq "view"} {
  read_lef $::env(READBACK_TECH_LEF)
  read_lef $::env(READBACK_LEF)
  read_liberty -corner $corner $::env(READBACK_VIEW)
  read_verilog $::env(READBACK_WRAPPER)
  link_design ${level}_readback
} else {
  read_liberty -corner $corner $::env(READBACK_KIT_LIB)/sky130_fd_sc_hd__$corner_lib.lib
  foreach lib $::env(READBACK_BLOCK_LIBS) {
    read_liberty -corner $corner $lib
  }
  read_db $::env(READBACK_DB)
  read_spef -corner $corner $::env(READBACK_SPEF)
}

# Read the SDC as the views were written
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(READBACK_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_clock_latency -source 0 [all_clocks]

# Lift the derates unless asked to keep them
# The views are written without derates. Kept on both sides, they scale each
# output arc of the view as they do the block's path, but they leave the view's
# setup and hold constraints as written, so every input differs by design.
if {!$::env(READBACK_DERATES)} {
  unset_timing_derate
}

# Record the port figures
# An input's figure is its required time, the port's arrival plus or minus the
# worst slack, so that it does not depend on the input delay's reference pin.
# An output's figure is the data arrival at the port. Every path end is read
# before the next search, which frees it and crashes a later get_property.
set figures [open $out.part w]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts $figures "ports [llength $inputs] [llength $outputs]"
foreach clock [all_clocks] {
  puts $figures "clock [get_name $clock] [get_property $clock period]"
}

# Unclocked paths, as from core_rst_n, have a NULL clock
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

foreach port $inputs {
  set name [get_full_name $port]
  set found 0
  foreach clock [all_clocks] {
    foreach {delay check} {max setup min hold} {
      set ends [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set worst ""
      foreach end $ends {
        set slack [get_property $end slack]
        set arrival [get_property [lindex [get_property $end points] 0] arrival]
        set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
        if {$worst eq "" || ($delay eq "max" ? $required < [lindex $worst 0] : $required > [lindex $worst 0])} {
          set worst [list $required [clock_name [get_property $end startpoint_clock]]]
        }
      }
      if {$worst ne ""} {
        puts $figures [format "input %s %s %s %s %.5f" $name [lindex $worst 1] [get_name $clock] $check [lindex $worst 0]]
        incr found
      }
    }
  }
  if {!$found} {
    puts $figures "input $name - - none 0"
  }
}
puts "Recorded [llength $inputs] inputs"

foreach port $outputs {
  set name [get_full_name $port]
  set found 0
  foreach clock [all_clocks] {
    foreach delay {max min} {
      set ends [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        puts $figures [format "output %s %s %s %s %.5f" $name [get_name $clock] \
          [clock_name [get_property $end endpoint_clock]] $delay $arrival]
        incr found
      }
    }
  }
  if {!$found} {
    puts $figures "output $name - - none 0"
  }
}
puts "Recorded [llength $outputs] outputs"

puts $figures "done"
close $figures
file rename -force $out.part $out
puts "Wrote $out"
