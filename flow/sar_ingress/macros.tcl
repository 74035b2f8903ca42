# ----------------------------------------------------------------------------
# macros.tcl    sar_ingress macro row and pin channels
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/macro_place.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set top   [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Residue and assembly banks
# ----------------------------------------------------------------------------

# One row against the north edge in the middle of the strip, as mirrored
# pairs around 20 um pin channels. MY puts a macro's pins on its east
# edge. The packer and the port lie west of the row and under it, the
# spray and header logic east of it, so that the logic that writes and
# reads the banks is never more than half a row away. With the row at the
# west end (run r35) that logic was spread over the whole strip, the
# packer's loop through the bank buffers ran through up to 20 wire
# repeaters, and a density of 0.65 pulled it further east. The two halves
# of one word position share a channel.
set row  242.80
set pair 88.50
set banks {u_residue_0 u_residue_1 u_asm_0 u_asm_4 u_asm_1 u_asm_5 u_asm_2 u_asm_6 u_asm_3 u_asm_7}
set channels {}
for {set index 0} {$index < 5} {incr index} {
  set x [expr {$row + $index * $pair}]
  place_macro_at *[lindex $banks [expr {2 * $index}]]*     fakeram7_64x256  $x                    north 0 MY
  place_macro_at *[lindex $banks [expr {2 * $index + 1}]]* fakeram7_64x256  [expr {$x + 53.25}]  north 0 R0
  lappend channels [expr {$x + 33.25}]
}

# Ingress context beside the header logic, its pins facing west
set context [expr {$row + 5 * $pair - 2.0 + 22.0}]
place_macro_at *u_ictx*         fakeram7_128x64   $context  north  0       R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

foreach x $channels {
  channel_blockage $x 20.0 [expr {$top - 46.8}] $top
}
channel_blockage [expr {$context - 22.0}] 22.0 [expr {$top - 21.6}] $top

# ----------------------------------------------------------------------------
# Top corridor
# ----------------------------------------------------------------------------

# M7 stays free in a 20 um corridor at the die's middle for the top's wires
set corridor [expr {$::env(CORRIDOR_X) * $dbu}]
set die      [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
  [expr {int($corridor - 10.0 * $dbu)}] [$die yMin] [expr {int($corridor + 10.0 * $dbu)}] [$die yMax]
