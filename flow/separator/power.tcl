# Separator power grid

read_db $::env(IN)
set block [ord::get_db_block]

# Supply nets
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# Core grid
# met1 rails follow the rows, met4 straps run north to south and met5 straps run
# east to west to the die edges, where the chip's rings feed them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grids
# The met5 straps cross each SRAM's met4 ring and each engine's met4 straps, and
# are joined to them where they cross.
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {5 5 5 5} -voltage_domains CORE
add_pdn_connect -grid sram -layers {met4 met5}
define_pdn_grid -name engine -macro -cells engine -halo {5 5 5 5} -voltage_domains CORE
add_pdn_connect -grid engine -layers {met4 met5}

pdngen

# Supply pins
# pdngen ends each met5 strap that reaches the die boundary in a pin. Make sure
# that every pin lies on the west or east edge.
set die [$block getDieArea]
foreach name {vccd1 vssd1} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "power: $name has no pins"
    }
    set count 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set west [expr {[$box xMin] == [$die xMin]}]
            set east [expr {[$box xMax] == [$die xMax]}]
            if {[[$box getTechLayer] getName] ne "met5" || !($west || $east)} {
                error "power: $name has a pin off the west and east edges"
            }
            incr count
        }
    }
    puts "power: $name has $count met5 pins on the west and east edges"
}

check_power_grid -net vccd1
check_power_grid -net vssd1

write_db $::env(OUT)
