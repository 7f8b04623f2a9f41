# Scan insertion

namespace eval scan {
  variable kit sky130_fd_sc_hd__
}

proc scan::port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc scan::is_flop {inst} {
  regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]
}

# Swap every flip-flop for its scan twin, and put every scan and clock gate
# test enable on the enable port
proc scan::replace {enable_port} {
  variable kit
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $block $enable_port]
  set swapped 0
  set gates 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp "^${kit}(e?df\\w+)\$" $cell -> base]} {
      set twin [$db findMaster ${kit}s$base]
      if {$twin eq "NULL"} {
        error "scan: $cell has no scan twin"
      }
      # Build the twin beside the flip-flop and move its connections over.
      # swapMaster refuses masters with more pins.
      set name [$inst getName]
      set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      odb::dbInst_destroy $inst
      $scan_flop rename $name
      [$scan_flop findITerm SCE] connect $enable
      incr swapped
    } elseif {[string match ${kit}sdlclkp_* $cell]} {
      set pin [$inst findITerm SCE]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $enable
      incr gates
    }
  }
  puts "Scan: swapped $swapped flip-flops, $gates clock gates enabled by $enable_port"
}

# Trace a flip-flop's clock back through buffers, inverters and clock gates
# to its port, and return the port and the active edge
proc scan::clock_domain {inst} {
  set pin [$inst findITerm CLK]
  set edge rise
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
    set edge fall
  }
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $edge]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set cell [[$gate getMaster] getName]
    if {[regexp {__s?dlclkp_} $cell]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|dlybuf\w*|dlygate\w*)_\d+$} $cell]} {
      set net [[$gate findITerm A] getNet]
    } elseif {[regexp {__(clk)?inv_\d+$} $cell]} {
      set net [[$gate findITerm A] getNet]
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    } else {
      break
    }
  }
  error "scan: the clock of [$inst getName] does not come from a port"
}

# The flip-flop whose D input is the only functional load of this one's Q,
# if any. A synchronizer's first stage has one, and a chain that reaches it
# must carry on into that flip-flop. Scan inputs and the scan output port
# named in skip are not counted as loads.
proc scan::successor {inst {skip ""}} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ne $skip} {
      return ""
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![is_flop $next] || $next eq $inst} {
    return ""
  }
  return $next
}

