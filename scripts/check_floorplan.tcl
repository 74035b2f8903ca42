# ----------------------------------------------------------------------------
# check_floorplan.tcl    level against its floorplan and scan targets
# ----------------------------------------------------------------------------

# Run through the flow's make target, which gives the level in DESIGN_NAME,
# the flow's settings in the environment and the database in CHECK_ODB.
# Exits 1 on any miss, and on anything it needs that is missing.

set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "check_floorplan: $::env(DESIGN_NAME) $::failures failed"
    exit 1
  }
  puts "check_floorplan: $::env(DESIGN_NAME) all passed"
  exit 0
}

# ----------------------------------------------------------------------------
# Level and settings
# ----------------------------------------------------------------------------

if {![info exists ::env(DESIGN_NAME)]} {
  set ::env(DESIGN_NAME) ""
}
set level $::env(DESIGN_NAME)
set partition [expr {$level in {sar_ingress sar_egress}}]
verdict [expr {$partition || $level eq "salina_sar"}] "level '$level' is sar_ingress, sar_egress or salina_sar"

set needed {CHECK_ODB CHECK_LEGAL RESULTS_DIR DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER
            MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}
if {$partition} {
  lappend needed CORRIDOR_X SCAN_CLK_CHAINS
} else {
  lappend needed INGRESS_ORIGIN EGRESS_ORIGIN
}
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict 0 "setting $name is given"
  }
}
if {[info exists ::env(CHECK_ODB)] && ![file exists $::env(CHECK_ODB)]} {
  verdict 0 "database $::env(CHECK_ODB) exists"
}
if {$failures} {
  puts "check_floorplan: nothing judged without the level, its settings and its database"
  finish
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {x0 y0 x1 y1 box} {
  return [expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}]
}

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# Outline as the flow gives it
set die_box  [list [um [$die xMin]] [um [$die yMin]] $die_x1 $die_y1]
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach {name box} [list DIE_AREA $die_box CORE_AREA $core_box] {
  set same [expr {[llength $::env($name)] == 4}]
  foreach given $::env($name) actual $box {
    if {![string is double -strict $given] || abs($given - $actual) > 0.001} {
      set same 0
    }
  }
  verdict $same "$name ($::env($name)) is the database's ($box)"
}

# Signal layers and macro halos
verdict [expr {$::env(MIN_ROUTING_LAYER) eq "M2"}] "signal routing starts at $::env(MIN_ROUTING_LAYER) (M2)"
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "signal routing ends at $::env(MAX_ROUTING_LAYER) (M7)"
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
if {$::env(DESIGN_NAME) eq "salina_sar"} {
  verdict [expr {$halo_x == 2.2 && $halo_y == 2.2}] "partition row halos $halo_x by $halo_y um (2.2 by 2.2, no row sliver beside a partition)"
} else {
  verdict [expr {$halo_x == 2 && $halo_y == 2}] "macro row halos $halo_x by $halo_y um (2 by 2, as the macro grid assumes)"
}

