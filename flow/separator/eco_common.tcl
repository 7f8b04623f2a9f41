# Routing repair setup

source flow/separator/load.tcl
set ::clock_tree_built 1

# Read a repair stage's input
# An extracted input comes with the SPEF that its own session wrote, because
# extraction drops the router's patches from the block. A clock net that a
# repair stage routes again may take met2 for its vertical wires: met4 in the
# south centre channel is taken by the AHB bus, and an ahb_hclk leaf from the
# channel to the band south of the macros, 150 um apart, ran 3.9 mm round the
# east end of the macro row.
proc read_repair_stage {stage extracted} {
  read_stage $stage
  if {$extracted} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::build/$stage.$corner.spef
    }
  }
  set_routing_layers -signal met1-met4 -clock met2-met4
  set_global_routing_layer_adjustment met1 0.6
  set_global_routing_layer_adjustment met2 0.45
  set_global_routing_layer_adjustment met3 0.2
  set_global_routing_layer_adjustment met4 0.15
}

# Nets of the cells that an edit added, moved or resized
proc changed_nets {before} {
  set nets {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $count $nets]
}
proc snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# Route the changed nets again
proc reroute {before label {more {}}} {
  lassign [changed_nets $before] count nets
  foreach name $more {
    dict set nets $name [[ord::get_db_block] findNet $name]
  }
  puts "eco: $label changed $count cells, [dict size $nets] nets to route again"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -verbose 1 -output_drc $::build/reports/eco_${label}_drc.rpt
}

proc point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Next free index of the cells named prefix_N
# A cell that insert_buffer put in a module carries the module's path.
proc next_index {prefix} {
  set next 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "(^|/)${prefix}_(\\d+)\$" [$inst getName] -> start index]} {
      set next [expr {max($next, [scan $index %d] + 1)}]
    }
  }
  return $next
}
