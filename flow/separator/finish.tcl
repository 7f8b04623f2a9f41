# Separator finish

source flow/separator/load.tcl
set ::clock_tree_built 1
read_stage eco

# Remove the cells that the repair stage took out
# It leaves the clock delay cells, hold buffers, long-wire repeaters and
# antenna diodes that it takes out unconnected, because the router crashed on
# a cell destroyed in its session. Their output nets have no pins left. Any
# other cell with signal pins and none of them connected stops the stage.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set signal 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      incr signal
      incr connected [expr {[$iterm getNet] ne "NULL"}]
    }
  }
  if {$signal == 0 || $connected > 0} continue
  if {![regexp {clock_.*balance_|^hold\d+$|^wire\d+$} [$inst getName]] && ![string match *__diode_* [[$inst getMaster] getName]]} {
    error "finish: [$inst getName] has no signal pin connected"
  }
  odb::dbInst_destroy $inst
  incr removed
}
set empty 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] in {SIGNAL CLOCK}} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "finish: removed $removed unconnected cells and $empty empty nets"

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# Write the final views
# The database and the DEF are written ahead of extraction, which drops the
# router's patches from the block.
write_stage 6_final
write_def $build/6_final.def.part
file rename -force $build/6_final.def.part $build/6_final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $build/6_final.v

# Time the extracted layout
extract_calibre $build/6_final
report_clock_arrivals final
report_back_end final

# Extract the typical corner for the power figures
extract_parasitics -ext_model_file $::calibre_rules.nom.calibre
write_build_spef $build/6_final.typical.spef
puts "Extracted the typical corner with the nom rules into $build/6_final.typical.spef"
