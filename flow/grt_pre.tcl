# ----------------------------------------------------------------------------
# grt_pre.tcl    routing layers and their adjustments
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# The platform holds back a quarter of every layer. The placement of r15
# had 13 to 17% of its tiles over capacity in the placer's estimate, and
# global routing of r11 still overflowed after six passes, so less is held
# back, least on the upper layers, whose tracks the cells' pins do not use.
# The vertical layers hold nothing back above M3: every pin of two pool
# macros leaves north through their 20 um channel, and with the macros
# closed to vertical wires 47 of them overflowed there (run r39), while
# the partitions use under 15% of M5 and M7.
#                                    layer  share of tracks held back
set_global_routing_layer_adjustment  M2     0.20
set_global_routing_layer_adjustment  M3     0.10
set_global_routing_layer_adjustment  M4     0.10
set_global_routing_layer_adjustment  M5     0.00
set_global_routing_layer_adjustment  M6     0.10
set_global_routing_layer_adjustment  M7     0.00

# Over each SRAM the macro grid's stacks from M4 to M8 lie along the M8
# straps as bars on M5 to M7, which no vertical wire crosses. Global routing
# still took the read data of the pool banks straight over the macros and
# left them in tiles with no M5 track (131 of 13.3 million in run r39), so
# vertical signal layers over the macros are closed and those wires leave
# by the pin channels. The 2 um margin along each edge, which the grid keeps
# free of bars, stays open: with 1 um, 44 wires still crossed closed tiles
# at the top of two pool macros beside their crowded channel (run r39).
# The SRAMs alone are closed: at the top the partitions are blocks too, and
# closing M7 over them would shut the corridors that the top's floorplan
# leaves open.
set block  [ord::get_db_block]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set closed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M5 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]
  }
  incr closed
}
puts "grt_pre: M5 and M7 closed over $closed SRAMs"

# The tree's nets carry double spacing. On this placement global routing
# took the rule off the congested clock nets a few at a time, and began its
# overflow passes again after each round (two rounds of 50 minutes in run
# r16, and a third had begun), so the rule is taken off every net here.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "grt_pre: non-default rule taken off $released nets"

# The stage's incremental routes after power recovery and repair carry no
# -allow_congestion, so with overflow left they stop the stage after the main
# route has finished (GRT-0116, run r16). While the main route allows
# congestion, they do too.
if {[lsearch $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 && [info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {[lsearch $args -end_incremental] >= 0 && [lsearch $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::global_route_stock {*}$args]
  }
}