if {$partition} {
  verdict [expr {$::env(SCAN_CLK_CHAINS) == 8}] "$::env(SCAN_CLK_CHAINS) clk scan chains set (8)"
  set corridor_x $::env(CORRIDOR_X)
  verdict [expr {$corridor_x >= 10.0 && $corridor_x <= $die_x1 - 10.0}] "M7 corridor at x $corridor_x lies in the outline"
} else {
  set origins [dict create u_ingress $::env(INGRESS_ORIGIN) u_egress $::env(EGRESS_ORIGIN)]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Each partition is sized for 47% from its own synthesis. The top has no
# starting utilization of its own: its core holds the two partitions, the
# channel and the margins, so its figure is reported only.
set synth_odb $::env(RESULTS_DIR)/1_synth.odb
if {![file exists $synth_odb]} {
  verdict 0 "synthesis database $synth_odb exists"
} else {
  set synth [odb::dbDatabase_create]
  odb::read_db $synth $synth_odb
  set cell_area  0.0
  set block_area 0.0
  foreach inst [[[$synth getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$partition || ![$master isBlock]} {
      set cell_area [expr {$cell_area + $area}]
    } else {
      set block_area [expr {$block_area + $area}]
    }
  }
  odb::dbDatabase_destroy $synth
  if {$partition} {
    set start [expr {100.0 * $cell_area / $core_area}]
    verdict [expr {abs($start - 47.0) <= 2.0}] \
      [format "starting utilization %.1f%% (47%% +- 2): %.0f um2 of cells and macros in %.0f um2 of core" $start $cell_area $core_area]
  } else {
    set free [expr {$core_area - $block_area}]
    puts [format "NOTE  top cells %.0f um2 in the %.0f um2 of core outside the partitions (%.1f%%), no target" \
      $cell_area $free [expr {100.0 * $cell_area / $free}]]
  }
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "NOTE  standard cells now %.0f um2" $placed_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set covers {}
foreach blockage [$block getBlockages] {
  lappend covers [$blockage getBBox]
}

# Macros of the level by instance name and master, and the core edge that
# their row stands against
switch $level {
  sar_ingress {
    set expected {}
    foreach name {u_residue_0 u_residue_1 u_asm_0 u_asm_1 u_asm_2 u_asm_3 u_asm_4 u_asm_5 u_asm_6 u_asm_7} {
      lappend expected $name fakeram7_64x256
    }
    lappend expected u_ictx fakeram7_128x64
    set row_edge north
  }
  sar_egress {
    set expected {}
    for {set bank 0} {$bank < 8} {incr bank} {
      lappend expected u_pool_$bank fakeram7_256x256
    }
    lappend expected u_tag_0 fakeram_256x64 u_tag_1 fakeram_256x64 u_ectx fakeram7_128x64 u_loop fakeram7_128x64
    set row_edge south
  }
  default {
    set expected {u_ingress sar_ingress u_egress sar_egress}
    set row_edge ""
  }
}

set named {}
foreach {name master} $expected {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && ([$inst getName] eq $name || [string match *${name}.* [$inst getName]])} {
      lappend found $inst
    }
  }
  verdict [expr {[llength $found] == 1}] "macro $name ($master) found once ([llength $found])"
  if {[llength $found] == 1} {
    dict set named $name [lindex $found 0]
  }
}
set count [expr {[llength $expected] / 2}]
verdict [expr {[llength $macros] == $count}] "$count macros in the level ([llength $macros])"

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  verdict [expr {[um [$box xMin]] >= $core_x0 && [um [$box yMin]] >= $core_y0 && [um [$box xMax]] <= $core_x1 \
    && [um [$box yMax]] <= $core_y1}] "$name lies in the core"
}

set overlap {}
foreach a $macros {
  foreach b $macros {
    set abox [$a getBBox]
    if {$a ne $b && [overlaps [um [$abox xMin]] [um [$abox yMin]] [um [$abox xMax]] [um [$abox yMax]] [$b getBBox]]} {
      lappend overlap [$a getName]
    }
  }
}
verdict [expr {![llength $overlap]}] "no two macros overlap ([llength [lsort -unique $overlap]] overlapping)"

# The side of a macro that its signal pins lie on, from their placed shapes
proc pin_side {inst} {
  set box   [$inst getBBox]
  set near  [expr {round(0.5 * $::dbu)}]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < $near} {
      lappend sides west
    } elseif {[$box xMax] - [$pin xMax] < $near} {
      lappend sides east
    } elseif {[$pin yMin] - [$box yMin] < $near} {
      lappend sides south
    } elseif {[$box yMax] - [$pin yMax] < $near} {
      lappend sides north
    } else {
      lappend sides inside
    }
  }
  set sides [lsort -unique $sides]
  return [expr {[llength $sides] == 1 ? $sides : "mixed"}]
}

