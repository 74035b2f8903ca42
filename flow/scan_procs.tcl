# ----------------------------------------------------------------------------
# scan_procs.tcl    chain order, stitching and scan enable tree
# ----------------------------------------------------------------------------

# The clock port that reaches a clock pin, through gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst  [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Net of a pin, made when the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Net of an input port, after the port buffer if there is one
proc input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    return [pin_net $buffer Y]
  }
  return $net
}

# Drive an output port from a chain's last net through its port buffer,
# dropping its tie cell. Timing-driven global placement removes the
# synthesized buffers of tied outputs, and buffer_ports then skips them, so
# a missing buffer is added beside the pin.
proc drive_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set sink  ""
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set sink [[$iterm getInst] findITerm A]
      }
    }
  }

  if {$sink eq ""} {
    set tie_net $old
    if {$old ne "NULL"} {
      $bterm disconnect
    }
    set name   [string map {[ _ ] ""} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_buffer]
    set output [odb::dbNet_create $block ${name}_port]
    [$buffer findITerm Y] connect $output
    $bterm connect $output
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    set sink [$buffer findITerm A]
  } else {
    set tie_net [$sink getNet]
    $sink disconnect
  }
  $sink connect $net

  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

# A chain never ends on a synchronizer's first stage
proc safe_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [[lindex $chain $index] getName]]} {
      set last [lindex $chain $index]
      set chain [lreplace $chain $index $index]
      return [linsert $chain end $last]
    }
  }
  error "scan_stitch: every flop of a chain is a synchronizer first stage"
}

# Snake order through a set of flops, in bands of 5.4 um from north to
# south, or from south to north
proc snake {flops {upward 0}} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (5.4 * [[ord::get_db_block] getDbUnitsPerMicron]))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $band : -$band}] $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A band of flops as a loop from the scan pins at x (um) and back: west
# along its upper half, east along its lower half to the pins and on to
# the east end, and west along its upper half again, so that the chain's
# first and last flops lie beside its pins and every step is short
proc loop_from {flops x} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set pins   [expr {$x * $dbu}]
  set ys     {}
  foreach inst $flops {
    lappend ys [lindex [$inst getLocation] 1]
  }
  set ys     [lsort -integer $ys]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set parts  [dict create west_upper {} west_lower {} east_lower {} east_upper {}]
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    set side [expr {$fx < $pins ? "west" : "east"}]
    set half [expr {$fy >= $middle ? "upper" : "lower"}]
    dict lappend parts ${side}_$half [list $fx $inst]
  }
  set ordered {}
  foreach {part order} {west_upper -decreasing west_lower -increasing east_lower -increasing east_upper -decreasing} {
    foreach item [lsort -integer $order -index 0 [dict get $parts $part]] {
      lappend ordered [lindex $item 1]
    }
  }
  return $ordered
}

# Connect scan_in, or the given net, the flops in order and scan_out
proc stitch {index chain {net ""}} {
  if {$net eq ""} {
    set net [input_net "scan_in\[$index\]"]
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN]
  }
  drive_output "scan_out\[$index\]" $net
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The resizer took over an hour on the 49,000 scan enables as one net, so
# the tree is built here by location: a BUFx4 for each 12 um tile of scan
# flops (48 loads at most), a BUFx12 for each 60 um tile of those and one
# for each 220 um tile above. The resizer then repairs the top net only.
proc tree_level {net level tile master limit} {
  set block [ord::get_db_block]
  set size  [expr {int($tile * [$block getDbUnitsPerMicron])}]
  set tiles [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend tiles "[expr {$x / $size}] [expr {$y / $size}]" [list $x $y $iterm]
  }

  set index 0
  dict for {key members} $tiles {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $limit} {
      set group  [lrange $members $first [expr {$first + $limit - 1}]]
      set buffer [odb::dbInst_create $block $master scan_en_buffer_l${level}_$index]
      set output [odb::dbNet_create $block scan_en_l${level}_$index]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm Y] connect $output
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  puts "scan_stitch: scan_en level $level, $index [$master getName]"
}
