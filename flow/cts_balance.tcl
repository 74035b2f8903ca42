# ----------------------------------------------------------------------------
# cts_balance.tcl    feed chains and delay pads for clock branches
# ----------------------------------------------------------------------------

# The tree builder balances each gated tree by its mean arrival only, so
# whole leaves of a gated tree, the far west of the band and the SRAM pins
# arrive up to 250 ps apart. The first passes feed the latest leaves again,
# and later passes pad every branch that is early for the window set by the
# latest sink.

# ORFS sources the hooks inside a procedure, whose own variables these names
# must not meet, so they are global
set ::block          [ord::get_db_block]
set ::dbu            [$::block getDbUnitsPerMicron]
set ::pad_master     [[ord::get_db] findMaster $::env(CTS_PAD_CELL)]
set ::pad_window     $::env(CTS_PAD_WINDOW)
set ::pad_passes     $::env(CTS_PAD_PASSES)
set ::feed_master    [[ord::get_db] findMaster $::env(CTS_FEED_CELL)]
set ::feed_step      $::env(CTS_FEED_STEP)
set ::feed_stage     $::env(CTS_FEED_STAGE)
set ::feed_quantile  $::env(CTS_FEED_QUANTILE)
set ::feed_passes    $::env(CTS_FEED_PASSES)
set ::feed_index     0

# Timed as the skew check times it: the platform's clock wire, which is
# slower than M5, and no derate. The constraints are read again afterwards.
source $::env(PLATFORM_DIR)/setRC.tcl
unset_timing_derate
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock network below the port
# ----------------------------------------------------------------------------

# Buffers, inverters and gates are branches; register and macro clock pins
# are sinks. Dummy loads have no output net and are left out.
proc balance_walk {port} {
  array unset ::branch_loads
  array unset ::branch_output
  array unset ::net_driver
  set ::balance_sinks {}
  set ::balance_root  [[$::block findBTerm $port] getNet]
  array unset ::net_domain
  set ::net_domain($::balance_root) ""
  set queue [list $::balance_root]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} $name]} {
        lappend loads [list sink $iterm]
        lappend ::balance_sinks $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} {
        set output ""
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set output [$pin getNet]
          }
        }
        if {$output eq ""} {
          continue
        }
        set ::branch_output($iterm) $output
        set ::net_driver($output) $iterm
        set ::net_domain($output) [expr {[string match ICG* $name] ? $inst : $::net_domain($net)}]
        lappend loads [list branch $iterm]
        lappend queue $output
      }
    }
    set ::branch_loads($net) $loads
  }
}

proc pin_arrival {iterm} {
  set pin  [sta::find_pin [$iterm getName /]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "cts_balance: no clock arrival at [$iterm getName /]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# ----------------------------------------------------------------------------
# Needed delay by branch
# ----------------------------------------------------------------------------

# A net's need is the least need of its loads, so a pad never pushes a sink
# of the branch past the window's low edge.
proc net_need {net} {
  set need ""
  foreach load $::branch_loads($net) {
    lassign $load kind iterm
    if {$kind eq "sink"} {
      set value [expr {max(0.0, $::pad_low - $::sink_arrival($iterm))}]
    } else {
      set value [net_need $::branch_output($iterm)]
      set ::branch_need($iterm) $value
    }
    if {$need eq "" || $value < $need} {
      set need $value
    }
  }
  if {$need eq ""} {
    set need 0.0
  }
  return $need
}

# Chains of pad_master in front of a branch input, placed on it; detailed
# placement spreads them.
proc insert_pads {iterm count} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $::block $::pad_master clkpad_$::pad_index]
    set output [odb::dbNet_create $::block clkpadnet_$::pad_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr ::pad_index
  }
  $iterm connect $net
}

proc place_pads {net given} {
  foreach load $::branch_loads($net) {
    lassign $load kind iterm
    if {$kind eq "sink"} {
      set extra [expr {$::pad_low - $::sink_arrival($iterm) - $given}]
      set count [expr {int(round($extra / $::pad_delay))}]
      if {$count > 0} {
        insert_pads $iterm $count
        incr ::pad_chains
        incr ::pad_count $count
      }
      continue
    }
    set extra [expr {$::branch_need($iterm) - $given}]
    set count [expr {int(round($extra / $::pad_delay))}]
    set below $given
    if {$count > 0} {
      insert_pads $iterm $count
      incr ::pad_chains
      incr ::pad_count $count
      set below [expr {$given + $count * $::pad_delay}]
    }
    place_pads $::branch_output($iterm) $below
  }
}