if {$partition} {
  # One row against the level's edge; a macro may stand on another that does
  # with less than a row's gap, as the tags and the loop state do
  set standing {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {($row_edge eq "north" && abs([um [$box yMax]] - $core_y1) < 0.05) \
        || ($row_edge eq "south" && abs([um [$box yMin]] - $core_y0) < 0.05)} {
      lappend standing $inst
    }
  }
  for {set pass 0} {$pass < [llength $macros]} {incr pass} {
    foreach inst $macros {
      set box [$inst getBBox]
      foreach other $standing {
        set obox [$other getBBox]
        set gap [expr {$row_edge eq "north" ? [um [$obox yMin]] - [um [$box yMax]] : [um [$box yMin]] - [um [$obox yMax]]}]
        if {$inst ni $standing && $gap >= 0.0 && $gap < 0.27 && [$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]} {
          lappend standing $inst
        }
      }
    }
  }
  foreach inst $macros {
    verdict [expr {$inst in $standing}] "[$inst getName] stands in the row against the $row_edge edge"
  }

  # Pins face a 20 um channel that no macro blocks and a blockage covers,
  # soft or hard
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set side [pin_side $inst]
    verdict [expr {$side in {west east}}] "$name orientation [$inst getOrient] puts its pins on a side edge ($side)"
    if {$side ni {west east}} {
      continue
    }
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    if {$side eq "west"} {
      set c0 [expr {[um [$box xMin]] - 20.0}]
      set c1 [um [$box xMin]]
    } else {
      set c0 [um [$box xMax]]
      set c1 [expr {[um [$box xMax]] + 20.0}]
    }
    set clear [expr {$c0 >= $core_x0 && $c1 <= $core_x1}]
    foreach other $macros {
      if {$other ne $inst && [overlaps [expr {$c0 + 0.01}] $y0 [expr {$c1 - 0.01}] $y1 [$other getBBox]]} {
        set clear 0
      }
    }
    verdict $clear [format "%s pins face a clear 20 um channel to the %s (x %.2f to %.2f)" $name $side $c0 $c1]
    set covered 0
    foreach sbox $covers {
      if {[um [$sbox xMin]] <= $c0 + 0.5 && [um [$sbox xMax]] >= $c1 - 0.5 && [um [$sbox yMin]] <= $y0 + 0.5 \
          && [um [$sbox yMax]] >= $y1 - 0.5} {
        set covered 1
      }
    }
    verdict $covered "$name pin channel has a placement blockage"
  }
} else {
  # Partitions at their origins, unrotated, with the top margin west and
  # south of sar_egress and the channel between them free
  dict for {name inst} $named {
    set box [$inst getBBox]
    set origin [dict get $origins $name]
    verdict [expr {[llength $origin] == 2 && abs([um [$box xMin]] - [lindex $origin 0]) < 0.001 \
      && abs([um [$box yMin]] - [lindex $origin 1]) < 0.001 && [$inst getOrient] eq "R0"}] \
      [format "%s at (%.2f, %.2f) %s, origin (%s) R0" $name [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $origin]
  }
  if {[dict exists $named u_ingress] && [dict exists $named u_egress]} {
    set ingress [[dict get $named u_ingress] getBBox]
    set egress  [[dict get $named u_egress] getBBox]
    set channel [expr {[um [$ingress yMin]] - [um [$egress yMax]]}]
    verdict [expr {$channel >= 10.0}] [format "top channel between the partitions %.2f um tall (10 at least)" $channel]
    set regions [list \
      "west margin"  $core_x0 $core_y0 [expr {$core_x0 + 10.0}] [um [$egress yMax]] \
      "south margin" $core_x0 $core_y0 [expr {$core_x0 + 150.0}] [expr {$core_y0 + 10.0}] \
      "top channel"  $core_x0 [um [$egress yMax]] $core_x1 [expr {[um [$egress yMax]] + 10.0}]]
    foreach {region x0 y0 x1 y1} $regions {
      set intruders {}
      foreach inst $macros {
        if {[overlaps $x0 $y0 $x1 $y1 [$inst getBBox]]} {
          lappend intruders [$inst getName]
        }
      }
      verdict [expr {![llength $intruders]}] [format "%s (%.2f, %.2f to %.2f, %.2f) free of partitions (%s)" \
        $region $x0 $y0 $x1 $y1 [join $intruders {, }]]
    }
  } else {
    verdict 0 "partition placement judged (a partition is missing)"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Macro halos: no row within the halo of a macro
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
proc in_halo {box} {
  foreach halo $::halos {
    lassign $halo x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set halo_rows 0
foreach row [$block getRows] {
  incr halo_rows [in_halo [$row getBBox]]
}
verdict [expr {[llength [$block getRows]] > 0 && $halo_rows == 0}] \
  "no row within the macro halos ($halo_rows of [llength [$block getRows]] rows)"

# Cells in the halos are judged on a legal placement only (CHECK_LEGAL=1),
# because global placement leaves cells over macros until legalization
set in_halo {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [in_halo [$inst getBBox]]} {
    lappend in_halo [$inst getName]
  }
}
if {$::env(CHECK_LEGAL)} {
  verdict [expr {![llength $in_halo]}] "no standard cell in a macro or its halo ([llength $in_halo])"
  foreach name [lrange $in_halo 0 4] {
    puts "      $name"
  }
} else {
  puts "NOTE  standard cells in macros and halos not judged before detailed placement ([llength $in_halo] now)"
}

# M7 corridor where the top crosses the partition
if {$partition} {
  set corridor 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && abs([um [$box xMin]] - ($corridor_x - 10.0)) < 0.01 \
        && abs([um [$box xMax]] - ($corridor_x + 10.0)) < 0.01 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      set corridor 1
    }
  }
  verdict $corridor [format "M7 obstruction over the corridor, x %.2f to %.2f, full height" \
    [expr {$corridor_x - 10.0}] [expr {$corridor_x + 10.0}]]
} else {
  # The top's APB and scan wires cross sar_ingress on M7 and its clock,
  # reset and time base wires cross sar_egress, each in its corridor, so
  # neither the view nor the top's own obstructions over the partition may
  # close it, and the top's must close M7 beside it
  set corridors [dict create u_ingress $::env(INGRESS_CORRIDOR_X) u_egress $::env(EGRESS_CORRIDOR_X)]
  dict for {name inst} $named {
    set ibox    [$inst getBBox]
    set middle  [expr {[um [$ibox xMin]] + [dict get $corridors $name]}]
    set shapes  {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq "M7"} {
        lappend shapes [list [expr {[um [$ibox xMin]] + [um [$obstruction xMin]]}] \
          [expr {[um [$ibox xMin]] + [um [$obstruction xMax]]}]]
      }
    }
    set beside 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne "M7" || [$box yMax] <= [$ibox yMin] || [$box yMin] >= [$ibox yMax] \
          || [$box xMax] <= [$ibox xMin] || [$box xMin] >= [$ibox xMax]} {
        continue
      }
      lappend shapes [list [um [$box xMin]] [um [$box xMax]]]
      if {[um [$box xMax]] <= $middle - 9.99 || [um [$box xMin]] >= $middle + 9.99} {
        incr beside
      }
    }
    set blocked {}
    foreach shape $shapes {
      lassign $shape x0 x1
      if {$x0 < $middle + 9.99 && $x1 > $middle - 9.99} {
        lappend blocked [format "%.2f to %.2f" $x0 $x1]
      }
    }
    verdict [expr {![llength $blocked]}] [format "M7 corridor x %.2f to %.2f open over %s (M7 blocked at %s)" \
      [expr {$middle - 10.0}] [expr {$middle + 10.0}] $name [join $blocked {, }]]
    verdict [expr {$beside >= 2}] "M7 obstructions of the top beside the corridor over $name ($beside)"
  }
}

