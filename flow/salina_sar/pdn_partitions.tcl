# ----------------------------------------------------------------------------
# pdn_partitions.tcl    top straps over the partitions' supply pins
# ----------------------------------------------------------------------------

# The grid generator keeps its straps off the partitions, so each partition
# M9 supply pin gets a strap of its own net over it, from 2 um below the
# partition to 2 um above, where it meets the top's straps in the channel
# and margins at the same x.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m9    [[ord::get_db_tech] findLayer M9]
set reach [expr {2 * $dbu}]
set die   [$block getDieArea]

foreach name {u_ingress u_egress} {
  set inst   [$block findInst $name]
  set box    [$inst getBBox]
  set bottom [expr {max([$die yMin], [$box yMin] - $reach)}]
  set top    [expr {min([$die yMax], [$box yMax] + $reach)}]
  set straps 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net    [$iterm getNet]
    set swire  [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m9} {
          continue
        }
        set x0 [expr {[$geometry xMin] + [$box xMin]}]
        set x1 [expr {[$geometry xMax] + [$box xMin]}]
        odb::dbSBox_create $swire $m9 $x0 $bottom $x1 $top STRIPE
        incr straps
      }
    }
  }
  if {$straps == 0} {
    error "pdn_partitions: $name has no M9 supply pin"
  }
  puts "pdn_partitions: $straps straps over $name"
}
