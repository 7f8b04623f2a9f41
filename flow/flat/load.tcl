# Flat session setup

sta::set_thread_count 1
set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set trial [expr {$::env(FLAT_TRIAL) eq "1"}]
set engine_view $::env(FLAT_ENGINE_VIEW)
set out $::env(FLAT_OUT)
file mkdir $out

proc input {name} {
  set path $::env($name)
  if {$path eq "" || ![file isfile $path]} {
    error "missing input $name ($path)"
  }
  puts "Reading $path"
  return $path
}

# Write one line of figures for the summary
set facts [open $out/facts.tsv w]
proc fact {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# Split the leaf pins on a port's net into those inside and outside
proc leaf_pins_across {hierarchical_pin} {
  set inside [list]
  set outside [list]
  set prefix "[get_full_name [$hierarchical_pin instance]]/"
  set pins [$hierarchical_pin connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] && ![$pin is_top_level_port]} {
      continue
    }
    if {[string first $prefix [get_full_name $pin]] == 0} {
      lappend inside $pin
    } else {
      lappend outside $pin
    }
  }
  $pins finish
  return [list $inside $outside]
}

proc region {pin} {
  if {$::level eq "engine"} {
    return engine
  }
  if {[regexp {^(u_engine\d+)/} [get_full_name $pin] -> engine]} {
    return $engine
  }
  if {[get_property [$pin instance] ref_name] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    return sram
  }
  return top
}

# Arrival of a clock's edge at a pin, as {early late}
# Paths are read from the tags, so a sink behind an inverter still counts
# the rising source edge. An ideal clock's tags carry the wire and cell
# delays all the same, so an ideal sink is counted at zero unless its
# delays are asked for.
proc clock_arrival {pin clock {source_edge "^"} {ideal_delays 0}} {
  set early ""
  set late ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> path_side name edge kind]} {
            continue
          }
          if {$name ne $clock || $edge ne $source_edge} {
            continue
          }
          set time 0.0
          if {$kind eq "prop" || $ideal_delays} {
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
          }
          if {$side eq "min" && ($early eq "" || $time < $early)} {
            set early $time
          }
          if {$side eq "max" && ($late eq "" || $time > $late)} {
            set late $time
          }
        }
        $paths finish
      }
    }
  }
  return [list $early $late]
}

fact level $level
fact corner $corner
fact mode $mode
fact trial $trial
fact engine_view [expr {$engine_view ne ""}]

# Read the libraries
read_liberty [input FLAT_CELL_LIB]
if {$level eq "separator"} {
  read_liberty [input FLAT_SRAM_LIB]
}
if {$engine_view ne ""} {
  read_liberty [input FLAT_ENGINE_VIEW]
}

# Read and link the netlists
if {$level eq "separator"} {
  read_verilog [input FLAT_TOP_NETLIST]
  if {$engine_view eq ""} {
    read_verilog [input FLAT_ENGINE_NETLIST]
  }
  link_design -no_black_boxes separator
} else {
  read_verilog [input FLAT_ENGINE_NETLIST]
  link_design -no_black_boxes engine
}
set engines {}
if {$level eq "separator"} {
  foreach name {u_engine0 u_engine1} {
    set instance [get_cells -quiet $name]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "engine"} {
      error "link: no engine instance $name"
    }
    if {$engine_view eq "" && [$instance is_leaf]} {
      error "link: $name is a leaf cell, not the engine netlist"
    }
    lappend engines $name
  }
  set sram_count [llength [get_cells -hierarchical -quiet -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]]
  if {$sram_count != 8} {
    error "link: $sram_count SRAM macros instead of 8"
  }
}
fact linked [current_design] [llength [get_cells -hierarchical -quiet *]]

# Read the parasitics
if {$level eq "separator"} {
  if {!$trial} {
    read_spef [input FLAT_TOP_SPEF]
  }
  if {$engine_view eq ""} {
    foreach name $engines {
      read_spef -path $name [input FLAT_ENGINE_SPEF]
    }
  }
} else {
  read_spef [input FLAT_ENGINE_SPEF]
}

