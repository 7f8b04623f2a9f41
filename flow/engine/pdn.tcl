# Engine power grid

source flow/engine/load.tcl
read_stage floorplan

# Connect the cells to the supplies
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# Build met1 rails and met4 straps
# The straps are the block's supply pins, and the top joins them from met5.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 46.0 -offset 11.5 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
pdngen

write_stage pdn