# ----------------------------------------------------------------------------
# Free rows for feed chains
# ----------------------------------------------------------------------------

# A chain laid straight across the pool's macro row is moved off the macros
# by the legalizer, 80 um up to the rows above them, and reached its leaves
# about 260 ps later than planned (run r52). Chains follow a path over the
# rows instead, found on a grid of 2 um cells. A cell is free when its
# centre lies on a row and clear of every macro and hard blockage.
proc map_rows {} {
  set ::grid_pitch [expr {2 * $::dbu}]
  set half [expr {$::grid_pitch / 2}]
  array unset ::grid_free
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set top    [expr {int(ceil(([$box yMin] - $half) / double($::grid_pitch)))}]
    set bottom [expr {int(floor(([$box yMax] - 1 - $half) / double($::grid_pitch)))}]
    set first  [expr {int(ceil(([$box xMin] - $half) / double($::grid_pitch)))}]
    set last   [expr {int(floor(([$box xMax] - $half) / double($::grid_pitch)))}]
    for {set j $top} {$j <= $bottom} {incr j} {
      for {set i $first} {$i <= $last} {incr i} {
        set ::grid_free($i,$j) 1
      }
    }
  }

  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$::block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    set first  [expr {int(floor(([$box xMin] - $half) / double($::grid_pitch)))}]
    set last   [expr {int(ceil(([$box xMax] - $half) / double($::grid_pitch)))}]
    set top    [expr {int(floor(([$box yMin] - $half) / double($::grid_pitch)))}]
    set bottom [expr {int(ceil(([$box yMax] - $half) / double($::grid_pitch)))}]
    for {set j $top} {$j <= $bottom} {incr j} {
      for {set i $first} {$i <= $last} {incr i} {
        set x [expr {$i * $::grid_pitch + $half}]
        set y [expr {$j * $::grid_pitch + $half}]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          unset -nocomplain ::grid_free($i,$j)
        }
      }
    }
  }
}

proc cell_centre {cell} {
  lassign [split $cell ,] i j
  set half [expr {$::grid_pitch / 2}]
  return [list [expr {$i * $::grid_pitch + $half}] [expr {$j * $::grid_pitch + $half}]]
}

# Free cell nearest to a point, within 40 cells
proc nearest_free {x y} {
  set i [expr {$x / $::grid_pitch}]
  set j [expr {$y / $::grid_pitch}]
  for {set reach 0} {$reach <= 40} {incr reach} {
    set best ""
    for {set di -$reach} {$di <= $reach} {incr di} {
      for {set dj -$reach} {$dj <= $reach} {incr dj} {
        if {max(abs($di), abs($dj)) != $reach || ![info exists ::grid_free([expr {$i + $di}],[expr {$j + $dj}])]} {
          continue
        }
        set cell [expr {$i + $di}],[expr {$j + $dj}]
        lassign [cell_centre $cell] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $cell $distance]
        }
      }
    }
    if {$best ne ""} {
      return [lindex $best 0]
    }
  }
  return ""
}

# Steps over free cells from the chain's end to every cell it can reach
proc grid_distances {start} {
  array unset ::grid_distance
  set ::grid_distance($start) 0
  set queue [list $start]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [split [lindex $queue $index] ,] i j
    set next [expr {$::grid_distance($i,$j) + 1}]
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set cell [expr {$i + $di}],[expr {$j + $dj}]
      if {[info exists ::grid_free($cell)] && ![info exists ::grid_distance($cell)]} {
        set ::grid_distance($cell) $next
        lappend queue $cell
      }
    }
  }
}

