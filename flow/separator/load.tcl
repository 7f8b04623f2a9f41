# Separator session setup

set build $::env(SEPARATOR_BUILD)
set platform $::env(PLATFORM_DIR)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Read the slow and fast corners
# The SRAM has a typical view only, which serves both corners under the SDC's
# derate on its cells.
define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow $::env(ENGINE_LIB)
read_liberty -corner fast $::env(ENGINE_FAST_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

# Take the RC, mode and report procedures from the engine's back end
# Its mode switch reads the SDC named in ENGINE_SDC.
set ::env(ENGINE_SDC) $::env(SDC)
source flow/engine/back_end.tcl

# Estimate clock wires as they are routed
# Clock nets run horizontally on met3 and vertically on met4, so their
# placement estimates take those layers' resistance at each corner. Their
# capacitance is what extraction gave the tree's own wires, 25.3 mm of them in
# the first build of this tree: 0.176 fF/um with the max rules and 0.151 fF/um
# with the min rules. The layers' own figures, 0.235 fF/um on met3, made every
# long branch 10 to 28% slower than extracted, because the wide rule's spacing
# and the channels leave these wires fewer neighbours.
proc set_separator_rc {} {
  set_calibre_rc
  set stream [open $::platform/setRC.tcl]
  set text [read $stream]
  close $stream
  foreach layer {met3 met4} {
    if {![regexp "set_layer_rc -layer $layer -capacitance \\S+ -resistance (\\S+)" $text -> base($layer)]} {
      error "rc: no resistance for $layer in $::platform/setRC.tcl"
    }
  }
  # Layer numbers in the rules files count from li1
  set reference [rc_tables $::platform_rules]
  foreach corner {slow fast} rules {max min} capacitance {1.76e-4 1.51e-4} {
    set tables [rc_tables $::calibre_rules.$rules.calibre]
    set horizontal [expr {$base(met3) * [lindex [rc_ratios $tables $reference 4] 0]}]
    set vertical [expr {$base(met4) * [lindex [rc_ratios $tables $reference 5] 0]}]
    set_wire_rc -corner $corner -clock -h_resistance $horizontal -v_resistance $vertical \
      -h_capacitance $capacitance -v_capacitance $capacitance
  }
}

# Set up the global router
# Signals route on met1 to met4 and clocks on met3 and met4. The adjustments
# keep more of met1 and met2 free for pin access than the platform's flat 0.2.
# The tree builder's non-default rules come off its nets: where the router meets
# congestion it drops the rules one net at a time, with a full round of
# congestion iterations after each, which took over an hour before the rows at
# the SRAM edges were cut. Only the core clock's upper levels keep their rule.
proc set_global_routing {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.6
  set_global_routing_layer_adjustment met2 0.45
  set_global_routing_layer_adjustment met3 0.2
  set_global_routing_layer_adjustment met4 0.15
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
      $net setNonDefaultRule NULL
    }
  }
}

proc read_stage {stage} {
  puts "Reading $::build/$stage.odb"
  read_db $::build/$stage.odb
  read_timing
}

proc read_timing {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
}

proc write_stage {stage} {
  puts "Writing $::build/$stage.odb"
  write_db $::build/$stage.odb.part
  file rename -force $::build/$stage.odb.part $::build/$stage.odb
}

# Cells that abut an engine's side, as two lists, east and west
# The engine's abstract obstructs met1 right up to its edge, so a cell that
# abuts it has met1 pins within the 0.14 um spacing of the obstruction, which
# the router cannot clear.
proc engine_neighbours {} {
  set block [ord::get_db_block]
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "engine"} {
      lappend engines [$inst getBBox]
    }
  }
  set east {}
  set west {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
    set box [$inst getBBox]
    foreach engine $engines {
      if {[$box yMax] <= [$engine yMin] || [$box yMin] >= [$engine yMax]} continue
      if {[$box xMin] == [$engine xMax]} {
        lappend east $inst
      } elseif {[$box xMax] == [$engine xMin]} {
        lappend west $inst
      }
    }
  }
  return [list $east $west]
}

# Legalize in two passes
# The first pass keeps the register regions, so that resized members move
# inside them. Padding crashes the legalizer where regions exist, so the second
# pass sets the regions aside, with their members held. It gives conb_1 a free
# site on each side, because beside some cells it breaks the kit's npc.2 rule,
# and moves every cell that abuts an engine two sites off it.
source flow/separator/regions.tcl
proc legalize {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  detailed_placement
  set regions [set_regions_aside]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  lassign [engine_neighbours] east west
  if {[llength $east]} {
    set_placement_padding -instances [lmap inst $east {get_cells [$inst getName]}] -left 2
  }
  if {[llength $west]} {
    set_placement_padding -instances [lmap inst $west {get_cells [$inst getName]}] -right 2
  }
  puts "legalize: [llength $east] cells moved off an engine's east side and [llength $west] off its west side"
  detailed_placement
  restore_regions $regions PLACED
}

# Report clock latency at both corners, with the engines' internal insertion
proc report_clock_arrivals {stage} {
  set report $::build/reports/${stage}_latency.txt
  file mkdir [file dirname $report]
  close [open $report w]
  foreach scene {slow fast} {
    puts "Clock latency at the $scene corner"
    report_clock_latency -scenes $scene -include_internal_latency
    report_clock_latency -scenes $scene -include_internal_latency >> $report
  }
}
