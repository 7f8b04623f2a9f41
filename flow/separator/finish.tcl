# Separator finish

source flow/separator/load.tcl
set ::clock_tree_built 1
read_stage eco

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
write_spef $build/6_final.typical.spef
puts "Extracted the typical corner with the nom rules into $build/6_final.typical.spef"
