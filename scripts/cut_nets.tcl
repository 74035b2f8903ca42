# ----------------------------------------------------------------------------
# cut_nets.tcl    nets crossing vertical cuts, by source and sink unit
# ----------------------------------------------------------------------------

# Run as: CUT_ODB=... [CUT_X="100 200"] [CUT_TOP=12] openroad -exit -no_init scripts/cut_nets.tcl
# A net crosses a cut when its pins lie on both sides. Each net is named by
# the unit of the register, macro or port that drives it and the units that
# it reaches, both traced through repeaters and unnamed gates, and by the
# stem of the nearest named net upstream (bus name without its index).

read_db $::env(CUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cuts  [expr {[info exists ::env(CUT_X)] ? $::env(CUT_X) : "50 100 150 200 250 300 350 400 450 500 550 600 650 700 750 800 850"}]
set top   [expr {[info exists ::env(CUT_TOP)] ? $::env(CUT_TOP) : 12}]

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+|g_plane\[[0-9]\])[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

proc stem_of {name} {
  set stem [string map {\\ ""} $name]
  regsub -all {\[[0-9]+\]} $stem {} stem
  regsub {\$.*$} $stem {} stem
  return $stem
}

proc named_net {net} {
  set name [$net getName]
  return [expr {![regexp {^(net[0-9]+|_[0-9]+_|split[0-9]+|wire[0-9]+|rebuffer[0-9]+|max_length[0-9]+)$} $name]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source: unit and stem of the register, macro or port behind a net
proc source_of {net {depth 0}} {
  global source_memo
  set key [$net getId]
  if {[info exists source_memo($key)]} {
    return $source_memo($key)
  }
  set result [list ? [stem_of [$net getName]]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list pin [stem_of [$bterm getName]]]
    }
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set unit [unit_of [$inst getName]]
    if {$unit ne "" && [named_net $net]} {
      set result [list $unit [stem_of [$net getName]]]
    } elseif {$unit ne ""} {
      set result [list $unit [stem_of [$inst getName]]]
    } elseif {$depth < 40} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          set result [source_of [$iterm getNet] [expr {$depth + 1}]]
          break
        }
      }
      if {[named_net $net]} {
        set result [list [lindex $result 0] [stem_of [$net getName]]]
      }
    }
  }
  set source_memo($key) $result
  return $result
}

# Sinks: the units of the registers, macros and ports that a net reaches
proc sinks_of {net {depth 0}} {
  global sink_memo
  set key [$net getId]
  if {[info exists sink_memo($key)]} {
    return $sink_memo($key)
  }
  set sink_memo($key) {}
  set units {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend units pin
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
      lappend units $unit
    } elseif {$depth < 40} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend units {*}[sinks_of [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set units [lsort -unique $units]
  set sink_memo($key) $units
  return $units
}

proc short {unit} {
  regsub {^u_} $unit {} unit
  regsub {^g_plane\[([0-9])\]} $unit {plane\1} unit
  return $unit
}

# Pin extents of every signal net
foreach cut $cuts {
  set total($cut) 0
}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low  [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set label ""
  foreach cut $cuts {
    if {$low < $cut && $high > $cut} {
      if {$label eq ""} {
        lassign [source_of $net] unit stem
        set sinks [lmap sink [sinks_of $net] {short $sink}]
        set pair "[short $unit] > [join $sinks ,]"
        set label 1
      }
      incr total($cut)
      incr by_pair($cut,$pair)
      incr by_stem($cut,$stem)
    }
  }
  incr nets
}

puts "cut_nets: $nets signal nets on [file tail $::env(CUT_ODB)]"
puts [format "%-8s %6s" "cut (um)" nets]
foreach cut $cuts {
  puts [format "%-8s %6d" $cut $total($cut)]
}

foreach cut $cuts {
  puts "\ncut x = $cut um: $total($cut) nets"
  set rows {}
  foreach key [array names by_pair $cut,*] {
    lappend rows [list [string range $key [string length $cut,] end] $by_pair($key)]
  }
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 [expr {$top - 1}]] {
    puts [format "  %6d  %s" [lindex $row 1] [lindex $row 0]]
  }
  set rows {}
  foreach key [array names by_stem $cut,*] {
    lappend rows [list [string range $key [string length $cut,] end] $by_stem($key)]
  }
  puts "  buses:"
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 [expr {$top - 1}]] {
    puts [format "  %6d  %s" [lindex $row 1] [lindex $row 0]]
  }
}
