# ----------------------------------------------------------------------------
# eco_b.tcl    revision B by ECO on the top's database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start  $::env(ECO_B_START)
set output $::env(ECO_B_RESULTS)
set report $::env(ECO_B_REPORT)
file mkdir $output [file dirname $report]

read_db $start
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# State of the start database
# ----------------------------------------------------------------------------

set routed 0
set guided 0
set clocked 0
set looked 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [incr looked] > 2000} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  if {[llength [$net getGuides]] > 0} {
    set guided 1
  }
}
if {$routed} {
  set guided 1
}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set clocked 1
    break
  }
}

set egress_macro [$block findInst u_egress]
if {$egress_macro eq "NULL" || ![[$egress_macro getMaster] isBlock]} {
  error "eco_b: $start has no sar_egress macro u_egress"
}

# ----------------------------------------------------------------------------
# Standard cells of the three levels
# ----------------------------------------------------------------------------

proc standard_cell {master} {
  expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc partition_cells {path name} {
  if {![file exists $path]} {
    error "eco_b: no database of $name at $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set partition [[$database getChip] getBlock]
  if {[$partition getName] ne $name} {
    error "eco_b: $path holds [$partition getName], not $name"
  }
  set count 0
  foreach inst [$partition getInsts] {
    if {[standard_cell [$inst getMaster]]} {
      incr count
    }
  }
  odb::dbDatabase_destroy $database
  return $count
}

set top_cells 0
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fillers and decaps that fill_cells placed go with remove_fillers
  if {[string match FILLER* [$master getName]] || [string match FILLER_* [$inst getName]]} {
    continue
  }
  if {[standard_cell $master]} {
    incr top_cells
  }
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set ingress_cells [partition_cells $::env(ECO_B_INGRESS_ODB) sar_ingress]
set egress_cells  [partition_cells $::env(ECO_B_EGRESS_ODB) sar_egress]
set cells [expr {$top_cells + $ingress_cells + $egress_cells}]
puts "eco_b: $start, $top_cells standard cells in the top, routed $routed, global routes $guided, clock tree $clocked"
puts "eco_b: $ingress_cells in sar_ingress ($::env(ECO_B_INGRESS_ODB)), $egress_cells in sar_egress ($::env(ECO_B_EGRESS_ODB)), $cells in all"

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built $clocked
read_sdc $::env(PROJECT_DIR)/constraints/func_b.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$clocked} {
  set_propagated_clock [all_clocks]
}

# Sign-off's SPEF of the start times only the start; edited nets are
# estimated from their global routes.
proc parasitics {{first 0}} {
  global guided
  if {$first && [info exists ::env(ECO_B_SPEF)] && $::env(ECO_B_SPEF) ne ""} {
    read_spef $::env(ECO_B_SPEF)
  } elseif {$guided} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set egress_ports [get_ports {egr_valid egr_trib[*] egr_sof egr_lost egr_data[*]}]
set fabric_in    [get_ports {fab_tx_credit[*] fab_rx_valid[*] fab_rx_sof[*] fab_rx_data[*] fab_peer_up[*]}]
set fabric_out   [get_ports {fab_tx_valid[*] fab_tx_sof[*] fab_tx_data[*] fab_rx_credit[*] fab_up[*]}]

# Worst slack and failing ports of one group at the revision B budgets
proc port_slack {ports direction} {
  set worst ""
  set failing 0
  foreach path [find_timing_paths -$direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  return [list $worst $failing]
}

proc port_table {title} {
  global egress_ports fabric_in fabric_out
  set lines [list $title [format "  %-12s %10s %8s" group "WNS ps" failing]]
  foreach {group ports direction} [list egress_out $egress_ports to fabric_in $fabric_in from fabric_out $fabric_out to] {
    lassign [port_slack $ports $direction] worst failing
    lappend lines [format "  %-12s %10.1f %8d" $group $worst $failing]
  }
  return [join $lines \n]
}

parasitics 1
set table_before [port_table "Port slack at the revision B budgets, pins of revision A"]
puts $table_before

# ----------------------------------------------------------------------------
# Open the routed database
# ----------------------------------------------------------------------------

if {$routed} {
  remove_fillers
}
if {$guided} {
  source $::env(FLOW_DIR)/grt_pre.tcl
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Egress pins
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pins_b.tcl

# ----------------------------------------------------------------------------
# egr_valid gate beside its pin
# ----------------------------------------------------------------------------

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_b: [$net getName] has no driving cell"
}

proc buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

proc flop {inst} {
  regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]
}

# The cell at the head of a chain of buffers and inverters that ends on net
proc source_iterm {net} {
  set iterm [driver_iterm $net]
  while {![[[$iterm getInst] getMaster] isBlock] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
    set iterm [driver_iterm [[[$iterm getInst] findITerm A] getNet]]
  }
  return $iterm
}

# egr_valid is sar_egress's valid flop ANDed in the top with the inverse of
# the core reset's copy 19. The gate, and its output buffer if placement
# added one, move beside the new pin. Both count as moved cells.
set valid_port [$block findBTerm egr_valid]
set moving {}
set valid_gate [[driver_iterm [$valid_port getNet]] getInst]
while {[buffer $valid_gate]} {
  lappend moving $valid_gate
  set valid_gate [[driver_iterm [[$valid_gate findITerm A] getNet]] getInst]
}
set valid_input ""
set reset_input ""
foreach iterm [$valid_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set head [source_iterm [$iterm getNet]]
  if {[$head getInst] eq $egress_macro && [[$head getMTerm] getName] eq "egr_valid"} {
    set valid_input $iterm
  } elseif {[flop [$head getInst]]} {
    set reset_input $iterm
    set reset_flop [$head getInst]
  }
}
if {[flop $valid_gate] || $valid_input eq "" || $reset_input eq ""} {
  error "eco_b: [$valid_gate getName] driving egr_valid is not the gate of sar_egress's egr_valid and a reset flop"
}
set moving [linsert $moving end $valid_gate]
puts "eco_b: egr_valid gate [$valid_gate getName] ([[$valid_gate getMaster] getName]), reset from [$reset_flop getName], buffers [lmap inst [lrange $moving 0 end-1] {$inst getName}]"

set pin_box [[lindex [$valid_port getBPins] 0] getBBox]
set x [$pin_box xMin]
foreach inst $moving {
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Top margin
# ----------------------------------------------------------------------------

# The margin's rows lie west of sar_egress and south of it, below its north
# edge, and stop short of the partition by the row halo. The rows south of
# it run under its whole width, and the short rows at the corner belong to
# the west margin.
set egress_box [$egress_macro getBBox]
set west_x1  ""
set south_y1 ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$egress_box yMin] && [$box xMax] > [$egress_box xMin]} {
    if {$south_y1 eq "" || [$box yMax] > $south_y1} {
      set south_y1 [$box yMax]
    }
  } elseif {[$box xMax] <= [$egress_box xMin] && [$box yMax] <= [$egress_box yMax]} {
    if {$west_x1 eq "" || [$box xMax] > $west_x1} {
      set west_x1 [$box xMax]
    }
  }
}
if {$west_x1 eq "" || $south_y1 eq ""} {
  error "eco_b: no rows in the top margin west and south of sar_egress"
}
set west_x0  [$core xMin]
set south_y0 [$core yMin]
puts "eco_b: margin rows x [expr {$west_x0 / double($dbu)}] to [expr {$west_x1 / double($dbu)}] um west of sar_egress, y [expr {$south_y0 / double($dbu)}] to [expr {$south_y1 / double($dbu)}] um south of it"

