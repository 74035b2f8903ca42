# ----------------------------------------------------------------------------
# pins_b.tcl    revision B egress pins on the south edge
# ----------------------------------------------------------------------------

# The span is the one that the integration notes give the chip (x 62.04 to
# 119.00 um). Its west end was set by the flat block's reserve rows and
# stays where the chip expects it, although revision 3 routes through the
# top margin instead.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set span_west [expr {[$core xMin] + round(61.5 * $dbu)}]
set span_east [expr {round(119.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Order, west to east
# ----------------------------------------------------------------------------

# Bit 0 sits next to the corner on both edges, as in revision A. With the
# sources on sar_egress's west edge, each route's drop to its pin crosses
# the south legs of the bits east of it, which the router takes on
# another layer.
set egress {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend egress "egr_data\[$bit\]"
}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend egress "egr_trib\[$bit\]"
}
lappend egress egr_lost egr_sof egr_valid

# ----------------------------------------------------------------------------
# M5 tracks
# ----------------------------------------------------------------------------

set layer  [[[ord::get_db] getTech] findLayer M5]
set tracks [$block findTrackGrid $layer]
set origin [lindex [$tracks getGridX] 0]
set pitch  [expr {[lindex [$tracks getGridX] 1] - $origin}]

set step [expr {($span_east - $span_west) / double([llength $egress])}]
if {$step < 2 * $pitch} {
  error "pins_b: [llength $egress] pins in [expr {($span_east - $span_west) / double($dbu)}] um leave less than two M5 tracks a pin"
}

set index 0
foreach name $egress {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins_b: no port $name"
  }
  set x [expr {$span_west + ($index + 0.5) * $step}]
  set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] 0] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}

puts "pins_b: [llength $egress] egress pins on M5 from x [format %.3f [expr {$span_west / double($dbu)}]] to [format %.3f [expr {$span_east / double($dbu)}]] um, [format %.3f [expr {$step / double($dbu)}]] um apart"
