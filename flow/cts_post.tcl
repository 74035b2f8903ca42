# ----------------------------------------------------------------------------
# cts_post.tcl    SRAM clocks, branch balance, scan order, repair, reports
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets below a clock net that clock registers, through the tree's buffers
# and inverters; clock gates end the walk.
proc register_leaves {net} {
  set leaves {}
  set queue  [list $net]
  set seen   [dict create]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM takes a buffer beside its clock pin, driven from the net above
# the register leaf of its own clock whose driver is nearest, so that the
# buffer stands at the leaf's level. A clock pin hung on the leaf itself
# saw 700 ps of slew over the 100 um from the band. A clock without
# registers keeps its SRAMs.
set core  [$block getCoreArea]
set alone {}
set index 0
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach item $::sram_clocks {
  lassign $item iterm root
  set inst [$iterm getInst]
  set box  [$iterm getBBox]
  set best ""
  set near 0
  if {![info exists leaves_of($root)]} {
    set leaves_of($root) [register_leaves $root]
  }
  foreach leaf $leaves_of($root) {
    lassign [net_driver_location $leaf] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $near} {
      set best $leaf
      set near $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $root
    lappend alone [$inst getName]
    continue
  }

  set parent $root
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set parent [[[$driver getInst] findITerm A] getNet]
    }
  }

  # Beside the pin edge, outside the macro. The buffer is made in the
  # database: the resizer's insert_buffer stops here with EST-0104, as the
  # tree step left the parasitics estimated.
  set side   [expr {[$inst getOrient] eq "MY" ? 2 * $dbu : -2 * $dbu}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2 + $side}] [expr {min([$box yMin], [$core yMax] - 270)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %-40s from %-40s %6.1f um" [$inst getName] [$parent getName] [expr {$near / double($dbu)}]]
  incr index
}
if {[llength $alone]} {
  puts "cts_post: SRAMs left on their own clock net, which clocks no register: $alone"
}

global_connect

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

set ::balance_clock clk
source $::env(FLOW_DIR)/cts_balance.tcl

# A level whose clock wires route uncongested on a known layer times them
# on that layer's resistance rather than the platform's clock wire
if {[env_var_exists_and_non_empty CTS_CLOCK_LAYER]} {
  set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
}

# ----------------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------------

# The top's chains run through both partitions and keep their placement
# order
if {$::env(DESIGN_NAME) ne "salina_sar"} {
  source $::env(FLOW_DIR)/scan_order.tcl
}

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the constraints
# find once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slack at both corners, then skew, latency and the worst paths unless
# brief is set
proc clock_report {file title {brief 0}} {
  set channel [open $file w]
  puts $channel $title
  foreach corner {slow fast} {
    puts $channel [format "%-6s setup WNS %9.1f ps  TNS %12.1f ps  hold WNS %9.1f ps  hold TNS %10.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $channel
  if {$brief} {
    puts [exec cat $file]
    return
  }
  report_clock_skew -setup -digits 1 >> $file
  report_clock_skew -hold -digits 1 >> $file
  report_clock_latency -digits 1 >> $file
  report_checks -path_delay max -group_path_count 1 -format end >> $file
  report_checks -path_delay min -group_path_count 1 -format end >> $file
  report_checks -path_delay max -fields {cap slew fanout} -digits 1 >> $file
  report_checks -path_delay min -fields {cap slew fanout} -digits 1 >> $file
  puts [exec cat $file]
}

# The balanced tree before repair, so that the skew check can read the
# tree apart from the repair's changes
write_db $::env(RESULTS_DIR)/4_1_balanced.odb

if {$::env(CTS_REPAIR)} {
  clock_report $::env(REPORTS_DIR)/4_cts_before_repair.rpt "Clock tree built, before repair"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The tree builder clones clock gates to their sink clusters and leaves each
# clone's enable net as one wire, which on sar_ingress's trial tree reached
# a clone through 3.75 ns of slew (run r37). The electrical repair buffers
# those nets whatever the timing repair does.
repair_design -verbose

# Both repairs are bounded. Setup works on the worst endpoint of each pass
# alone and stops after CTS_SETUP_PASSES passes: with 5% of the violating
# endpoints in each pass (-repair_tns 5) it made no progress on
# sar_egress's worst path in 47 minutes (run r39), and the misses left are
# the RTL's and the floorplan's. Hold is repaired at both corners with at
# most CTS_HOLD_BUFFERS percent of the cells added as buffers. Each
# repair's run time is printed.
if {$::env(CTS_REPAIR)} {
  set start [clock seconds]
  repair_timing -setup -repair_tns 0 -max_passes $::env(CTS_SETUP_PASSES) -skip_gate_cloning -verbose
  puts [format "cts_post: setup repair took %d s" [expr {[clock seconds] - $start}]]
  set start [clock seconds]
  # The buffer bound ends the repair with an error (RSZ-0060); the buffers
  # already inserted stay, and the stage goes on with the hold left over
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent $::env(CTS_HOLD_BUFFERS) -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "cts_post: hold repair stopped at its bound of $::env(CTS_HOLD_BUFFERS)% buffers"
  }
  puts [format "cts_post: hold repair took %d s" [expr {[clock seconds] - $start}]]
} else {
  puts "cts_post: NOTE timing repair skipped, CTS_REPAIR is 0"
}

# The SRAM buffers stand in the pin channels by the north edge, up to
# 30 um from the nearest free site. The placement stage's arguments are not
# in the environment here.
detailed_placement -max_displacement {100 100}
check_placement -verbose
estimate_parasitics -placement

# Without repair the tree is as in the first report, and a brief one saves
# ten minutes
clock_report $::env(REPORTS_DIR)/4_cts.rpt "Clock tree built, repair $::env(CTS_REPAIR)" [expr {!$::env(CTS_REPAIR)}]

# Last, since no resizer command follows in this session
if {$::env(DESIGN_NAME) ne "salina_sar"} {
  puts [format "cts_post: %d placement buffers of the old scan order removed" [scan_remove_buffers]]
}
