# ----------------------------------------------------------------------------
# eco.tcl    timing repair of the routed database
# ----------------------------------------------------------------------------

# Input and results
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set report $::env(ECO_REPORT)
if {![file exists $input]} {
  puts "eco: FAIL, no routed database $input"
  exit 1
}
file delete -force $output
file mkdir [file dirname $output] [file dirname $report]

# Repair off (flow/eco.mk)
if {!$::env(ECO_REPAIR)} {
  file copy -force $input $output
  set channel [open $report w]
  puts $channel "ECO of $input\n\nRepair off (ECO_REPAIR = 0): the routed database is passed through unchanged."
  close $channel
  puts "eco: NOTE repair off (ECO_REPAIR = 0), $input passed through unchanged"
  exit 0
}

# Step times
set times {}
proc step {name body} {
  set start [clock milliseconds]
  uplevel 1 $body
  lappend ::times $name [expr {([clock milliseconds] - $start) / 1000.0}]
}

# The routed database's SPEF is written by a session of its own, because
# extraction reorders the wires that the ECO must keep (eco_extract.tcl)
set ::env(ECO_SPEF) [file rootname $output]_before.spef
step "extraction before" {
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
}

# Database and both corners
source $::env(SCRIPTS_DIR)/util.tcl
step "read database" {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $input
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/slvt_count.tcl

# The stage stops over the limit. Within ECO_SLVT_GUARD_PCT of it, SLVT cells
# are barred from the rest of the repair, so that a round's swaps cannot
# carry the share over.
set limit      $::env(ECO_SLVT_LIMIT_PCT)
set slvt_barred 0
proc slvt_guard {when} {
  global limit slvt_barred
  lassign [slvt_share] cells slvt share
  if {$share > $limit} {
    puts [format "eco: FAIL, SLVT share %.2f%% (%d of %d cells) %s, over the limit of %s%%" $share $slvt $cells $when $limit]
    exit 1
  }
  if {!$slvt_barred && $share > $limit - $::env(ECO_SLVT_GUARD_PCT)} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set slvt_barred 1
    puts [format "eco: SLVT share %.2f%% %s, SLVT cells barred from the rest of the repair" $share $when]
  }
  return $share
}

slvt_guard "in the routed database"

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

proc figures {} {
  lassign [slvt_share] cells slvt share
  list \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::total_negative_slack -min -corner fast] [sta::worst_slack -max -corner fast] \
    $cells $share
}

# The platform's extraction rules hold one process corner, so both timing
# corners read the same SPEF
step "timing before" {
  read_spef $::env(ECO_SPEF)
  set before [figures]
}
puts [format "eco: before, SS setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps, FF hold WNS %.1f ps" {*}[lrange $before 0 3]]

# ----------------------------------------------------------------------------
# Routes opened
# ----------------------------------------------------------------------------

# Cells, their places and nets
proc cell_records {} {
  set records [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] $nets]
  }
  return $records
}

