# Engine typical parasitics

source flow/common/spef.tcl
set build $::env(ENGINE_BUILD)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set calibre_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Load the final layout at the typical corner alone
define_corners typical
read_liberty -corner typical $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_db $build/6_final.odb

# Extract with the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $calibre_rules.nom.calibre
write_build_spef $build/6_final.typical.spef.part
file rename -force $build/6_final.typical.spef.part $build/6_final.typical.spef
puts "Extracted the typical corner with the nom rules into $build/6_final.typical.spef"
