# Idle power by part of the clock tree

# The window's power is split by instance. The clock network of each clock is
# walked from its port through clock buffers, inverters, delay cells and clock
# gates, and every cell on it is put in one part by its position and its name:
# the trunk up to the root buffer, the tree from the root to the gates, the
# balance cells, the split and repair buffers, the gates, the leaf buffers that
# drive register clock pins, and the registers that no gate stops, by unit.
# Cells behind a closed gate, the data logic, the engines and the SRAMs make up
# the rest. OpenSTA books a net's switching power on its driver, so a part
# carries the wires and pin loads that it drives.

fconfigure stdout -buffering line
set report $::env(BREAKDOWN_REPORT)
set out [open $report w]
proc note {text} {
    global out
    puts $text
    puts $out $text
}
proc stop {text} {
    note "BREAKDOWN FAIL: $text"
    close $::out
    exit 1
}

# Read the design as the power step does
read_liberty $::env(POWER_CELL_LIB)
read_liberty $::env(POWER_SRAM_VIEW)
read_verilog $::env(POWER_ENGINE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design separator
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set sta_clock_through_tristate_enabled 0
read_spef -path u_engine0 $::env(POWER_ENGINE_SPEF)
read_spef -path u_engine1 $::env(POWER_ENGINE_SPEF)
read_spef $::env(POWER_TOP_SPEF)
set text [sta::redirect_string_begin; read_vcd -scope power_replay/dut $::env(BREAKDOWN_VCD); sta::redirect_string_end]
if {![regexp {Annotated (\d+) pin activities} $text -> annotated] || $annotated == 0} {
    stop "$::env(BREAKDOWN_VCD) annotates no pin"
}
note "Idle window power by part of the clock tree, tt_025C_1v80, typical parasitics"
note "top netlist  $::env(POWER_TOP_NETLIST)"
note "dump         $::env(BREAKDOWN_VCD), $annotated pins annotated"

# Walk one clock's network
# Each entry is the cell, whether a gate stands above it, and whether it is a
# node (drives more of the network) or a sink.
proc is_node {ref} {
    return [regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|sdlclkp|dlclkp|buf|inv|bufinv|dlygate4sd\d|dlymetal6s\dx?)_\d+$} $ref]
}
proc walk {port} {
    set cells [dict create]
    set queue [list [list [get_nets $port] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gated
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $cells $name]} continue
            set ref [get_property $cell ref_name]
            # Only the clock input of a gate or a register carries the clock
            set lib_pin [get_property $pin lib_pin_name]
            set node [expr {[is_node $ref] && ($lib_pin eq "A" || $lib_pin eq "CLK")}]
            if {[string match *dlclkp* $ref] && $lib_pin ne "CLK"} continue
            dict set cells $name [list $gated $node $ref]
            if {$node} {
                set below [expr {$gated || [string match *dlclkp* $ref]}]
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne "" && $next ne "NULL"} {
                        lappend queue [list $next $below]
                    }
                }
            }
        }
    }
    return $cells
}

