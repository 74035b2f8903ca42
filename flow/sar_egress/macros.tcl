# ----------------------------------------------------------------------------
# macros.tcl    sar_egress pool row and pin channels
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/macro_place.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set base  [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Pool banks
# ----------------------------------------------------------------------------

# One row against the south edge, west of the middle, which shortens the
# read from the banks to the egress port at the west end. Four mirrored
# pairs around 20 um pin channels; MY puts a macro's pins on its east edge.
set pool_x {25.0 113.5 202.0 290.5}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [lindex $pool_x $pair]
  place_macro_at *u_pool_[expr {2 * $pair}]*     fakeram7_256x256  $x                    south 0 MY
  place_macro_at *u_pool_[expr {2 * $pair + 1}]* fakeram7_256x256  [expr {$x + 53.25}]  south 0 R0
}

# ----------------------------------------------------------------------------
# Tags, egress context and loop state
# ----------------------------------------------------------------------------

# At the row's east end, beside pool_write, reorder and playout, facing
# one channel
#              pattern          master            x        edge   offset  orient
place_macro_at *u_tag_0*        fakeram_256x64    379.00   south  0       MY
place_macro_at *u_tag_1*        fakeram_256x64    379.00   south  42.24   MY
place_macro_at *u_ectx*         fakeram7_128x64   415.72   south  0       R0
place_macro_at *u_loop*         fakeram7_128x64   415.72   south  21.84   R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The channels are closed to every cell. With soft blockages the placer
# put logic in them (an AND3 at 243.9, 62.6 um between pool macros 4 and
# 5), whose wires took the channel's vertical tracks from the macros' pins,
# and global routing then crossed the closed tiles at the top of pool
# macros 5 and 6 instead (23 overflows, run r39). Repeaters and the SRAMs'
# clock buffers stand north of the channels.
foreach x $pool_x {
  channel_blockage [expr {$x + 33.25}] 20.0 $base [expr {$base + 84.0}] hard
}
channel_blockage 395.72 20.0 $base [expr {$base + 84.0}] hard

# ----------------------------------------------------------------------------
# Top corridor
# ----------------------------------------------------------------------------

# M7 stays free in a 20 um corridor at the die's middle for the top's wires
set corridor [expr {$::env(CORRIDOR_X) * $dbu}]
set die      [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
  [expr {int($corridor - 10.0 * $dbu)}] [$die yMin] [expr {int($corridor + 10.0 * $dbu)}] [$die yMax]
