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