step "routes opened" {
  remove_fillers
  set start_cells [cell_records]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The resizer cannot extract the nets it changes and falls back to wire load
# models on a SPEF (EST-0027), so the repair is timed on the placement
# estimate. The global routes' estimate would serve better, but the
# incremental router, started on a routed database, stopped sar_ingress's
# repair twice with GRT-0228 (edge usage 65535), a whole global route
# before it or not. The report gives the estimate next to the extracted
# figures.
estimate_parasitics -placement
set estimate_before [figures]
set_dont_use $::env(DONT_USE_CELLS)

step "repair_design" {
  repair_design -verbose
  slvt_guard "after repair_design"
}

# No pin swaps: on sar_ingress's routed database the swap move called the
# global router back, which has no grid in this session, and crashed in
# addDirtyNet (run r53).
# Setup is repaired in rounds of ECO_SETUP_PASSES passes over the worst
# ECO_SETUP_TNS percent of the failing endpoints. A round is not stopped
# once begun, so the stage's bound in time is ECO_SETUP_MINUTES plus one
# round: no round starts after that, nor after ECO_SETUP_ROUNDS rounds.
set rounds 0
step "setup repair" {
  set start [clock seconds]
  while {$rounds < $::env(ECO_SETUP_ROUNDS) && [sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    if {[clock seconds] - $start > 60 * $::env(ECO_SETUP_MINUTES)} {
      puts "eco: setup repair stopped after $rounds rounds at its bound of $::env(ECO_SETUP_MINUTES) minutes"
      break
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_SETUP_TNS) \
      -max_passes $::env(ECO_SETUP_PASSES) -skip_gate_cloning -skip_pin_swap -verbose
    incr rounds
    slvt_guard "after setup round $rounds"
  }
}

# The buffer bound ends the repair with RSZ-0060, and the buffers already
# inserted stay. The resizer allows at least 100 buffers whatever the
# percentage, which only a small block reaches.
step "hold repair" {
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
      -max_buffer_percent $::env(ECO_HOLD_BUFFERS) -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "eco: hold repair stopped at its bound of $::env(ECO_HOLD_BUFFERS)% buffers"
  }
}
slvt_guard "after the repair"
set estimate_after [figures]

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Changed cells, the others locked
set added    {}
set resized  0
set to_slvt  0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
    continue
  }
  set old_master [lindex [dict get $start_cells $name] 0]
  set new_master [[$inst getMaster] getName]
  if {$old_master ne $new_master} {
    incr resized
    if {[string match *_ASAP7_75t_SL $new_master] && ![string match *_ASAP7_75t_SL $old_master]} {
      incr to_slvt
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set removed 0
dict for {name record} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Nothing changed
set changed [expr {[llength $added] + $resized + $removed}]
if {$changed == 0} {
  puts "eco: nothing repaired, the routed database is kept as it is"
  file copy -force $input $output
}

if {$changed} {
  step "legalization" {
    detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
    dict for {name record} $start_cells {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex $record 4]
      }
    }
    check_placement -verbose
  }
}

# ----------------------------------------------------------------------------
# Routing of changed nets
# ----------------------------------------------------------------------------

# Nets with a pin new, gone, moved or on a resized cell. The repair
# commands have removed the wires of most of them already, those of VT
# swaps included, while a plain master swap in the database keeps them.
set touched [dict create]
set moved 0
if {$changed} {
  set end_cells [cell_records]
  dict for {name record} $end_cells {
    lassign $record master x y orient status nets
    set old ""
    if {[dict exists $start_cells $name]} {
      set old [dict get $start_cells $name]
    }
    if {$old ne "" && [lrange $old 1 3] ne [list $x $y $orient]} {
      incr moved
    }
    if {$old eq "" || [lrange $old 0 3] ne [list $master $x $y $orient] || [lindex $old 5] ne $nets} {
      foreach {pin net} [concat $nets [lindex $old 5]] {
        dict set touched $net 1
      }
    }
  }
  dict for {name record} $start_cells {
    if {![dict exists $end_cells $name]} {
      foreach {pin net} [lindex $record 5] {
        dict set touched $net 1
      }
    }
  }
}

proc obstruction_key {obstruction} {
  set box [$obstruction getBBox]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Wires of changed nets removed
proc open_net {net} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

set opened 0
foreach name [dict keys $touched] {
  incr opened [open_net [$block findNet $name]]
}

# A detailed route on a routed block can stop on a pin of a net the repair
# did not touch that has no access point (DRT-1231). That net's wire is
# removed too and the route runs again, up to ECO_ROUTE_TRIES times.
proc access_nets {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    } elseif {[$block findBTerm [string range $pin [expr {$slash + 1}] end]] ne "NULL"} {
      lappend nets [[$block findBTerm [string range $pin [expr {$slash + 1}] end]] getNet]
    }
  }
  return $nets
}

# Nets without a wire that have pins to join
proc open_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

