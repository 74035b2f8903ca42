# ----------------------------------------------------------------------------
# rows_closed.tcl    rows inside hard blockages removed
# ----------------------------------------------------------------------------

# A pin channel closed by a hard blockage keeps the row pieces that the tap
# step cut between its macros, with their end caps, and the detailed
# placement check then fails every end cap as off its rows (DPL-0033, 2,977
# cells in sar_egress). Such rows and their cells are removed, and so are
# those that lie across the blockage's north or south edge within its
# width (the channels' top rows, 0.03 um inside).
set block [ord::get_db_block]

set closed {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend closed [$blockage getBBox]
  }
}

proc inside {box area} {
  expr {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
        [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]}
}

set rows  0
set cells 0
foreach area $closed {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [inside [$inst getBBox] $area]} {
      odb::dbInst_destroy $inst
      incr cells
    }
  }
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $area]} {
      odb::dbRow_destroy $row
      incr rows
    }
  }
}
puts "rows_closed: $rows rows and $cells cells removed inside [llength $closed] hard blockages"
