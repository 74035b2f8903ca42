# ----------------------------------------------------------------------------
# cts_top_post.tcl    top balance against the partitions' insertion
# ----------------------------------------------------------------------------

# The partition clock pins are sinks whose registers lie a whole tree
# further on. Each pin is balanced at its arrival plus the partition's
# insertion, the max_clock_tree_path of its slow view, so that the top's
# flops meet the partitions' flops. A view written before the partition's
# tree has no clock tree path and counts as none, as its arcs assume an
# ideal clock. The top's flops are padded into the window below the latest
# sink, and each pin to the mean of the top's flops, from which the port
# budgets count: a pin at the window's low edge missed its input budget by
# 123 ps and took hold buffers on the chip's input wires (trial of run
# r51). Pads go in front of the branch they delay, in the top's rows
# beside it.
set ::top_block      [ord::get_db_block]
set ::top_pad_master [[ord::get_db] findMaster $::env(CTS_PAD_CELL)]
set ::top_pad_delay  $::env(CTS_PAD_DELAY)
set ::top_pad_index  0

proc view_insertion {master} {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if {[file tail $lib] ne "${master}_slow.lib"} {
      continue
    }
    set source [open $lib]
    set text   [read $source]
    close $source
    set start [string first "    pin(\"clk\") \{\n" $text]
    set end   [string first "\n    \}\n" $text $start]
    if {$start < 0 || $end < 0} {
      error "cts_top_post: no clock pin in $lib"
    }
    set pin [string range $text $start $end]
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $pin -> value]} {
      return $value
    }
    return 0.0
  }
  error "cts_top_post: no slow view of $master in ADDITIONAL_LIBS"
}

# ----------------------------------------------------------------------------
# Clock network below the port
# ----------------------------------------------------------------------------

proc top_walk {} {
  array unset ::top_loads
  array unset ::top_output
  set ::top_sinks {}
  set ::top_root  [[$::top_block findBTerm clk] getNet]
  set queue [list $::top_root]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net   [lindex $queue $index]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend loads [list sink $iterm]
        lappend ::top_sinks $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        set output ""
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set output [$pin getNet]
          }
        }
        if {$output eq ""} {
          continue
        }
        set ::top_output($iterm) $output
        lappend loads [list branch $iterm]
        lappend queue $output
      }
    }
    set ::top_loads($net) $loads
  }
}

proc top_arrival {iterm} {
  set pin  [sta::find_pin [$iterm getName /]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "cts_top_post: no clock arrival at [$iterm getName /]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Arrival plus insertion at every sink, and the earliest and latest
proc top_time {} {
  top_walk
  array unset ::top_effective
  sta::worst_slack -max
  set early ""
  set late  ""
  foreach iterm $::top_sinks {
    set master [[$iterm getInst] getMaster]
    set offset [expr {[$master isBlock] ? $::top_insertion([$master getName]) : 0.0}]
    set value  [expr {[top_arrival $iterm] + $offset}]
    set ::top_effective($iterm) $value
    if {$early eq "" || $value < $early} {
      set early $value
    }
    if {$late eq "" || $value > $late} {
      set late $value
    }
  }
  return [list $early $late]
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

# A net's need is the least need of its loads, so that no pad pushes a sink
# of the branch past its target.
proc top_need {net} {
  set need ""
  foreach load $::top_loads($net) {
    lassign $load kind iterm
    if {$kind eq "sink"} {
      set value [expr {max(0.0, $::top_target($iterm) - $::top_effective($iterm))}]
    } else {
      set value [top_need $::top_output($iterm)]
      set ::top_branch_need($iterm) $value
    }
    if {$need eq "" || $value < $need} {
      set need $value
    }
  }
  return [expr {$need eq "" ? 0.0 : $need}]
}

# A chain of pads in front of a load, placed where the load's own driver
# stands for a partition pin and on the load's cell otherwise
proc top_pads {iterm count} {
  set net [$iterm getNet]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lassign [[$pin getInst] getLocation] x y
      }
    }
  } else {
    lassign [[$iterm getInst] getLocation] x y
  }
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set pad    [odb::dbInst_create $::top_block $::top_pad_master clkpad_top_$::top_pad_index]
    set output [odb::dbNet_create $::top_block clkpadnet_top_$::top_pad_index]
    $output setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $output
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net $output
    incr ::top_pad_index
  }
  $iterm connect $net
  incr ::top_chains
  incr ::top_pad_count $count
}

