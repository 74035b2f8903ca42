# ----------------------------------------------------------------------------
# scan_order.tcl    scan chains stitched again in clock tree order
# ----------------------------------------------------------------------------

# Placement stitches the chains by location before the tree exists, so
# neighbours in a chain often hang on different leaves, and a QN-to-SI hop
# has too little delay to cover their skew. Each chain keeps its flops and
# its pins and is stitched again leaf by leaf, its leaves grouped by clock
# gate and taken in the loop order of the placement stitch. Any chain that
# does not run whole from scan_in to scan_out stops the stage.

source $::env(FLOW_DIR)/scan_procs.tcl

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Input pins that a net reaches, through the buffers that placement put on
# long or heavy nets; the buffers passed are added to ::scan_buffers
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set below [scan_sinks $output]
        if {[llength $below]} {
          dict set ::scan_buffers $inst 1
          lappend found {*}$below
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $port]} {
        dict set ::scan_buffers $inst 1
        return 1
      }
    }
  }
  return 0
}

# The flops of a chain from scan_in to scan_out, in order
proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set seen [dict create]
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      break
    }
    if {[llength $sinks] > 1} {
      error "scan_order: chain $index forks after [llength $flops] flops, at [$net getName]"
    }
    set inst [lindex $sinks 0]
    if {[dict exists $seen $inst]} {
      error "scan_order: chain $index reaches [$inst getName] twice"
    }
    dict set seen $inst 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_order: chain $index stops at the open QN of [$inst getName]"
    }
  }
  if {![reaches_port $net "scan_out\[$index\]"]} {
    error "scan_order: chain $index ends at [$net getName] after [llength $flops] flops, short of scan_out\[$index\]"
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Leaf and gate of a flop
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The leaf is the net of the tree buffer above the flop; the balance's pads
# in front of single flops do not count
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [string match clkpad_* [$driver getName]]} {
    set net    [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  return $net
}

# The clock gate above a leaf, or the leaf itself on the ungated tree
proc clock_group {leaf} {
  if {[dict exists $::leaf_group $leaf]} {
    return [dict get $::leaf_group $leaf]
  }
  set net $leaf
  set group $leaf
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set group $driver
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set ::leaf_group $leaf $group
  return $group
}

# ----------------------------------------------------------------------------
# Tree order
# ----------------------------------------------------------------------------

proc centroid {flops} {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

proc sorted_along {items direction} {
  return [lmap item [lsort -integer $direction -index 0 $items] {lindex $item 1}]
}

# A chain's flops by gate and leaf, the gates in the loop of loop_from by
# their centroids, and within a gate its leaves and each leaf's flops
# along the loop's direction there
proc tree_order {flops x} {
  set pins   [expr {$x * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set ys     [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]

  set groups [dict create]
  foreach inst $flops {
    set leaf [clock_leaf $inst]
    dict lappend groups [clock_group $leaf] [list $leaf $inst]
  }

  set parts [dict create west_upper {} west_lower {} east_lower {} east_upper {}]
  dict for {group members} $groups {
    lassign [centroid [lmap member $members {lindex $member 1}]] gx gy
    set side [expr {$gx < $pins ? "west" : "east"}]
    set half [expr {$gy >= $middle ? "upper" : "lower"}]
    dict lappend parts ${side}_$half [list $gx $members]
  }

  set ordered {}
  foreach {part direction} {west_upper -decreasing west_lower -increasing east_lower -increasing east_upper -decreasing} {
    foreach members [sorted_along [dict get $parts $part] $direction] {
      set leaves [dict create]
      foreach member $members {
        lassign $member leaf inst
        dict lappend leaves $leaf [list [lindex [$inst getLocation] 0] $inst]
      }
      set keyed {}
      dict for {leaf items} $leaves {
        lappend keyed [list [lindex [centroid [lmap item $items {lindex $item 1}]] 0] $items]
      }
      foreach items [sorted_along $keyed $direction] {
        lappend ordered {*}[sorted_along $items $direction]
      }
    }
  }
  return $ordered
}

# Leaf changes along a chain, and its length of scan wire in um
proc chain_figures {flops} {
  set changes 0
  set wire 0
  set previous ""
  foreach inst $flops {
    set leaf [clock_leaf $inst]
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      lassign $previous last_leaf last_x last_y
      if {$leaf ne $last_leaf} {
        incr changes
      }
      incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    }
    set previous [list $leaf $x $y]
  }
  return [list $changes [expr {$wire / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------

set ::scan_buffers [dict create]
set ::leaf_group   [dict create]
set chain_count    $::env(SCAN_CLK_CHAINS)
set before         {}
set after          {}
set old_changes    0
set new_changes    0
set old_wire       0.0
set new_wire       0.0

for {set index 0} {$index < $chain_count} {incr index} {
  set flops [chain_flops $index]
  set chain [safe_end [tree_order $flops $::env(CORRIDOR_X)]]
  lappend before $flops
  lappend after  $chain
  lassign [chain_figures $flops] changes wire
  incr old_changes $changes
  set old_wire [expr {$old_wire + $wire}]
  lassign [chain_figures $chain] changes wire
  incr new_changes $changes
  set new_wire [expr {$new_wire + $wire}]
}

for {set index 0} {$index < $chain_count} {incr index} {
  stitch $index [lindex $after $index]
}

# Placement buffers that served the old order alone are removed at the end
# of the stage by scan_remove_buffers. Removed here, before the repairs,
# they left the resizer's levelized driver list holding their pins, and
# repair_design stopped on ORD-2018.
proc scan_remove_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    dict for {inst unused} $::scan_buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
        continue
      }
      dict unset ::scan_buffers $inst
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Every chain again from its pins, against the order just stitched
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [chain_flops $index]
  if {$chain ne [lindex $after $index]} {
    error "scan_order: chain $index does not run in the order stitched"
  }
  if {[lsort $chain] ne [lsort [lindex $before $index]]} {
    error "scan_order: chain $index lost or gained flops"
  }
  puts $report "chain $index clk [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report

puts [format "scan_order: %d chains stitched again, leaf changes %d to %d, scan wire %.0f to %.0f um" \
  $chain_count $old_changes $new_changes $old_wire $new_wire]
