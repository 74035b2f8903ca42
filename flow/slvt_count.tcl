# ----------------------------------------------------------------------------
# slvt_count.tcl    SLVT share of the standard cells
# ----------------------------------------------------------------------------

# Counted as scripts/slvt_share.py counts it: macros, taps, fillers and
# decaps are left out
proc slvt_share {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]
        || ![regexp {_ASAP7_75t_(R|L|SL)$} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
}
