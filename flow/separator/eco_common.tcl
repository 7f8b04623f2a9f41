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
  drop_clock_rules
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

# Take the wider rule off the core clock's upper levels
# Routed again under the rule in an incremental route, a hub net that a
# repeater had split broke into two pieces (DRT-0206), so the repair stages
# route with the default rule. The wires already routed keep their width.
proc drop_clock_rules {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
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
  route_in_detail $label
}

# Route in detail, clearing pins without access
# An incremental detailed route can stop on a pin that has lost every access
# point to wires of nets that the edit did not touch (DRT-1231), or on a net
# whose new wires miss one of its pins (DRT-0206, seen on a clock hub's net
# after the hold repair). The wires of that cell's nets and of the cells within
# 5 um of it, or of that net, are then taken up and routed again, up to three
# times. Where the router names no net, every net of the tree above the gates
# is routed again.
proc route_in_detail {label} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -verbose 1 -output_drc $::build/reports/eco_${label}_drc.rpt} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    set broken [regexp -all -inline {checkConnectivity break, net (\S+)} $output]
    if {![llength $broken] && [string match *DRT-0206* $message]} {
      foreach inst [$block getInsts] {
        if {[string match clock_tree_* [$inst getName]]} {
          lappend broken {} [[[$inst findITerm X] getNet] getName]
        }
      }
    }
    if {$attempt > 3 || (![llength $pins] && ![llength $broken])} {
      error $message
    }
    global_route -start_incremental
    set nets {}
    foreach {match name} $broken {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name to route again"
      }
      dict set nets $name $net
    }
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no cell for the pin $pin"
      }
      set box [$inst getBBox]
      set reach [expr {5 * [$block getDbUnitsPerMicron]}]
      foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach
            || [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach || [[$other getMaster] isBlock]} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    puts "eco: [expr {[llength $pins] / 2}] pins without access and [expr {[llength $broken] / 2}] broken nets, [dict size $nets] nets to route again"
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
  }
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