# Stitch the chains by location. chains is a list of clock port and chain
# numbers, such as {core_clk {0 1 2 3}}. The flip-flops must be placed.
proc scan::stitch {chains in_port out_port max_length list_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sort the flip-flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    lassign [clock_domain $inst] port edge
    if {![dict exists $chains $port]} {
      error "scan: [$inst getName] is clocked by $port, which has no chains"
    }
    if {$edge ne "rise"} {
      error "scan: [$inst getName] is active on the falling edge of $port"
    }
    dict lappend domains $port $inst
  }

  # Join each flip-flop to the one that must follow it
  set next {}
  set has_previous {}
  dict for {port flops} $domains {
    foreach inst $flops {
      set follower [successor $inst]
      if {$follower ne "" && ![dict exists $has_previous $follower] && [lindex [clock_domain $follower] 0] eq $port} {
        dict set next $inst $follower
        dict set has_previous $follower 1
      }
    }
  }

  set core [$block getCoreArea]
  set listing [open $list_file w]
  dict for {port numbers} $chains {
    if {![dict exists $domains $port]} {
      error "scan: no flip-flop is clocked by $port"
    }
    set flops [dict get $domains $port]

    # Order groups along vertical stripes, up one stripe and down the next
    set stripe [expr {max(10.0, 2.0 * sqrt(double([$core dx]) * [$core dy] / $dbu / $dbu / [llength $flops]))}]
    set keys {}
    foreach inst $flops {
      if {[dict exists $has_previous $inst]} {
        continue
      }
      if {![$inst isPlaced]} {
        error "scan: [$inst getName] is not placed"
      }
      lassign [$inst getLocation] x y
      set column [expr {int(($x - [$core xMin]) / $dbu / $stripe)}]
      set height [expr {$column % 2 ? -$y : $y}]
      lappend keys [list $column $height $inst]
    }
    set groups {}
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
      set group [list [lindex $key 2]]
      while {[dict exists $next [lindex $group end]]} {
        lappend group [dict get $next [lindex $group end]]
      }
      lappend groups $group
    }
    if {[llength [concat {*}$groups]] != [llength $flops]} {
      error "scan: flip-flops on $port form a loop of Q to D connections"
    }

    # Cut the order into balanced chains, between groups only
    set remaining [llength $flops]
    set left [llength $numbers]
    set chain {}
    set cut {}
    foreach group $groups {
      if {[llength $chain] && [llength $chain] >= round(double($remaining) / $left)} {
        lappend cut $chain
        set remaining [expr {$remaining - [llength $chain]}]
        incr left -1
        set chain {}
      }
      lappend chain {*}$group
    }
    lappend cut $chain
    if {[llength $cut] != [llength $numbers]} {
      error "scan: $port has [llength $flops] flip-flops in [llength $cut] chains, not [llength $numbers]"
    }

    # Connect each chain from its input port to its output port
    foreach number $numbers chain $cut {
      if {[llength $chain] > $max_length} {
        error "scan: chain $number has [llength $chain] flip-flops, more than $max_length"
      }
      set net [port_net $block "$in_port\[$number\]"]
      foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          $q connect $net
        }
      }
      set out [$block findBTerm "$out_port\[$number\]"]
      if {$out eq "NULL"} {
        error "scan: no port $out_port\[$number\]"
      }
      if {[$out getNet] ne "NULL"} {
        $out disconnect
      }
      $out connect $net
      puts $listing "chain $number $port [llength $chain]"
      foreach inst $chain {
        puts $listing "  [$inst getName]"
      }
      puts "Scan: chain $number on $port has [llength $chain] flip-flops"
    }
  }
  close $listing
  remove_idle_ties
}

# Remove tie cells that drive nothing once the scan ports are rewired
proc scan::remove_idle_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getIoType] eq "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lappend nets $net
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Walk every chain from its input port and check its length, its clock, and
# that it never ends on a flip-flop that must be followed by another
proc scan::verify {chains in_port out_port max_length} {
  set block [ord::get_db_block]
  set seen {}
  dict for {port numbers} $chains {
    foreach number $numbers {
      set net [[$block findBTerm "$in_port\[$number\]"] getNet]
      set count 0
      set last ""
      while 1 {
        set step ""
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            if {$step ne ""} {
              error "scan: chain $number forks at [$net getName]"
            }
            set step [$iterm getInst]
          }
        }
        if {$step eq ""} {
          break
        }
        if {[dict exists $seen $step]} {
          error "scan: [$step getName] is reached twice"
        }
        if {[lindex [clock_domain $step] 0] ne $port} {
          error "scan: chain $number on $port reaches [$step getName], clocked by another port"
        }
        dict set seen $step 1
        incr count
        set last $step
        set net [[$step findITerm Q] getNet]
      }
      set out [$block findBTerm "$out_port\[$number\]"]
      if {[$out getNet] ne $net} {
        error "scan: chain $number does not end on $out_port\[$number\]"
      }
      if {$count == 0 || $count > $max_length} {
        error "scan: chain $number has $count flip-flops"
      }
      set follower [successor $last "$out_port\[$number\]"]
      if {$follower ne ""} {
        error "scan: chain $number ends on [$last getName], which feeds only [$follower getName]"
      }
    }
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      incr flops
      if {![dict exists $seen $inst]} {
        error "scan: [$inst getName] is in no chain"
      }
    }
  }
  puts "Scan: [dict size $seen] of $flops flip-flops verified in [llength [concat {*}[dict values $chains]]] chains"
}