# ----------------------------------------------------------------------------
# Pins by interface and edge
# ----------------------------------------------------------------------------

# Edge of each pin group; at the top a client or fabric bus also stays
# within the height of its partition
switch $level {
  sar_ingress {
    set rules {
      {ing_*}                            west  {}
      {fab_tx_*}                         east  {}
      {scan_*}                           north {}
      {rb_* cnt_* time_* rst_* link_* clk} south {}
    }
  }
  sar_egress {
    set rules {
      {egr_*}                            west  {}
      {fab_rx_* fab_up* fab_peer_up*}    east  {}
      {*}                                north {}
    }
  }
  default {
    set rules {
      {ing_*}                            west  u_ingress
      {egr_*}                            west  u_egress
      {fab_tx_*}                         east  u_ingress
      {fab_rx_* fab_up* fab_peer_up*}    east  u_egress
      {apb_* scan_*}                     north {}
      {tbase_time* clk rst_n}            south {}
    }
  }
}

set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set groups [dict create]
set unruled {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule -1
  for {set index 0} {$index < [llength $rules]} {incr index 3} {
    foreach pattern [lindex $rules $index] {
      if {$rule < 0 && [string match $pattern $name]} {
        set rule $index
      }
    }
  }
  if {$rule < 0} {
    lappend unruled $name
    continue
  }
  dict lappend groups $rule $name
}
verdict [expr {![llength $unruled]}] "every signal pin belongs to a pin group ([llength $unruled] without)"
foreach name [lrange $unruled 0 9] {
  puts "      $name"
}

