# ----------------------------------------------------------------------------
# clock_network.tcl    clock buffers and gates below a port, all levels
# ----------------------------------------------------------------------------

# Buffers, gates, depth and the largest number of sinks on one net, from
# the port down through every level. Each net is taken at its highest level
# with every leaf pin below it, so the walk crosses the partition pins.
proc clock_network {clock} {
  set buffers 0
  set gates   0
  set fanout  0
  set depth   0
  set nets    [list [[get_nets $clock] highest_connected_net]]
  set seen    {}
  while {[llength $nets] && $depth < 64} {
    set next {}
    foreach net $nets {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set loads 0
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_hierarchical] || [$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        set inst   [$pin instance]
        set master [get_property $inst ref_name]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          incr buffers
        } elseif {[string match ICG* $master]} {
          incr gates
        } else {
          incr loads
          continue
        }
        foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          set out_net [get_nets -quiet -of_objects $out]
          if {[llength $out_net]} {
            lappend next [$out_net highest_connected_net]
          }
        }
      }
      $pins finish
      set fanout [expr {max($fanout, $loads)}]
    }
    set nets $next
    incr depth
  }
  return [dict create buffers $buffers gates $gates levels $depth fanout $fanout]
}