# Reached cell beside a point with the shortest path, as the cell and the
# length (dbu), or nothing when the point is cut off
proc path_start {x y} {
  set i [expr {$x / $::grid_pitch}]
  set j [expr {$y / $::grid_pitch}]
  set best ""
  for {set di -2} {$di <= 2} {incr di} {
    for {set dj -2} {$dj <= 2} {incr dj} {
      set cell [expr {$i + $di}],[expr {$j + $dj}]
      if {![info exists ::grid_distance($cell)]} {
        continue
      }
      lassign [cell_centre $cell] cx cy
      set length [expr {$::grid_distance($cell) * $::grid_pitch + abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $length < [lindex $best 1]} {
        set best [list $cell $length]
      }
    }
  }
  return $best
}

# Cell centres from a start cell down to the chain's end, keeping the
# direction as long as it leads closer, so that the path has few bends
proc grid_path {start} {
  set points [list [cell_centre $start]]
  set cell   $start
  set way    {}
  while {$::grid_distance($cell) > 0} {
    lassign [split $cell ,] i j
    set want [expr {$::grid_distance($cell) - 1}]
    set moves [list {1 0} {-1 0} {0 1} {0 -1}]
    if {$way ne ""} {
      set moves [linsert $moves 0 $way]
    }
    foreach move $moves {
      lassign $move di dj
      set next [expr {$i + $di}],[expr {$j + $dj}]
      if {[info exists ::grid_distance($next)] && $::grid_distance($next) == $want} {
        set cell $next
        set way  $move
        break
      }
    }
    lappend points [cell_centre $cell]
  }
  return $points
}

# ----------------------------------------------------------------------------
# Feeds for late leaves
# ----------------------------------------------------------------------------

# A leaf buffer whose registers arrive after the window hangs at the end of
# a long unbuffered wire or a detour of the tree, and the SRAM clock buffers
# hang 55 to 140 um from the logic band. A late register below a clock
# gate makes the gate itself the leaf, since the tree builder reaches some
# gates through detours of 500 um around the pool macros. Such leaves are
# grouped by the gate above them and by an 80 um grid, and each group is
# fed by a chain of tree buffers, 50 um apart along a path over free rows,
# from the net of the same gate whose driver is early enough for the
# path's length. The chain starts beside that driver, so that a gate's
# output takes one more buffer input only. Padding then brings the group
# into the window.
proc driver_output_arrival {net} {
  if {![info exists ::net_driver($net)]} {
    return 0.0
  }
  foreach pin [[$::net_driver($net) getInst] getITerms] {
    if {[$pin isOutputSignal]} {
      return [pin_arrival $pin]
    }
  }
}

proc net_source_location {net} {
  if {[info exists ::net_driver($net)]} {
    return [[$::net_driver($net) getInst] getLocation]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Latest sink below a net of the walk
proc latest_sink {net} {
  set latest 0.0
  foreach load $::branch_loads($net) {
    lassign $load kind iterm
    if {$kind eq "sink"} {
      set arrival [pin_arrival $iterm]
    } else {
      set arrival [latest_sink $::branch_output($iterm)]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

# Buffers spread evenly along the path, the first beside the source and the
# last on the path's end. Returns the chain's buffers and nets, the last
# net feeding the leaves.
proc build_feed {net path count} {
  set along 0.0
  set lengths {}
  set previous [lindex $path 0]
  foreach point $path {
    set along [expr {$along + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    lappend lengths $along
    set previous $point
  }

  set buffers {}
  set nets    {}
  set index   0
  for {set i 0} {$i < $count} {incr i} {
    set wanted [expr {$count > 1 ? $along * $i / double($count - 1) : 0.0}]
    while {$index < [llength $path] - 1 && [lindex $lengths $index] < $wanted} {
      incr index
    }
    lassign [lindex $path $index] x y
    set buffer [odb::dbInst_create $::block $::feed_master clkfeed_$::feed_index]
    set output [odb::dbNet_create $::block clkfeednet_$::feed_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    lappend nets $output
    set net $output
    incr ::feed_index
  }
  return [list $buffers $nets]
}

proc feed_late_leaves {limit} {
  set step [expr {$::feed_step * $::dbu}]
  array unset groups
  foreach iterm $::balance_sinks {
    if {$::sink_arrival($iterm) <= $limit} {
      continue
    }
    set net [$iterm getNet]
    if {![info exists ::net_driver($net)]} {
      continue
    }
    set leaf $::net_driver($net)
    if {$::net_domain($net) ne ""} {
      set leaf [$::net_domain($net) findITerm CLK]
    }
    set input [$leaf getNet]
    set domain $::net_domain($input)
    lassign [[$leaf getInst] getLocation] x y
    set key [list $domain [expr {$x / (80 * $::dbu)}] [expr {$y / (80 * $::dbu)}]]
    if {![info exists excess($leaf)]} {
      lappend groups($key) $leaf
      set excess($leaf) 0.0
    }
    set excess($leaf) [expr {max($excess($leaf), $::sink_arrival($iterm) - $limit)}]
  }

  # Arrivals first: every edit below leaves the timing stale
  set domains {}
  foreach key [array names groups] {
    lappend domains [lindex $key 0]
    foreach leaf $groups($key) {
      set leaf_arrival($leaf) [pin_arrival $leaf]
      set sink_before($leaf)  [latest_sink $::branch_output($leaf)]
    }
  }
  foreach net [array names ::net_domain] {
    if {[lsearch -exact $domains $::net_domain($net)] >= 0} {
      set ::source_arrival($net) [driver_output_arrival $net]
    }
  }
  map_rows

  set chains {}
  foreach key [array names groups] {
    set domain [lindex $key 0]
    set leaves $groups($key)
    set sx 0
    set sy 0
    set aim ""
    set earliest ""
    foreach leaf $leaves {
      lassign [[$leaf getInst] getLocation] x y
      incr sx $x
      incr sy $y
      if {$earliest eq "" || $leaf_arrival($leaf) < $earliest} {
        set earliest $leaf_arrival($leaf)
      }
      set wanted [expr {$leaf_arrival($leaf) - $excess($leaf) - 0.5 * $::pad_window}]
      if {$aim eq "" || $wanted < $aim} {
        set aim $wanted
      }
    }
    set cx [expr {$sx / [llength $leaves]}]
    set cy [expr {$sy / [llength $leaves]}]
    set end [nearest_free $cx $cy]
    if {$end eq ""} {
      puts [format "cts_balance: %d leaves at (%.0f %.0f) have no free row within 80 um, not fed" \
        [llength $leaves] [expr {$cx / double($::dbu)}] [expr {$cy / double($::dbu)}]]
      continue
    }
    grid_distances $end

    # Latest source that still reaches the group in time
    set best ""
    set fastest ""
    foreach net [array names ::net_domain] {
      if {$::net_domain($net) ne $domain} {
        continue
      }
      if {$domain ne "" && ![info exists ::net_driver($net)]} {
        continue
      }
      set start [path_start {*}[net_source_location $net]]
      if {$start eq ""} {
        continue
      }
      lassign $start cell length
      set count [expr {1 + int(round($length / double($step)))}]
      set estimate [expr {$::source_arrival($net) + $count * $::feed_stage}]
      if {$estimate <= $aim && ($best eq "" || $estimate > [lindex $best 1])} {
        set best [list $net $estimate $count $cell $length]
      }
      if {$fastest eq "" || $estimate < [lindex $fastest 1]} {
        set fastest [list $net $estimate $count $cell $length]
      }
    }

    # Failing the aim, the fastest feed serves if it gains a quarter stage
    if {$best eq ""} {
      if {$fastest eq "" || [lindex $fastest 1] > $earliest - 0.25 * $::feed_stage} {
        continue
      }
      set best $fastest
    }
    lassign $best net estimate count start length
    lassign [build_feed $net [grid_path $start] $count] buffers nets
    foreach leaf $leaves {
      set old_net($leaf) [$leaf getNet]
      $leaf disconnect
      $leaf connect [lindex $nets end]
    }
    lappend chains [list $leaves $buffers $nets]
    lassign [cell_centre $end] x y
    puts [format "cts_balance: %d leaves at (%.0f %.0f) fed by %d buffers over %.0f um from %s, about %.1f ps" \
      [llength $leaves] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $count \
      [expr {$length / double($::dbu)}] [$net getName] $estimate]
  }
  legalize_tree

  # A chain whose leaves or their latest sinks arrive later than before it
  # is taken out again: its leaves go back to their old nets and its
  # buffers and nets are destroyed. The estimate misses slews, loads and
  # the legalizer's moves.
  sta::worst_slack -max
  set kept   0
  set undone 0
  set buffers_kept 0
  foreach chain $chains {
    lassign $chain leaves buffers nets
    set later 0.0
    set before ""
    set after  ""
    foreach leaf $leaves {
      set arrival [pin_arrival $leaf]
      set latest  [latest_sink $::branch_output($leaf)]
      set later   [expr {max($later, $arrival - $leaf_arrival($leaf), $latest - $sink_before($leaf))}]
      set before  [expr {$before eq "" ? $sink_before($leaf) : max($before, $sink_before($leaf))}]
      set after   [expr {$after eq "" ? $latest : max($after, $latest)}]
    }
    set name [format "%s to %s" [[lindex $buffers 0] getName] [[lindex $buffers end] getName]]
    if {$later > 0.0} {
      foreach leaf $leaves {
        $leaf disconnect
        $leaf connect $old_net($leaf)
      }
      foreach buffer $buffers {
        odb::dbInst_destroy $buffer
      }
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr undone
      puts [format "cts_balance: chain %s undone, latest sink %.1f ps against %.1f ps before" $name $after $before]
    } else {
      incr kept
      incr buffers_kept [llength $buffers]
      puts [format "cts_balance: chain %s kept, latest sink %.1f ps against %.1f ps before" $name $after $before]
    }
  }
  puts "cts_balance: $buffers_kept feed buffers in $kept chains kept, $undone chains undone"
  remove_idle_buffers
  estimate_parasitics -placement
}

# Tree buffers left without a load once their leaves are fed elsewhere,
# with the tree builder's dummy loads on their nets
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![regexp {^(clkbuf_|clkfeed_|wire|max_length)} [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {![info exists ::net_domain($net)]} {
        continue
      }
      set dummies {}
      set loads   0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match clkload* [$load getName]]} {
          lappend dummies $load
        } else {
          incr loads
        }
      }
      if {$loads} {
        continue
      }
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  puts "cts_balance: $removed idle tree buffers removed"
}

# Feeds and pads are placed on their targets, which can lie on a macro.
# They are legalized before the next pass times them: in run r45 a feed
# chain timed at 925 ps reached its leaves at 1,246 ps after the stage's
# last legalization moved it.
proc legalize_tree {} {
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

# Arrival at every sink, and the earliest and latest
proc time_sinks {} {
  balance_walk $::balance_clock
  array unset ::sink_arrival
  sta::worst_slack -max
  set late 0.0
  set early ""
  foreach iterm $::balance_sinks {
    set arrival [pin_arrival $iterm]
    set ::sink_arrival($iterm) $arrival
    set late [expr {max($late, $arrival)}]
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
  }
  return [list $early $late]
}

set ::pad_index 0
set ::pad_delay $::env(CTS_PAD_DELAY)
for {set pass 1} {$pass <= $::pad_passes} {incr pass} {
  lassign [time_sinks] early late
  set ::pad_low [expr {$late - $::pad_window}]
  puts [format "cts_balance: pass %d, %d sinks from %.1f to %.1f ps, padding up to %.1f ps" \
    $pass [llength $::balance_sinks] $early $late $::pad_low]
  if {$pass <= $::feed_passes} {
    if {$pass == 1} {
      set registers {}
      foreach iterm $::balance_sinks {
        lappend registers $::sink_arrival($iterm)
      }
      set registers [lsort -real $registers]
      set limit [lindex $registers [expr {int([llength $registers] * $::feed_quantile)}]]
    }
    array unset ::source_arrival
    feed_late_leaves $limit
    continue
  }

  array unset ::branch_need
  net_need $::balance_root
  set ::pad_chains 0
  set ::pad_count  0
  place_pads $::balance_root 0.0
  puts "cts_balance: pass $pass, $::pad_count pad buffers in $::pad_chains chains"
  if {$::pad_count == 0} {
    break
  }
  legalize_tree
}

lassign [time_sinks] early late
puts [format "cts_balance: balanced and legalized, %d sinks from %.1f to %.1f ps" [llength $::balance_sinks] $early $late]