proc in_margin {box} {
  global west_x1 south_y1 egress_box
  expr {[$box yMax] <= $south_y1 || ([$box xMax] <= $west_x1 && [$box yMax] <= [$egress_box yMax])}
}

# ----------------------------------------------------------------------------
# Repeaters in the margin
# ----------------------------------------------------------------------------

# Each wire runs west from its source to a lane of the west margin, south
# to a lane of the south margin, east to its pin and down. The lanes nest
# in the pin order, bit 0 innermost, and the repeaters are spread evenly
# along that path at most ECO_B_WIRE_UM apart. The resizer is not used,
# because it places repeaters on the straight line between the ends, which
# runs over sar_egress.
set lanes [llength $egress]
set wire_limit [expr {$::env(ECO_B_WIRE_UM) * $dbu}]
set repeater $::env(ECO_B_REPEATER)
set repeater_width [[[ord::get_db] findMaster $repeater] getWidth]

proc point_along {path distance} {
  set index 0
  while {$index + 3 < [llength $path]} {
    lassign [lrange $path $index [expr {$index + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $index + 5 >= [llength $path]} {
      set share [expr {$length == 0 ? 0.0 : min(1.0, $distance / double($length))}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set distance [expr {$distance - $length}]
    incr index 2
  }
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco_b: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place"
  }
  list $x $y
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
}

proc timing_net {net} {
  set found [get_nets -quiet [$net getName]]
  if {[llength $found] != 1 || [sta::sta_to_db_net [lindex $found 0]] ne $net} {
    error "eco_b: the timer does not find net [$net getName]"
  }
  return $found
}

# The dont_touch of the driver is lifted for each insertion, because
# insert_buffer refuses a net whose driver is dont_touch (RSZ-3003).
proc repeat_net {net sink_x sink_y lane} {
  global dbu lanes wire_limit repeater repeater_width west_x0 west_x1 south_y0 south_y1
  lassign [location [driver_iterm $net]] source_x source_y
  set lane_x [expr {round($west_x1 - ($lane + 0.5) * ($west_x1 - $west_x0) / double($lanes))}]
  set lane_y [expr {round($south_y1 - ($lane + 0.5) * ($south_y1 - $south_y0) / double($lanes))}]
  set path [list $source_x $source_y $lane_x $source_y $lane_x $lane_y $sink_x $lane_y $sink_x $sink_y]
  set length 0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {int(ceil($length / double($wire_limit))) - 1}]
  set added {}
  for {set index 1} {$index <= $count} {incr index} {
    lassign [point_along $path [expr {$length * $index / double($count + 1)}]] x y
    if {$y > $south_y1} {
      set x [expr {min($x, $west_x1 - $repeater_width)}]
    }
    set driver [[driver_iterm $net] getInst]
    set touch [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    set inst [insert_buffer -buffer_cell $repeater -net [timing_net $net] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_b_repeater -net_name eco_b_net]
    $driver setDoNotTouch $touch
    lappend added [sta::sta_to_db_inst $inst]
  }
  return $added
}

# insert_buffer legalises each new cell on the detailed placer's grid, which
# a session has only after a detailed_placement: without one the first
# insertion stopped in pointOffMacro (signal 8, run r56). One pass with every
# cell locked sets the grid up and moves nothing.
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $status [$inst getName]]
}

# Only the touched nets may change: every other cell and net is dont_touch.
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}