# Zero the clock delay from the clock port down to a pin
# OpenSTA counts a clock propagated from a pin with every delay above it, so
# each cell arc above is assigned no delay. The port's loads are collected for
# the drive delay, which no arc holds.
proc zero_clock_above {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set from [$edge from_pin]
      if {![sta::is_clock $from] || [$edge role] ni {wire combinational}} {
        continue
      }
      if {[$edge role] eq "combinational"} {
        set_assigned_delay -cell -from $from -to $pin 0.0
      } elseif {[$from is_top_level_port]} {
        lappend ::port_loads $pin
        continue
      }
      zero_clock_above $from
    }
    $edges finish
  }
}

# Read the constraints
# Without the top's parasitics its clock tree is missing too, so the clocks
# stay ideal at the top and are propagated from the first cells inside each
# engine, where the engine's own tree starts.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {!$trial}]
read_sdc [input FLAT_SDC]
set port_loads {}
if {$trial} {
  if {$engine_view ne ""} {
    error "trial: the engine's Liberty views are not read in a trial"
  }
  foreach name $engines {
    lassign [leaf_pins_across [get_pins $name/core_clk]] roots outside
    set_propagated_clock $roots
    foreach pin $roots {
      zero_clock_above $pin
    }
  }

  # Take the port's drive delay out of the engines' clock
  # The driving cell still delays the port, so the clock's source latency
  # is set back by that delay and its ideal network latency forward by the
  # same, which leaves the ideal sinks at the top where they were.
  sta::worst_slack_cmd max
  set drive {}
  foreach edge {^ v} transition {rise fall} {
    set early {}
    set late {}
    foreach pin $port_loads {
      lassign [clock_arrival $pin core_clk $edge 1] pin_early pin_late
      lappend early $pin_early
      lappend late $pin_late
    }
    dict set drive $transition [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  dict for {transition times} $drive {
    lassign $times early late
    set_clock_latency -source -$transition -early [expr {-1e9 * $early}] [get_clocks core_clk]
    set_clock_latency -source -$transition -late [expr {-1e9 * $late}] [get_clocks core_clk]
    set_clock_latency -$transition -min [expr {1e9 * $early}] [get_clocks core_clk]
    set_clock_latency -$transition -max [expr {1e9 * $late}] [get_clocks core_clk]
    puts [format "Trial: core_clk port drive %s %.3f to %.3f ns taken out of the engines' clock" $transition \
      [expr {1e9 * $early}] [expr {1e9 * $late}]]
  }
}

# Check the parasitic annotation
# A driver with no load, such as a spare tie cell or a tree's dummy load, has
# no wire to extract, so only loaded drivers count.
sta::redirect_file_begin $out/annotation.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set stream [open $out/annotation.txt]
set section ""
set listed {unannotated {} partial {}}
set counted {}
while {[gets $stream line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set counted unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set counted partial $count
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section ne ""} {
    dict lappend listed $section $name
  } elseif {![regexp {^  \S} $line] && [string trim $line] ne ""} {
    error "annotation: unread line '$line'"
  }
}
close $stream
if {[dict size $counted] != 2 || [llength [dict get $listed unannotated]] != [dict get $counted unannotated] \
  || [llength [dict get $listed partial]] != [dict get $counted partial]} {
  error "annotation: report_parasitic_annotation gave no full count"
}
set loaded {}
set floating 0
foreach name [dict get $listed unannotated] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "annotation: driver $name not found"
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads} {
    lappend loaded $name
  } else {
    incr floating
  }
}
fact annotation [llength $loaded] [dict get $counted partial] $floating
foreach name [lrange $loaded 0 9] {
  fact unannotated $name
}
foreach name [lrange [dict get $listed partial] 0 9] {
  fact partial $name
}
puts "Annotation: [llength $loaded] loaded drivers unannotated, [dict get $counted partial] partly, $floating without load"
