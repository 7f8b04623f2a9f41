# Engine detailed placement

source flow/engine/load.tcl
read_stage global_place

# Legalize
# Tie cells get a site of space on each side, because conb_1 beside some
# cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing detail_place
write_stage placed
