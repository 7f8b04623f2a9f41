# Separator detailed placement

read_db $::env(IN)
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] regions.tcl]
set block [ord::get_db_block]

# Sort the cells
# Soft blockages admit buffers, inverters and tie cells only, but the legalizer
# ignores them. Logic is therefore legalized first against hard copies of the
# blockages, and the rest afterwards with the logic held.
set free_kinds {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf4s\d+|conb)_\d+$}
set logic {}
set free {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp $free_kinds [$master getName]]} {
        lappend free $inst
    } else {
        lappend logic $inst
    }
}
puts "detail_place: [llength $logic] logic cells, [llength $free] buffers, inverters and ties"

# Legalize the logic
# The registers held in their regions are released here and legalized inside them.
foreach inst $logic {
    $inst setPlacementStatus PLACED
}
foreach inst $free {
    $inst setPlacementStatus FIRM
}
set hard {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
detailed_placement -max_displacement {600 600}
foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
}

# Legalize buffers, inverters and ties
# conb_1 beside some cells breaks the kit's npc.2 rule, so tie cells get a site
# of space on each side. Padding crashes the legalizer where regions exist, so
# this pass runs with the regions set aside.
set regions [set_regions_aside]
foreach inst $logic {
    $inst setPlacementStatus FIRM
}
foreach inst $free {
    $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
restore_regions $regions PLACED
foreach inst $logic {
    $inst setPlacementStatus PLACED
}

optimize_mirroring
check_placement -verbose

write_db $::env(OUT)