# The part of one ungated cell of the core clock
proc drives_sink {cell network} {
    foreach output [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq "" || $net eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $network $name] && ![lindex [dict get $network $name] 1]} {
                set ref [lindex [dict get $network $name] 2]
                if {![string match *diode* $ref]} {
                    return 1
                }
            }
        }
    }
    return 0
}
proc unit_of {name} {
    if {![regexp {^(u_[^./\[]+(\\?\[\d+\\?\])?)[./]} $name -> unit]} {
        return "the top's own"
    }
    return [string map {\\ {}} $unit]
}
proc core_part {name entry network} {
    lassign $entry gated node ref
    set leaf [lindex [split $name /] end]
    if {$gated} {
        return "behind a gate"
    }
    if {!$node} {
        if {[string match *diode* $ref]} {
            return "antenna diodes"
        }
        if {[string match *sky130_sram* $ref] || $ref eq "engine"} {
            return "other sinks"
        }
        return "free registers: [unit_of $name]"
    }
    if {[string match *dlclkp* $ref]} {
        return "gates"
    }
    if {[regexp {^(clock_trunk_|clock_tree_trunk$|clock_tree_root$|clkbuf_0_core_clk$)} $leaf]} {
        return "trunk to the root"
    }
    if {[string match *clkdlybuf* $ref]} {
        return "balance delay cells"
    }
    if {[drives_sink $name $network]} {
        return "leaf buffers to free registers"
    }
    if {[regexp {^clock_(eco_)?balance_} $leaf]} {
        return "balance buffers"
    }
    if {[regexp {^clock_eco_(split|repeater)_} $leaf]} {
        return "split and repair buffers"
    }
    return "root to the gates"
}

set core [walk core_clk]
set ahb [walk ahb_hclk]
note [format "core_clk network %d cells, ahb_hclk network %d cells" [dict size $core] [dict size $ahb]]

# Sum the power of each part
set parts [dict create]
proc add {part cell} {
    global parts
    # The SRAMs are reported apart, and a block's power lies in its own cells
    set object [get_cells $cell]
    if {[get_property $object ref_name] eq "sky130_sram_2kbyte_1rw1r_32x512_8" || [get_property $object is_hierarchical]} {
        return
    }
    lassign [sta::instance_power [get_cells $cell] [sta::cmd_scene]] internal switching leakage total
    if {![dict exists $parts $part]} {
        dict set parts $part [list 0 0.0 0.0 0.0]
    }
    lassign [dict get $parts $part] count sum_internal sum_switching sum_total
    dict set parts $part [list [expr {$count + 1}] [expr {$sum_internal + $internal}] \
        [expr {$sum_switching + $switching}] [expr {$sum_total + $total}]]
}
set placed [dict create]
dict for {name entry} $core {
    add [core_part $name $entry $core] $name
    dict set placed $name 1
}
dict for {name entry} $ahb {
    if {[dict exists $placed $name]} continue
    lassign $entry gated node ref
    add [expr {$node ? "AHB clock tree" : "AHB clock registers"}] $name
    dict set placed $name 1
}

# Everything else, and the SRAMs apart
set rest_count 0
set rest 0.0
set sram 0.0
set all 0.0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    set name [get_full_name $cell]
    set total [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    set all [expr {$all + $total}]
    if {[get_property $cell ref_name] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        set sram [expr {$sram + $total}]
    } elseif {![dict exists $placed $name]} {
        incr rest_count
        set rest [expr {$rest + $total}]
    }
}
dict set parts "data logic, engines and the rest" [list $rest_count 0.0 0.0 $rest]

# Report
set cells [expr {$all - $sram}]
note ""
note [format "%-44s %7s %11s %11s %11s %7s" Part Cells "Internal" "Switching" "Total" "Share"]
set sum 0.0
foreach part [lsort [dict keys $parts]] {
    lassign [dict get $parts $part] count internal switching total
    set sum [expr {$sum + $total}]
    note [format "%-44s %7d %8.4f mW %8.4f mW %8.4f mW %6.2f%%" $part $count [expr {1e3 * $internal}] \
        [expr {1e3 * $switching}] [expr {1e3 * $total}] [expr {100.0 * $total / $cells}]]
}
note [format "%-44s %7s %11s %11s %8.4f mW" "standard cells" "" "" "" [expr {1e3 * $cells}]]
note [format "%-44s %7s %11s %11s %8.4f mW" "SRAM macros (apart)" "" "" "" [expr {1e3 * $sram}]]
if {abs($sum - $cells) > 1e-6 * $cells} {
    stop [format "the parts add up to %.6f mW, not the standard cells' %.6f mW" [expr {1e3 * $sum}] [expr {1e3 * $cells}]]
}
note "BREAKDOWN DONE standard cells [format %.4f [expr {1e3 * $cells}]] mW"
close $out