dict for {rule names} $groups {
  lassign [lrange $rules $rule [expr {$rule + 2}]] patterns edge within
  set misplaced {}
  foreach name $names {
    set boxes {}
    foreach bpin [[$block findBTerm $name] getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    if {[llength $boxes] != 1} {
      lappend misplaced "$name has [llength $boxes] placed shapes"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set routing [[$box getTechLayer] getRoutingLevel]
    switch $edge {
      west  { set ok [expr {[$box xMin] <= [$die xMin]}] }
      east  { set ok [expr {[$box xMax] >= [$die xMax]}] }
      north { set ok [expr {[$box yMax] >= [$die yMax]}] }
      south { set ok [expr {[$box yMin] <= [$die yMin]}] }
    }
    set ok [expr {$ok && $routing >= $min_level && $routing <= $max_level}]
    if {$ok && $within ne "" && [dict exists $named $within]} {
      set pbox [[dict get $named $within] getBBox]
      set ok [expr {[$box yMin] >= [$pbox yMin] && [$box yMax] <= [$pbox yMax]}]
    }
    if {!$ok} {
      lappend misplaced [format "%s at (%.2f, %.2f) on %s" $name \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $layer]
    }
  }
  set group [expr {$patterns eq "*" ? "the other groups" : [join $patterns {, }]}]
  set span  [expr {$within eq "" ? "" : ", beside $within"}]
  verdict [expr {![llength $misplaced]}] "pins of $group on the $edge edge$span: [llength $names]\
    ([llength $misplaced] misplaced)"
  foreach line [lrange $misplaced 0 9] {
    puts "      $line"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set routed 0
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  foreach shape [$wire getGeometry false] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] "no signal wire above $::env(MAX_ROUTING_LAYER) ($high_wires, $routed nets routed)"

# Supply straps on M8 and M9 only. M1 and M2 hold the followpins, and M3 to
# M7 only the landings of via stacks. M8 straps lie over macros.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    verdict 0 "supply $name has a net and a pin"
    continue
  }
  set stray 0
  set m8_over_rows 0
  set m9_straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set width  [um [expr {[$wire xMax] - [$wire xMin]}]]
      set height [um [expr {[$wire yMax] - [$wire yMin]}]]
      set long   [expr {max($width, $height) > 2.2}]
      if {$layer in {M1 M2} && min($width, $height) > 0.1} {
        incr stray
      }
      # Over a macro, the stacks from its M4 supply pins to the M8 straps
      # land along the pin's length on M5 to M7
      set inside 0
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$wire yMin] >= [$box yMin] - 2 * $dbu && [$wire yMax] <= [$box yMax] + 2 * $dbu \
            && [$wire xMin] >= [$box xMin] - 2 * $dbu && [$wire xMax] <= [$box xMax] + 2 * $dbu} {
          set inside 1
        }
      }
      if {$layer in {M3 M4} && $long} {
        incr stray
      }
      if {$layer in {M5 M6 M7} && $long && !($inside && min($width, $height) < 0.2)} {
        incr stray
      }
      if {$layer eq "M8" && $long && !$inside} {
        incr m8_over_rows
      }
      if {$layer eq "M9" && $long} {
        incr m9_straps
      }
    }
  }
  verdict [expr {$stray == 0}] "$name has no strap on M1 to M7 beyond followpins and via landings ($stray)"
  verdict [expr {$m8_over_rows == 0}] "$name M8 straps over macros only ($m8_over_rows elsewhere)"
  verdict [expr {$m9_straps > 0}] "$name has M9 straps ($m9_straps)"

  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  verdict [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"}] \
    "$name pins on M9 only ([llength $layers] shapes on [join [lsort -unique $layers] {, }])"
}

