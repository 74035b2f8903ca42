# ----------------------------------------------------------------------------
# pin_place.tcl    pin placement helpers of every level
# ----------------------------------------------------------------------------

# Bus bits, most significant first
proc bits {name msb {lsb 0}} {
  set names {}
  for {set i $msb} {$i >= $lsb} {incr i -1} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Spread pins evenly over a span of one edge (um from the die's west or
# south edge), each on a routing track. West and east pins are on M4,
# north and south pins on M5; both have a 48 nm pitch with a 12 nm offset.
proc place_span {pins edge from to} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set step   [expr {($to - $from) / double([llength $pins])}]
  set index  0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { set layer M4; set where [list 0 $along];       set size {0.192 0.024} }
      east  { set layer M4; set where [list $width $along];  set size {0.192 0.024} }
      north { set layer M5; set where [list $along $height]; set size {0.024 0.192} }
      south { set layer M5; set where [list $along 0];       set size {0.024 0.192} }
    }
    place_pin -pin_name $pin -layer $layer -location $where -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Every signal pin must have a place
proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      error "pins: [$bterm getName] has no place"
    }
  }
}
