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

# Keep the core's met4 straps off the macro pins
# A core met4 strap in the column of an SRAM pin on the macro's top or bottom
# edge starts a few um beyond the pin and narrows the pin's way out on met4.
# Each such pin gets a met4 obstruction 2 um wider than the pin and 20 um
# deep beyond the macro's edge, about three gcells, while the grid is built,
# so that every strap in a pin's column ends beyond it. The obstructions are
# removed once the grid stands. This was made for two read pins of one macro
# that the global router left by detours; one of them still detours, for the
# gcells that the macro's edge cuts (the floorplan document, power grid).
set met4 [[ord::get_db_tech] findLayer met4]
set dbu [$block getDbUnitsPerMicron]
set side [expr {1 * $dbu}]
set depth [expr {20 * $dbu}]
set obstructions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set x1 [expr {[$pin xMin] - $side}]
        set x2 [expr {[$pin xMax] + $side}]
        if {[$pin yMax] == [$outline yMax]} {
            lappend obstructions [odb::dbObstruction_create $block $met4 $x1 [$outline yMax] $x2 [expr {[$outline yMax] + $depth}]]
        } elseif {[$pin yMin] == [$outline yMin]} {
            lappend obstructions [odb::dbObstruction_create $block $met4 $x1 [expr {[$outline yMin] - $depth}] $x2 [$outline yMin]]
        }
    }
}
# The side pins are on met3 and leave sideways, across the straps.
if {[llength $obstructions] == 0} {
    error "power: no SRAM pins on the macros' top and bottom edges"
}
puts "power: [llength $obstructions] SRAM pins on the top and bottom edges kept clear of core straps"

pdngen
set clear {}
foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    lappend clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}

# Check that no met4 strap enters a pin's clearance
set entered 0
foreach name {vccd1 vssd1} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
            foreach area $clear {
                lassign $area x1 y1 x2 y2
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    incr entered
                }
            }
        }
    }
}
if {$entered} {
    error "power: $entered met4 strap shapes enter an SRAM pin's clearance"
}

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