# The top's straps continue the partitions' supply pins: each pin is met
# by a top strap of its net at the same x
if {!$partition} {
  dict for {name inst} $named {
    set ibox [$inst getBBox]
    foreach supply {VDD VSS} {
      set straps {}
      foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
            lappend straps $wire
          }
        }
      }
      set pins 0
      set open {}
      foreach mpin [[[$inst getMaster] findMTerm $supply] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M9"} {
            continue
          }
          incr pins
          set x0 [expr {[$ibox xMin] + [$geometry xMin]}]
          set x1 [expr {[$ibox xMin] + [$geometry xMax]}]
          set y0 [expr {[$ibox yMin] + [$geometry yMin]}]
          set y1 [expr {[$ibox yMin] + [$geometry yMax]}]
          set met 0
          foreach wire $straps {
            if {abs([$wire xMin] - $x0) <= 10 && abs([$wire xMax] - $x1) <= 10 && [$wire yMin] <= $y1 && [$wire yMax] >= $y0} {
              set met 1
            }
          }
          if {!$met} {
            lappend open [format "%.2f" [um $x0]]
          }
        }
      }
      verdict [expr {$pins > 0 && ![llength $open]}] \
        "$pins $supply M9 pins of $name met by a top strap ([llength $open] open, at x [join [lrange $open 0 4] {, }])"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The clock port that reaches a clock pin, through gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set candidate [[$iterm getInst] findITerm $pin]
          if {$candidate ne "NULL" && $input eq ""} {
            set input $candidate
          }
        }
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The next links that a net reaches, through buffers: a scan flop's SI, or
# a partition's scan input as "instance index"
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      lappend found [list $inst $index]
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$out getNet]]
      }
    }
  }
  return $found
}

# The output ports that a net reaches, through buffers
proc port_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[port_loads [$out getNet]]
      }
    }
  }
  return $found
}

# The input port that drives a net, through buffers
proc driving_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# A chain from its scan input: the flops and partition crossings in order,
# the output port it ends at, and what broke it
proc follow_chain {index} {
  set bterm [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    return [list {} "" "no port scan_in\[$index\]"]
  }
  set net [$bterm getNet]
  set links {}
  set end ""
  set broken ""
  while {$net ne "NULL"} {
    set ports [lsearch -all -inline [port_loads $net] scan_out*]
    if {[llength $ports]} {
      set end [lindex $ports 0]
    }
    set loads [scan_loads $net]
    if {![llength $loads]} {
      break
    }
    if {[llength $loads] > 1 || [llength $ports]} {
      set broken "[$net getName] reaches [llength $loads] scan inputs and [llength $ports] ports"
      break
    }
    set link [lindex $loads 0]
    if {[dict exists $::on_chain $link]} {
      set broken "[lindex $link 0] reached twice"
      break
    }
    dict set ::on_chain $link $index
    lappend links $link
    if {[llength $link] == 2} {
      lassign $link inst pin
      set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
    } else {
      set net [[$link findITerm QN] getNet]
    }
  }
  return [list $links $end $broken]
}

set scan_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend other_flops $inst
  }
}

# Flops without scan: none in a partition; at the top only the reset
# synchronizers, two stages for each of the 20 core reset copies and for
# the APB reset
set sync_flops {}
set stray_flops {}
foreach inst $other_flops {
  if {!$partition && [string match DFFASRHQN* [[$inst getMaster] getName]] \
      && [regexp {^u_(core|apb)_reset[./]} [$inst getName]]} {
    lappend sync_flops $inst
  } else {
    lappend stray_flops "[$inst getName] ([[$inst getMaster] getName])"
  }
}
verdict [expr {[llength $scan_flops] > 0 && ![llength $stray_flops]}] \
  "[llength $scan_flops] scan flops, [llength $stray_flops] other flops outside the reset synchronizers"
foreach line [lrange $stray_flops 0 9] {
  puts "      $line"
}
if {!$partition} {
  verdict [expr {[llength $sync_flops] == 42}] "42 reset synchronizer flops without scan ([llength $sync_flops])"
}

# Scan enable from its port to every scan flop, and at the top to each
# partition's scan_en
set enable_nets [dict create]
set disabled {}
set enabled_pins {}
foreach inst $scan_flops {
  lappend enabled_pins [$inst findITerm SE]
}
foreach inst $macros {
  set iterm [$inst findITerm scan_en]
  if {$iterm ne "NULL"} {
    lappend enabled_pins $iterm
  }
}
foreach iterm $enabled_pins {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend disabled [[$iterm getInst] getName]
    continue
  }
  if {![dict exists $enable_nets $net]} {
    dict set enable_nets $net [driving_port $net]
  }
  if {[dict get $enable_nets $net] ne "scan_en"} {
    lappend disabled [[$iterm getInst] getName]
  }
}
verdict [expr {![llength $disabled]}] \
  "scan_en reaches [expr {[llength $enabled_pins] - [llength $disabled]}] of [llength $enabled_pins] scan enables"