proc top_place_pads {net given} {
  foreach load $::top_loads($net) {
    lassign $load kind iterm
    if {$kind eq "sink"} {
      set count [expr {int(round(($::top_target($iterm) - $::top_effective($iterm) - $given) / $::top_pad_delay))}]
      if {$count > 0} {
        top_pads $iterm $count
      }
      continue
    }
    set count [expr {int(round(($::top_branch_need($iterm) - $given) / $::top_pad_delay))}]
    set below $given
    if {$count > 0} {
      top_pads $iterm $count
      set below [expr {$given + $count * $::top_pad_delay}]
    }
    top_place_pads $::top_output($iterm) $below
  }
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

foreach inst [$::top_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![info exists ::top_insertion([$master getName])]} {
    set ::top_insertion([$master getName]) [view_insertion [$master getName]]
    puts [format "cts_top_post: %s insertion %.1f ps from its view" [$master getName] $::top_insertion([$master getName])]
  }
}

# Timed without derate, with clock wires on M5 rather than the platform's
# clock wire (51 ohm/um), because the top's clock nets route uncongested
# on M4 to M7 (12 to 20 ohm/um). On run r51's first tree the global routes
# put the channel's and the east's sinks 32 and 85 ps earlier than the
# platform's wire did, and M5 came within 16 ps of them in every region.
# cts_post reads the constraints again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement

for {set pass 1} {$pass <= $::env(TOP_BALANCE_PASSES)} {incr pass} {
  lassign [top_time] early late
  set flop_late 0.0
  foreach iterm $::top_sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set flop_late [expr {max($flop_late, $::top_effective($iterm))}]
    }
  }

  # A partition pin that cannot arrive earlier than its insertion allows
  # sets the window: the flops are padded into its upper half, so that
  # their mean meets the pin (51 ps below it with the whole window, in a
  # trial of run r51 with sar_ingress's tree view)
  set window $::env(CTS_PAD_WINDOW)
  if {$flop_late < $late} {
    set window [expr {0.5 * $window}]
  }
  set low   [expr {$late - $window}]
  set sum   0.0
  set flops 0
  foreach iterm $::top_sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set sum [expr {$sum + max($low, $::top_effective($iterm))}]
      incr flops
    }
  }
  set mean [expr {$sum / $flops}]
  array unset ::top_target
  foreach iterm $::top_sinks {
    set ::top_target($iterm) [expr {[[[$iterm getInst] getMaster] isBlock] ? $mean : $low}]
  }
  array unset ::top_branch_need
  top_need $::top_root
  set ::top_chains    0
  set ::top_pad_count 0
  top_place_pads $::top_root 0.0
  puts [format "cts_top_post: pass %d, %d sinks from %.1f to %.1f ps with insertion, %d pads in %d chains" \
    $pass [llength $::top_sinks] $early $late $::top_pad_count $::top_chains]
  if {$::top_pad_count == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

lassign [top_time] early late
set sum 0.0
set pins {}
foreach iterm $::top_sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend pins $iterm
  } else {
    set sum [expr {$sum + $::top_effective($iterm)}]
  }
}
puts [format "cts_top_post: balanced, %d sinks from %.1f to %.1f ps with insertion, the top's flops at %.1f ps on average" \
  [llength $::top_sinks] $early $late [expr {$sum / ([llength $::top_sinks] - [llength $pins])}]]
foreach iterm $pins {
  puts [format "cts_top_post: %-12s pin %7.1f ps, with insertion %7.1f ps" [[$iterm getInst] getName] \
    [top_arrival $iterm] $::top_effective($iterm)]
}

# ----------------------------------------------------------------------------
# Wires from chip pins to partition pins
# ----------------------------------------------------------------------------

# The top joins those pins by wire alone. In run r51 the hold repair put
# buffers on 560 of the 828 wires (1,317 hold buffers in all), legalized
# far from them, since no row lies within 2.2 um of a partition, and global
# routing overflowed at both edges. The wires are held dont_touch, so that
# their hold at the partition pins stays a miss of the report.
set held 0
foreach bterm [$::top_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  set cells 0
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr cells
    }
  }
  if {[llength $loads] && $cells == 0} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "cts_top_post: $held wires from chip pins to partition pins held dont_touch"

source $::env(FLOW_DIR)/cts_post.tcl
