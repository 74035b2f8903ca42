# ----------------------------------------------------------------------------
# clock_paths.tcl    clock path of every sink, stage by stage
# ----------------------------------------------------------------------------

# Timed as clock_skew.tcl times a tree: slow corner, the platform's wire RC
# and placement parasitics, no derate. One line a sink: its name, whether
# it is an SRAM, its arrival (ps), its place (um) and its path from the port
# as {kind arrival wire fanout cell} items, where arrival is at the cell's
# output and wire is the distance (um) from the cell to the next one.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_db $::env(PATHS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Libraries, clock and parasitics
# ----------------------------------------------------------------------------

set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach flavour {L SL R} {
  dict for {group release} $groups {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$release
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach name [lsort -unique $macros] {
  read_liberty $lib_dir/$name.lib
}

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
sta::worst_slack -max

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc arrival {iterm} {
  set pin  [sta::find_pin [$iterm getName /]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "clock_paths: no arrival at [$iterm getName /]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Cells by the step of the flow that made them
proc kind {inst} {
  set name [$inst getName]
  switch -glob -- [[$inst getMaster] getName],$name {
    ICG*          { return gate }
    *,clkpad_*    { return pad }
    *,clkfeed_*   { return feed }
    *,delaybuf_*  { return delay }
    *,clkbuf_sram_* { return sram }
    *,clkbuf_*    { return tree }
    default       { return repeater }
  }
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

set out [open $::env(PATHS_OUT) w]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  set path  {}
  set load  $iterm
  while {$load ne ""} {
    set net    [$load getNet]
    set here   [[$load getInst] getLocation]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      lappend path [list port 0.0 [distance [list [$box xMin] [$box yMin]] $here] [llength [$net getITerms]] clk]
      break
    }
    set cell [$driver getInst]
    lappend path [list [kind $cell] [format %.1f [arrival $driver]] [distance [$cell getLocation] $here] \
                    [llength [$net getITerms]] [$cell getName]]
    set load [$cell findITerm CLK]
    if {$load eq "NULL"} {
      set load [$cell findITerm A]
    }
    if {$load eq "NULL"} {
      error "clock_paths: no clock input on [$cell getName]"
    }
  }
  lassign [$inst getLocation] x y
  puts $out [list [get_full_name $pin] [[$inst getMaster] isBlock] [format %.1f [arrival $iterm]] \
               [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] [lreverse $path]]
}
close $out
