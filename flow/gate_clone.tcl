# ----------------------------------------------------------------------------
# gate_clone.tcl    clock gates cloned beside their leaf clusters
# ----------------------------------------------------------------------------

# A clock gate that drives a wide or large gated net sees its clock at the
# root of its own subtree, several hundred ps before its leaves, and its
# enable loses that time. Each such gate is copied once for every cluster
# of its sinks, and each copy stands at its cluster's centre with a gated
# net of its own, so that the tree below a gate stays small and local.
# ORFS sources this inside a procedure, so shared names are global.

set ::clone_block [ord::get_db_block]
set ::clone_dbu   [$::clone_block getDbUnitsPerMicron]
set ::clone_size  $::env(GATE_CLONE_SIZE)
set ::clone_span  [expr {round($::env(GATE_CLONE_SPAN) * $::clone_dbu)}]

# ----------------------------------------------------------------------------
# Sink clusters
# ----------------------------------------------------------------------------

# Sinks are {iterm x y}. A cluster holds at most clone_size sinks within a
# box of clone_span on each side. Too many sinks are halved at the median of
# the box's longer side, so that clusters of one gate come out even; a box
# too wide is cut at its middle instead, so that a tight group is not split
# for one far sink.
proc sink_box {sinks} {
  set x0 [lindex $sinks 0 1]
  set x1 $x0
  set y0 [lindex $sinks 0 2]
  set y1 $y0
  foreach sink $sinks {
    lassign $sink iterm x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc split_sinks {sinks} {
  lassign [sink_box $sinks] x0 y0 x1 y1
  set width  [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set count  [llength $sinks]
  if {$count <= $::clone_size && $width <= $::clone_span && $height <= $::clone_span} {
    return [list $sinks]
  }

  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  if {$count > $::clone_size} {
    set half [expr {$count / 2}]
  } else {
    set middle [expr {$axis == 1 ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    set half 0
    while {[lindex $sorted $half $axis] <= $middle} {
      incr half
    }
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_sinks [lrange $sorted $half end]]]
}

proc cluster_centre {sinks} {
  set sx 0
  set sy 0
  foreach sink $sinks {
    incr sx [lindex $sink 1]
    incr sy [lindex $sink 2]
  }
  set count [llength $sinks]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Cell centred on a point
proc place_at {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Sinks of a gate, or an empty list for a net that leaves the block
proc gate_sinks {output} {
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Gates over the limits
# ----------------------------------------------------------------------------

set gates {}
foreach inst [$::clone_block getInsts] {
  if {![string match $::env(GATE_CLONE_CELLS) [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set output [gate_output $inst]
  if {$output ne "" && [llength [gate_sinks $output]] > 1} {
    lappend gates [list $inst $output]
  }
}

# ----------------------------------------------------------------------------
# Clones
# ----------------------------------------------------------------------------

# The cluster nearest the gate stays with it; each other cluster gets a copy
# named after the gate and its net with _c and the cluster's number. Inputs
# (clock, enable, test enable) are shared, and the enables are buffered
# below.
set cloned 0
set clones 0
set moved  0
foreach gate $gates {
  lassign $gate inst output
  set clusters [split_sinks [gate_sinks $output]]
  if {[llength $clusters] == 1} {
    continue
  }

  lassign [$inst getLocation] gx gy
  set keep 0
  set near ""
  for {set i 0} {$i < [llength $clusters]} {incr i} {
    lassign [cluster_centre [lindex $clusters $i]] x y
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$near eq "" || $distance < $near} {
      set keep $i
      set near $distance
    }
  }
  place_at $inst [cluster_centre [lindex $clusters $keep]]

  set net    [$output getNet]
  set number 0
  for {set i 0} {$i < [llength $clusters]} {incr i} {
    if {$i == $keep} {
      continue
    }
    incr number
    set clone [odb::dbInst_create $::clone_block [$inst getMaster] [$inst getName]_c$number]
    set gated [odb::dbNet_create $::clone_block [$net getName]_c$number]
    $gated setSigType [$net getSigType]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$clone findITerm [[$output getMTerm] getName]] connect $gated
    foreach sink [lindex $clusters $i] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $gated
      incr moved
    }
    place_at $clone [cluster_centre [lindex $clusters $i]]
    incr clones
  }
  incr cloned
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set fanout 0
set widest 0
foreach inst [$::clone_block getInsts] {
  if {![string match $::env(GATE_CLONE_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  set output [gate_output $inst]
  if {$output eq ""} {
    continue
  }
  set sinks [gate_sinks $output]
  if {![llength $sinks]} {
    continue
  }
  if {[llength $sinks] > $fanout} {
    set fanout      [llength $sinks]
    set fanout_gate [$inst getName]
  }
  lassign [sink_box $sinks] x0 y0 x1 y1
  set span [expr {max($x1 - $x0, $y1 - $y0)}]
  if {$span > $widest} {
    set widest      $span
    set widest_gate [$inst getName]
  }
}
puts "gate_clone: $cloned of [llength $gates] gates cloned, $clones clones made, $moved sinks moved"
puts "gate_clone: largest fan-out $fanout ($fanout_gate)"
puts [format "gate_clone: widest span %.1f um (%s)" [expr {$widest / double($::clone_dbu)}] $widest_gate]

# ----------------------------------------------------------------------------
# Enable buffering
# ----------------------------------------------------------------------------

# Each cloned enable and test enable now reaches gates up to a whole
# gated net's width apart, and no later stage of this flow repairs, so the
# design is repaired here. Clock nets are left to the tree.
estimate_parasitics -placement
repair_design
