# ----------------------------------------------------------------------------
# floorplan_damage.tcl    bad floorplan of a level for the floorplan check
# ----------------------------------------------------------------------------

# Writes a copy of a level's database with faults that the check must
# report, and the start of each verdict line that must fail to
# DAMAGE_LIST. Every level gets the scan enable pin moved to the east edge,
# and on a stitched database one chain opened at its first flop. A
# partition also gets one macro mirrored so that its pins face its
# neighbour, and loses its M7 corridor; the top gets sar_ingress's corridor
# closed and sar_egress moved 5 um west into the top margin.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)
set expect {}

proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan_damage: no macro matches $pattern"
}

# Scan enable on the east edge, half way up
set die [$block getDieArea]
set y   [expr {([$die yMax] / 2 / 48) * 48 + 12}]
foreach bpin [[$block findBTerm scan_en] getBPins] {
  set box   [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - 192}] $y [$die xMax] [expr {$y + 24}]
}
switch $level {
  sar_ingress { lappend expect "FAIL  pins of scan_* on the north edge" }
  sar_egress  { lappend expect "FAIL  pins of the other groups on the north edge" }
  default     { lappend expect "FAIL  pins of apb_*, scan_* on the north edge" }
}

switch $level {
  sar_ingress -
  sar_egress {
    # An R0 macro mirrored in place, so that its pins face the back of the
    # next macro to the east
    set inst [find_inst [expr {$level eq "sar_ingress" ? "*u_asm_4.*" : "*u_pool_3.*"}]]
    set box  [$inst getBBox]
    set x    [$box xMin]
    set y    [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
    lappend expect "FAIL  [$inst getName] pins face a clear 20 um channel"

    # Corridor removed
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
      }
    }
    lappend expect "FAIL  M7 obstruction over the corridor"
  }
  default {
    # sar_ingress's corridor closed by an obstruction of the top
    set ibox [[find_inst u_ingress] getBBox]
    set x    [expr {[$ibox xMin] + round($::env(INGRESS_CORRIDOR_X) * $dbu)}]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
      [expr {$x - 2 * $dbu}] [$ibox yMin] [expr {$x + 2 * $dbu}] [$ibox yMax]
    lappend expect [format "FAIL  M7 corridor x %.2f to %.2f open over u_ingress" \
      [expr {($x - 10 * $dbu) / double($dbu)}] [expr {($x + 10 * $dbu) / double($dbu)}]]

    set inst [find_inst u_egress]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 5 * $dbu}] $y
    $inst setPlacementStatus FIRM
    lappend expect "FAIL  u_egress at" "FAIL  west margin"
  }
}

# On a stitched database, the first flop of one chain loses its scan input
set chain [expr {$level eq "salina_sar" ? 16 : 3}]
set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
set first "NULL"
while {$net ne "NULL" && $first eq "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      set first $iterm
    } elseif {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
if {$first ne "NULL"} {
  $first disconnect
  lappend expect "FAIL  chain $chain runs from scan_in\[$chain\]"
}

write_db $::env(DAMAGED_ODB)

set list [open $::env(DAMAGE_LIST) w]
puts $list [join $expect \n]
close $list
puts "floorplan_damage: [llength $expect] faults in $::env(DAMAGED_ODB)"