foreach line [lrange $disabled 0 4] {
  puts "      $line"
}

# Chains
set on_chain [dict create]
if {$partition} {
  set chains $::env(SCAN_CLK_CHAINS)
  set ports_in  [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
  set ports_out [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_out*]]
  verdict [expr {$ports_in == $chains && $ports_out == $chains}] "$ports_in scan inputs and $ports_out scan outputs ($chains)"

  set lengths {}
  for {set index 0} {$index < $chains} {incr index} {
    lassign [follow_chain $index] links end broken
    set flops {}
    set strangers {}
    foreach link $links {
      if {[llength $link] == 2} {
        lappend strangers "[[lindex $link 0] getName] scan_in"
        continue
      }
      lappend flops $link
      set root [clock_root [[$link findITerm CLK] getNet]]
      if {![string match SDFH* [[$link getMaster] getName]] || $root ne "clk"} {
        lappend strangers "[$link getName] ([[$link getMaster] getName] on '$root')"
      }
    }
    verdict [expr {$broken eq "" && $end eq "scan_out\[$index\]" && [llength $flops] > 0}] \
      "chain $index runs from scan_in\[$index\] to [expr {$end eq "" ? "no output" : $end}] through [llength $flops] flops $broken"
    if {[llength $flops]} {
      verdict [expr {![llength $strangers]}] "chain $index holds clk scan flops only ([llength $strangers] others)"
      foreach line [lrange $strangers 0 4] {
        puts "      $line"
      }
    }
    lappend lengths [llength $flops]
  }
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$shortest > 0 && $longest - $shortest <= 1}] "chain lengths within 1 ($shortest to $longest flops)"
} else {
  # Chains 0 to 14 cross a partition by wire, chain 15 leaves sar_egress
  # on its scan_out[7] and runs through the top's clk flops, and chain 16
  # runs through the apb_pclk flops
  for {set index 0} {$index <= 16} {incr index} {
    lassign [follow_chain $index] links end broken
    set crossings {}
    set flops {}
    foreach link $links {
      if {[llength $link] == 2} {
        lappend crossings "[[lindex $link 0] getName] [lindex $link 1]"
      } else {
        lappend flops $link
      }
    }
    if {$index < 8} {
      set expected_crossings [list "u_ingress $index"]
    } elseif {$index < 16} {
      set expected_crossings [list "u_egress [expr {$index - 8}]"]
    } else {
      set expected_crossings {}
    }
    set clock [expr {$index == 16 ? "apb_pclk" : "clk"}]
    if {$index < 15} {
      set ordered [expr {![llength $flops]}]
    } elseif {$index == 15} {
      set ordered [expr {[llength $flops] > 0 && [llength [lindex $links 0]] == 2}]
    } else {
      set ordered [expr {[llength $flops] > 0}]
    }
    verdict [expr {$broken eq "" && $end eq "scan_out\[$index\]" && $crossings eq $expected_crossings && $ordered}] \
      "chain $index runs from scan_in\[$index\] through [expr {[llength $crossings] ? [join $crossings {, }] : "no partition"}]\
      and [llength $flops] top flops to [expr {$end eq "" ? "no output" : $end}] $broken"
    if {$index >= 15 && [llength $flops]} {
      set strangers {}
      foreach flop $flops {
        set root [clock_root [[$flop findITerm CLK] getNet]]
        if {![string match SDFH* [[$flop getMaster] getName]] || $root ne $clock} {
          lappend strangers "[$flop getName] ([[$flop getMaster] getName] on '$root')"
        }
      }
      verdict [expr {![llength $strangers]}] "chain $index holds $clock scan flops only ([llength $strangers] others)"
      foreach line [lrange $strangers 0 4] {
        puts "      $line"
      }
      set last [[lindex $flops end] getName]
      verdict [expr {![string match *stage1* $last]}] "chain $index does not end on a synchronizer's first stage ($last)"
    }
  }
}
set chained 0
foreach inst $scan_flops {
  if {[dict exists $on_chain $inst]} {
    incr chained
  }
}
verdict [expr {[llength $scan_flops] > 0 && $chained == [llength $scan_flops]}] \
  "every scan flop is on a chain ($chained of [llength $scan_flops])"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

finish
