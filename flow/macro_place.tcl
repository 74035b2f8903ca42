# ----------------------------------------------------------------------------
# macro_place.tcl    macro lookup and placement by edge
# ----------------------------------------------------------------------------

# Exactly one macro of this master whose name matches the pattern
proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern of $master matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Macro at x (um from the core's west edge) with its top edge at depth
# below the core's north edge, or its bottom edge at height above the
# core's south edge. The origin is rounded down to the 48 nm M4 pitch,
# which puts every macro pin on a track and keeps the macro in the core.
proc place_macro_at {pattern master x edge offset orient} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set inst   [find_macro $pattern $master]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {[string match *R90 $orient] || [string match *R270 $orient]} {
    set height [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  }
  set x      [expr {[$core xMin] / double($dbu) + $x}]
  if {$edge eq "north"} {
    set y [expr {[$core yMax] / double($dbu) - $offset - $height}]
  } else {
    set y [expr {[$core yMin] / double($dbu) + $offset}]
  }
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  if {$edge eq "south" && $y < [$core yMin] / double($dbu)} {
    set y [expr {$y + 0.048}]
  }
  if {[string match *R90 $orient] || [string match *R270 $orient]} {
    # The macro placer checks a turned macro against its upright outline
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
      error "floorplan: [$inst getName] placed at [$box xMin] [$box yMin], not at $x $y"
    }
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }
  $inst setPlacementStatus FIRM
}

# Blockage over a pin channel. A soft one keeps logic out of it at the
# detailed placement and lets buffers in; a hard one keeps every cell out,
# so that the channel's tracks carry the macros' pins alone.
proc channel_blockage {x width y0 y1 {kind soft}} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set x    [expr {[$core xMin] / double($dbu) + $x}]
  set region [list $x $y0 [expr {$x + $width}] $y1]
  if {$kind eq "hard"} {
    create_blockage -region $region
  } elseif {$kind eq "soft"} {
    create_blockage -soft -region $region
  } else {
    error "floorplan: channel blockage kind $kind is neither soft nor hard"
  }
}
