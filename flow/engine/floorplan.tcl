# Engine floorplan

source flow/engine/load.tcl

# Read the netlist
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_verilog $::env(ENGINE_NETLIST)
link_design engine
read_timing

# Size the core from the synthesized cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization 0.50
set aspect 1.0
set core_width_um [expr {sqrt($cell_area / $utilization / $aspect)}]
set core_height_um [expr {$aspect * $core_width_um}]

# Snap to the track pitch and the row height
# The width is a whole number of met4 pitches (0.92 um), so that the copy
# mirrored about the y axis keeps every pin and strap on the top's tracks.
set margin_x 5.52
set margin_y 5.44
set die_width [expr {ceil($core_width_um / 0.92) * 0.92 + 2 * $margin_x}]
set die_height [expr {ceil($core_height_um / 2.72) * 2.72 + 2 * $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/make_tracks.tcl
puts [format "Cell area %.0f um2, die %.2f x %.2f um, utilization %.3f" $cell_area $die_width $die_height \
  [expr {$cell_area / (($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y))}]]

# Spread a list of pins evenly along part of one edge, on the pin layer's tracks
proc place_pin_row {pins side from to} {
  global die_width die_height
  if {$side in {bottom top}} {
    set layer met2
    set pitch 0.46
    set offset 0.23
    set length $die_width
    set size {0.28 1.0}
  } else {
    set layer met3
    set pitch 0.68
    set offset 0.34
    set length $die_height
    set size {1.0 0.30}
  }
  set count [llength $pins]
  set start [expr {$from * $length}]
  set step [expr {($to - $from) * $length / max(1, $count - 1)}]
  set index 0
  foreach pin $pins {
    set along [expr {$offset + round(($start + $index * $step - $offset) / $pitch) * $pitch}]
    switch $side {
      bottom { set location [list $along 0.5] }
      top { set location [list $along [expr {$die_height - 0.5}]] }
      left { set location [list 0.5 $along] }
      right { set location [list [expr {$die_width - 0.5}] $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
  puts "Placed $count pins on the $side edge"
}

# List the ports of each pattern in bus order
proc port_names {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Place the pins
# Pins on the north and south edges keep their side in the mirrored copy, and
# the east edge faces the crossbar in both copies, which lies between them.
place_pin_row [port_names rep_valid rep_addr* rep_data*] right 0.2 0.8
place_pin_row [port_names out_valid out_last out_ready out_data*] top 0.2 0.8
place_pin_row [port_names scan_in* scan_out* scan_en test_mode job_start job_busy job_freq_a* job_freq_b* \
  cfg_pass_limit* cfg_kp_shift* cfg_ki_shift* cfg_timing_threshold* rst_n] bottom 0.05 0.85
place_pin_row [port_names core_clk] bottom 0.92 0.92

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# Add well taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

write_stage floorplan