set touched [dict create]
set port_repeaters {}
set lane 0
foreach name $egress {
  set net [[$block findBTerm $name] getNet]
  dict set touched $net 1
  $net setDoNotTouch 0
  if {$name ne "egr_valid"} {
    lassign [pin_location [lindex [$net getBTerms] 0]] x y
    set port_repeaters [concat $port_repeaters [repeat_net $net $x $y $lane]]
  }
  incr lane
}
set gate_repeaters {}
foreach iterm [list $valid_input $reset_input] {
  set net [$iterm getNet]
  dict set touched $net 1
  $net setDoNotTouch 0
  lassign [location $iterm] x y
  set gate_repeaters [concat $gate_repeaters [repeat_net $net $x $y [expr {$lanes - 1}]]]
}

foreach object $held {
  $object setDoNotTouch 0
}
parasitics
set table_buffered [port_table "Port slack at the revision B budgets, pins of revision B, with the repeaters"]
puts $table_buffered

# ----------------------------------------------------------------------------
# Legalization of the new cells
# ----------------------------------------------------------------------------

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[lsearch -exact $moving $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lsearch -exact $moving $inst] < 0} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 3]
  }
}

set outside {}
foreach inst [concat $added $moving] {
  if {![in_margin [$inst getBBox]]} {
    lappend outside "[$inst getName] at [lmap value [$inst getLocation] {format %.3f [expr {$value / double($dbu)}]}]"
  }
}
if {[llength $outside] > 0} {
  error "eco_b: [llength $outside] cells outside the top margin: [join [lrange $outside 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Cells added and moved against the limit
# ----------------------------------------------------------------------------

set moved 0
dict for {name place} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_b: $name of revision A is gone"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
    if {[lsearch -exact $moving $inst] < 0} {
      error "eco_b: $name of revision A moved"
    }
    incr moved
  }
}
set limit  $::env(ECO_B_LIMIT_PCT)
set share  [expr {100.0 * ([llength $added] + $moved) / $cells}]
set counts [join [list \
  "Cells added and moved against the $cells standard cells of the three levels ($top_cells top, $ingress_cells sar_ingress, $egress_cells sar_egress)" \
  [format "  %-32s %8d" "repeaters on the egress port nets" [llength $port_repeaters]] \
  [format "  %-32s %8d" "repeaters on the gate's inputs" [llength $gate_repeaters]] \
  [format "  %-32s %8d" "other cells added" [expr {[llength $added] - [llength $port_repeaters] - [llength $gate_repeaters]}]] \
  [format "  %-32s %8d" "cells moved" $moved] \
  [format "  %-32s %7.3f%% of at most %s%%" "added and moved" $share $limit]] \n]
puts $counts
if {$share > $limit} {
  puts "eco_b: FAIL. [llength $added] cells added and $moved moved, [format %.3f $share]% of the standard cells against $limit%"
  exit 1
}
check_placement

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

foreach inst [concat $moving $added] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [$iterm getNet] 1
    }
  }
}

if {$guided} {
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
}
if {$routed} {
  # The layers come from set_routing_layers in grt_pre.tcl: this
  # detailed_route refuses -bottom_routing_layer (DRT-0509, run r48)
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(REPORTS_DIR)/eco_b_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

set steps "placement estimate"
if {$guided} {
  set steps "[dict size $touched] nets global-routed again"
}
if {$routed} {
  append steps " and detail-routed"
} else {
  append steps ", no detailed routing (the start is not detail-routed)"
}

parasitics
set table_after [port_table "Port slack at the revision B budgets, after routing ($steps)"]
append table_after \n[format "  %-12s %10.1f ps, TNS %.1f ps" "top WNS" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $table_after

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $output/eco_b.odb
write_verilog $output/eco_b.v

set channel [open $report w]
puts $channel "Revision B ECO on $start\n"
puts $channel "$table_before\n\n$table_buffered\n\n$table_after\n\n$counts\n"
puts $channel "Moved: [join [lmap inst $moving {list [$inst getName] [[$inst getMaster] getName]}] {, }]"
puts $channel "Reset of the gate from [$reset_flop getName]\n"
close $channel
report_checks -path_delay max -to $egress_ports -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -to [get_ports {egr_trib[*] egr_sof egr_lost egr_data[*]}] -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
foreach pin [get_pins -of_objects [get_cells [$valid_gate getName]] -filter "direction == input"] {
  report_checks -path_delay max -through $pin -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