set rerouted 0
set violations 0
set access_opened 0
set tries 0
if {$changed} {
  # grt_pre.tcl gives global routing the stage's layers and its capacity
  # adjustments. It also closes M5 and M7 over the macros, which the routed
  # database already holds, so the copies it adds are removed again. It is
  # read only now: once the router is set up, every pin the repair moves
  # calls it back, and SwapPinsMove then crashed in addDirtyNet on
  # sar_ingress. Global routing skips every net that still has its wire, so
  # it routes the opened nets alone.
  step "global route" {
    set held [dict create]
    foreach obstruction [$block getObstructions] {
      dict set held [obstruction_key $obstruction] 1
    }
    source $::env(FLOW_DIR)/grt_pre.tcl
    foreach obstruction [$block getObstructions] {
      set key [obstruction_key $obstruction]
      if {[dict exists $held $key]} {
        dict unset held $key
      } else {
        odb::dbObstruction_destroy $obstruction
      }
    }
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  }

  # Layers as the route stage's, set by grt_pre.tcl
  set rerouted [open_nets]
  step "detailed route" {
    set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
      -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
    while 1 {
      incr tries
      if {![catch {tee -variable routing [list detailed_route {*}$route_args]} message]} {
        break
      }
      set nets [access_nets $routing]
      if {![string match *DRT-1231* $message] || $tries >= $::env(ECO_ROUTE_TRIES) || ![llength $nets]} {
        error $message
      }
      foreach net $nets {
        puts "eco: DRT-1231 on [$net getName], its wire removed"
        incr access_opened [open_net $net]
      }
    }
    set violations [detailed_route_num_drvs]
    if {![design_is_routed -verbose]} {
      puts "eco: FAIL, nets left unrouted after the detailed route"
      exit 1
    }
  }

  # Fillers, supplies and the database
  step "fillers" {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    write_db $output
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Extraction after
set after $before
if {$changed} {
  step "extraction after" {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $output].spef
    write_spef $spef
    read_spef $spef
    set after [figures]
  }
}

# Report and summary
set channel [open $report w]
puts $channel "ECO of $input\n"
puts $channel "Parasitics extracted from the routes by OpenRCX (the platform's rules, one process"
puts $channel "corner for both timing corners). The repair was timed on the placement estimate.\n"
puts $channel [format "%-22s %12s %12s %12s %12s" figure "before" "after" "est. before" "est. after"]
set rows {
  "setup WNS SS (ps)" 0 %.1f  "setup TNS SS (ps)" 1 %.1f  "hold WNS SS (ps)" 2 %.1f
  "hold WNS FF (ps)"  3 %.1f  "hold TNS FF (ps)"  4 %.1f  "setup WNS FF (ps)" 5 %.1f
  "standard cells"    6 %d    "SLVT share (%)"    7 %.2f
}
foreach {label index style} $rows {
  puts $channel [format "%-22s %12s %12s %12s %12s" $label \
    [format $style [lindex $before $index]] [format $style [lindex $after $index]] \
    [format $style [lindex $estimate_before $index]] [format $style [lindex $estimate_after $index]]]
}
puts $channel ""
puts $channel [format "%-36s %8d" "setup rounds" $rounds]
puts $channel [format "%-36s %8d" "cells added" [llength $added]]
puts $channel [format "%-36s %8d" "cells resized" $resized]
puts $channel [format "%-36s %8d" "  of them to SLVT" $to_slvt]
puts $channel [format "%-36s %8d" "cells removed" $removed]
puts $channel [format "%-36s %8d" "cells moved by legalization" $moved]
puts $channel [format "%-36s %8d" "wires removed by the stage" $opened]
puts $channel [format "%-36s %8d" "nets routed again" $rerouted]
puts $channel [format "%-36s %8d" "  more for DRT-1231" $access_opened]
puts $channel [format "%-36s %8d" "detailed route runs" $tries]
puts $channel [format "%-36s %8d" "router violations left" $violations]
puts $channel "\nRun time (s)"
set total 0
foreach {name seconds} $times {
  puts $channel [format "  %-34s %8.1f" $name $seconds]
  set total [expr {$total + $seconds}]
}
puts $channel [format "  %-34s %8.1f" total $total]
close $channel
puts [exec cat $report]

puts [format "eco: SS setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps, hold WNS SS %.1f to %.1f ps, FF %.1f to %.1f ps,\
 %d cells added, %d resized, SLVT %.2f%% to %.2f%%, %d router violations, %.0f s" \
  [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2] \
  [lindex $before 3] [lindex $after 3] [llength $added] $resized [lindex $before 7] [lindex $after 7] $violations $total]
