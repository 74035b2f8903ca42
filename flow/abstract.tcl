# ----------------------------------------------------------------------------
# abstract.tcl    partition LEF and one corner's timing view
# ----------------------------------------------------------------------------

# One corner is loaded in each session, because with several the fast view
# takes the slow corner's clock to output and hides hold misses at the top.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)

# The level's constraints without the driving cell, which the timing model
# would otherwise count into every arc from the clock port
set source [open $::env(PROJECT_DIR)/$::env(FUNC_SDC)]
set text   [read $source]
close $source
set text [regsub -all -line {^set_driving_cell .*$} $text ""]
file mkdir $::env(ABSTRACT_DIR)
set views_sdc $::env(ABSTRACT_DIR)/views_$::env(ABSTRACT_CORNER).sdc
set output [open $views_sdc w]
puts $output $text
close $output
read_sdc $views_sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(ABSTRACT_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# A built tree gives the model its insertion delay
set tree [regexp {^[456]_} [file tail $::env(ABSTRACT_ODB)]]
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set lib_file $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) $lib_file

# Before the tree the clock port drives the whole clock net, and the model
# gives the pin that net's load (8,370.7 fF in sar_egress's placed view), on
# which the top's driver took 3.6 ns. Such a view gives each clock pin the
# input of the tree's root buffer instead, and no clock tree path, because
# its arcs are timed with ideal clocks.
if {!$tree} {
  set root_pin [lindex [get_lib_pins */[lindex $::env(CTS_BUF_LIST) 0]/A] 0]
  set root_load [format %.4f [get_property $root_pin capacitance]]
  set source [open $lib_file]
  set text   [read $source]
  close $source
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set name  [get_full_name $port]
      set start [string first "    pin(\"$name\") \{\n" $text]
      set end   [string first "\n    \}\n" $text $start]
      set timing [string first "      timing() \{\n" $text $start]
      if {$start < 0 || $end < 0} {
        error "abstract: no clock pin $name in $lib_file"
      }
      set cut  [expr {$timing > $start && $timing < $end ? $timing - 1 : $end}]
      set head [string range $text $start [expr {$cut - 1}]]
      if {![regsub {capacitance : [0-9.]+;} $head "capacitance : $root_load;" head]} {
        error "abstract: clock pin $name has no capacitance in $lib_file"
      }
      set text [string replace $text $start [expr {$end - 1}] $head]
      puts "abstract: clock pin $name given $root_load fF and no clock tree path"
    }
  }
  set output [open $lib_file w]
  puts -nonewline $output $text
  close $output
}
set lef_file $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The bloated abstract covers every layer. The top's wires cross on M7 in
# the corridor, which the partition keeps free, and the top's M9 straps run
# over the partition onto its supply pins, the only M9 shapes it has.
set source [open $lef_file]
set text   [read $source]
close $source
set corridor $::env(CORRIDOR_X)
if {![regsub {    LAYER M9 ;\n     RECT  [^\n]*\n} $text "" text]} {
  error "abstract: no M9 obstruction in $lef_file"
}
set m7 {    LAYER M7 ;\n     RECT  0 0 ([0-9.]+) ([0-9.]+) ;\n}
if {![regexp $m7 $text -> width height]} {
  error "abstract: no M7 obstruction over the whole partition in $lef_file"
}
set west [format %.3f [expr {$corridor - 10.0}]]
set east [format %.3f [expr {$corridor + 10.0}]]

# Supply shapes of the partition on M7 inside the corridor stay obstructed,
# so that no top wire crosses them. The partition's M7 blockage keeps its
# own signal routes out of the corridor.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set landings ""
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] < ($corridor - 10.0) * $dbu || [$sbox xMin] > ($corridor + 10.0) * $dbu} {
        continue
      }
      set boxes {}
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M7"} {
            lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      foreach box $boxes {
        append landings [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $box {expr {double($value) / $dbu}}]]
      }
    }
  }
}
puts "abstract: [regexp -all {RECT} $landings] supply shapes on M7 inside the corridor kept as obstructions"
regsub $m7 $text "    LAYER M7 ;\n     RECT  0 0 $west $height ;\n     RECT  $east 0 $width $height ;\n$landings" text
set output [open $lef_file w]
puts -nonewline $output $text
close $output

# The top's global router kept both corridors closed while the macro had an
# M6 obstruction under them, with or without the M7 cut (10,671 and 10,639
# overflows on 893453f's tree, run r51), and used them once M6 and M7 were
# obstructions of the top instead (304). The top reads a copy of the LEF
# without its M6 and M7 obstructions, and its floorplan lays those of this
# LEF as routing obstructions of its own.
set top_text $text
foreach layer {M6 M7} {
  if {![regsub "    LAYER $layer ;\n(     RECT  \[^\n\]*\n)+" $top_text "" top_text]} {
    error "abstract: no $layer obstruction in $lef_file"
  }
}
set output [open [file rootname $lef_file]_top.lef w]
puts -nonewline $output $top_text
close $output
