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
# Feeds for late leaves
# ----------------------------------------------------------------------------

# A leaf buffer whose registers arrive after the window hangs at the end of
# a long unbuffered wire or a detour of the tree, and the SRAM clock buffers
# hang 55 to 140 um from the logic band. A late register below a clock
# gate makes the gate itself the leaf, since the tree builder reaches some
# gates through detours of 500 um around the pool macros. Such leaves are
# grouped by the gate above them and by an 80 um grid, and each group is
# fed by a chain of tree buffers, 50 um apart, from the net of the same
# gate whose driver is early enough for the chain's length. The chain
# starts beside that driver, so that a gate's output takes one more buffer
# input only. Padding then brings the group into the window.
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

proc build_feed {net from to count} {
  lassign $from sx sy
  lassign $to tx ty
  set length [expr {abs($tx - $sx) + abs($ty - $sy)}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$count > 1 ? $length * $i / double($count - 1) : 0.0}]
    if {$along <= abs($tx - $sx)} {
      set x [expr {$sx + ($tx > $sx ? 1 : -1) * $along}]
      set y $sy
    } else {
      set x $tx
      set y [expr {$sy + ($ty > $sy ? 1 : -1) * ($along - abs($tx - $sx))}]
    }
    set buffer [odb::dbInst_create $::block $::feed_master clkfeed_$::feed_index]
    set output [odb::dbNet_create $::block clkfeednet_$::feed_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net $output
    incr ::feed_index
  }
  return $net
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
    }
  }
  foreach net [array names ::net_domain] {
    if {[lsearch -exact $domains $::net_domain($net)] >= 0} {
      set ::source_arrival($net) [driver_output_arrival $net]
    }
  }

  set chains 0
  set buffers 0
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
    set target [list [expr {$sx / [llength $leaves]}] [expr {$sy / [llength $leaves]}]]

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
      lassign [net_source_location $net] x y
      lassign $target tx ty
      set length [expr {abs($tx - $x) + abs($ty - $y)}]
      set count [expr {1 + int(round($length / double($step)))}]
      set estimate [expr {$::source_arrival($net) + $count * $::feed_stage}]
      if {$estimate <= $aim && ($best eq "" || $estimate > [lindex $best 1])} {
        set best [list $net $estimate $count [list $x $y]]
      }
      if {$fastest eq "" || $estimate < [lindex $fastest 1]} {
        set fastest [list $net $estimate $count [list $x $y]]
      }
    }

    # Failing the aim, the fastest feed serves if it gains a quarter stage
    if {$best eq ""} {
      if {$fastest eq "" || [lindex $fastest 1] > $earliest - 0.25 * $::feed_stage} {
        continue
      }
      set best $fastest
    }
    lassign $best net estimate count from
    set end [build_feed $net $from $target $count]
    foreach leaf $leaves {
      $leaf disconnect
      $leaf connect $end
    }
    incr chains
    incr buffers $count
    puts [format "cts_balance: %d leaves at (%.0f %.0f) fed by %d buffers from %s, about %.1f ps" \
      [llength $leaves] [expr {[lindex $target 0] / double($::dbu)}] [expr {[lindex $target 1] / double($::dbu)}] \
      $count [$net getName] $estimate]
  }
  puts "cts_balance: $buffers feed buffers in $chains chains"
  remove_idle_buffers
  legalize_tree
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
