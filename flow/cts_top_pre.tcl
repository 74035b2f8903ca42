# ----------------------------------------------------------------------------
# cts_top_pre.tcl    top clock root, region taps and partition clock pins
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/cts_pre.tcl

# The tree builder spreads its H-tree over the bounding box of its sinks,
# which on the top covers both partitions, and its branches crossed
# sar_egress outside the corridor (893453f). The clock port drives a tap in
# the south margin and a root at the corridor's north end. The root drives
# a tap in the channel, a tap in the east region and a driver beside each
# partition clock pin, along the channel, and the tree builder grows each
# tap's subtree inside its region only.
set ::top_block   [ord::get_db_block]
set ::top_dbu     [$::top_block getDbUnitsPerMicron]
set ::top_master  [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set ::top_step    [expr {$::env(CTS_FEED_STEP) * $::top_dbu}]
set ::top_ingress [[$::top_block findInst u_ingress] getBBox]
set ::top_egress  [[$::top_block findInst u_egress] getBBox]

proc top_region {x y} {
  if {$y < [$::top_egress yMin]} {
    return south
  }
  if {$y >= [$::top_egress yMax] && $y < [$::top_ingress yMin]} {
    return channel
  }
  if {$x >= [$::top_ingress xMax] && $y >= [$::top_ingress yMin]} {
    return east
  }
  error "cts_top_pre: no region of the top holds ([expr {$x / $::top_dbu}] [expr {$y / $::top_dbu}])"
}

proc top_buffer {name input x y} {
  set inst [odb::dbInst_create $::top_block $::top_master $name]
  set net  [odb::dbNet_create $::top_block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters one step apart along a path of corner points, then the end
# buffer at the last point
proc top_trunk {name input points} {
  set net   $input
  set index 0
  set next  $::top_step
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next < $length} {
      set fraction [expr {$next / double($length)}]
      set net [top_buffer ${name}_$index $net [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      incr index
      set next [expr {$next + $::top_step}]
    }
    set next [expr {$next - $length}]
  }
  return [top_buffer $name $net [lindex $points end-1] [lindex $points end]]
}

# ----------------------------------------------------------------------------
# Root and taps
# ----------------------------------------------------------------------------

set port    [$::top_block findBTerm clk]
set source  [$port getNet]
set pin     [[lindex [$port getBPins] 0] getBBox]
set root_x  [expr {([$pin xMin] + [$pin xMax]) / 2}]
set lane_y  [expr {([$::top_egress yMax] + [$::top_ingress yMin]) / 2}]
set south_y [expr {[$::top_egress yMin] / 2}]

# Sinks of the clock port by region, before any is moved
set sinks [dict create south {} channel {} east {}]
foreach iterm [$source getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend sinks [top_region $x $y] $iterm
}

# The east tap stands at the middle of its sinks, reached along the channel
set root_net [top_buffer clkroot $source $root_x $lane_y]
set taps [dict create]
dict for {region iterms} $sinks {
  if {![llength $iterms]} {
    continue
  }
  switch $region {
    south {
      set net [top_buffer clktap_south $source $root_x $south_y]
    }
    channel {
      set net [top_buffer clktap_channel $root_net $root_x $lane_y]
    }
    east {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set east_x [expr {max($sum_x / [llength $iterms], [$::top_ingress xMax] + 2 * $::top_dbu)}]
      set east_y [expr {$sum_y / [llength $iterms]}]
      set net [top_trunk clktap_east $root_net [list $root_x $lane_y $east_x $lane_y $east_x $east_y]]
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  dict set taps $region $net
  puts "cts_top_pre: [llength $iterms] sinks of the $region region on [$net getName]"
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# Each partition clock pin gets a driver 2 um outside its edge, fed along
# the channel, in place of cts_post's leaf buffer. Its arrival is set by
# the balance after the tree.
foreach item $::sram_clocks {
  lassign $item iterm net
  set inst [$iterm getInst]
  set box  [$iterm getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set edge [expr {[[$inst getBBox] yMin] > $lane_y ? -2 : 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2 + $edge * $::top_dbu}]
  set name clkpin_[$inst getName]
  set driver [top_trunk $name $root_net [list $root_x $lane_y $x $lane_y $x $y]]
  $iterm connect $driver
  puts [format "cts_top_pre: %s clock pin driven from (%.1f %.1f)" [$inst getName] [expr {$x / $::top_dbu}] [expr {$y / $::top_dbu}]]
}
set ::sram_clocks {}

# ----------------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------------

# Only the taps, the gated nets below them and the other clocks' ports get
# a tree; the root, the trunks and the pin drivers stay as placed.
set clock_nets {}
dict for {region net} $taps {
  lappend clock_nets [$net getName]
}
foreach inst [$::top_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend clock_nets [[$output getNet] getName]
    }
  }
}
foreach clock [all_clocks] {
  foreach clock_port [get_property $clock sources] {
    set net [[$::top_block findBTerm [get_full_name $clock_port]] getNet]
    if {$net ne $source} {
      lappend clock_nets [$net getName]
    }
  }
}
set cts_args $::env(CTS_ARGS)
lappend cts_args -clk_nets [join $clock_nets " "]
set ::env(CTS_ARGS) $cts_args
puts "cts_top_pre: tree builder on [llength $clock_nets] nets"
