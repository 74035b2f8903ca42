# ----------------------------------------------------------------------------
# report_timing.tcl    worst paths by group, SS, functional mode
# ----------------------------------------------------------------------------

# The database is timed with the functional constraints as sign-off reads
# them (scan_en held low), with placement parasitics.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

# A database with its clock tree is timed with propagated clocks, and its
# port budgets count from the registers' mean clock arrival
set tree [regexp {^[456]_} [file tail $::env(REPORT_ODB)]]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_DIR)/$::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {$tree} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Path groups by interface
# ----------------------------------------------------------------------------

# Ports of this level that match any of the patterns. OpenSTA stops with
# 'stoi' on a bus pattern that matches nothing, so each is tried alone.
proc level_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    if {![catch {get_ports -quiet $pattern} found]} {
      set ports [concat $ports $found]
    }
  }
  return $ports
}

proc group_ports {name direction patterns} {
  set ports [level_ports $patterns]
  if {[llength $ports]} {
    group_path -name $name -$direction $ports
  }
}

group_ports ingress_in  from {ing_valid ing_trib[*] ing_bytes[*] ing_data[*]}
group_ports ingress_out to   {ing_ready}
group_ports egress_out  to   {egr_*}
group_ports fabric_in   from {fab_tx_credit[*] fab_rx_*[*] fab_peer_up[*]}
group_ports fabric_out  to   {fab_tx_valid[*] fab_tx_sof[*] fab_tx_data[*] fab_rx_credit[*] fab_up[*]}
group_ports time_base   from {tbase_time[*] time_*}
group_ports top_in      from {rb_* rst_* link_*}
group_ports top_out     to   {rb_* cnt_* link_*}

set sram_insts [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $sram_insts]} {
  group_path -name sram_read  -from $sram_insts
  group_path -name sram_write -to   [get_pins -of_objects $sram_insts -filter "direction == input"]
}
if {[llength [get_clocks -quiet apb_pclk]]} {
  group_path -name apb      -from [get_clocks apb_pclk] -to [get_clocks apb_pclk]
  group_path -name crossing -from [get_clocks clk] -to [get_clocks apb_pclk]
  group_path -name crossing -from [get_clocks apb_pclk] -to [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set name   $::env(REPORT_NAME)
set report $::env(REPORTS_DIR)/${name}_timing.rpt

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}

set summary [open $report w]
puts $summary "Timing of $::env(REPORT_ODB), SS corner, functional mode"
puts $summary [format "%-12s %10.1f ps" "WNS" [sta::worst_slack -max]]
puts $summary [format "%-12s %10.1f ps" "TNS" [sta::total_negative_slack -max]]
puts $summary [format "%-12s %10.1f ps" "hold WNS" [sta::worst_slack -min]]
puts $summary [format "%-12s %10d" "cells" $cells]
puts $summary [format "%-12s %10.1f %%" "SLVT" [expr {100.0 * $slvt / $cells}]]
close $summary

# Revision B moves the egress port and gives the top more of the egress and
# fabric periods, so revision A's slack must cover the difference
set summary [open $report a]
puts $summary "\nPort slack against the budgets of revisions A and B"
puts $summary [format "%-12s %10s %10s %10s" group "A ps" "B less ps" "B ps"]
foreach {group patterns direction extra} {
    egress_out {egr_*}                                                       to   94
    fabric_in  {fab_tx_credit[*] fab_rx_*[*] fab_peer_up[*]}                  from 66
    fabric_out {fab_tx_valid[*] fab_tx_sof[*] fab_tx_data[*] fab_rx_credit[*] fab_up[*]} to 66} {
  set ports [level_ports $patterns]
  if {![llength $ports]} {
    continue
  }
  # A partition's budgets are revision B's already
  if {$::env(DESIGN_NAME) ne "salina_sar"} {
    set extra 0
  }
  set slack [get_property [lindex [find_timing_paths -$direction $ports -path_delay max] 0] slack]
  puts $summary [format "%-12s %10.1f %10d %10.1f" $group $slack $extra [expr {$slack - $extra}]]
}
close $summary

report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
# Clock gate enables, which lose their subtree's insertion delay once the
# tree is built
set gates   0
set failing 0
set worst   {}
foreach pin [get_pins -hierarchical */ENA] {
  incr gates
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < 0} {
    incr failing
  }
  if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
    set worst $slack
  }
}
set summary [open $report a]
puts $summary [format "\nClock gate enables: %d of %d failing, worst %s ps" $failing $gates \
  [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
close $summary

# Failing register endpoints by unit, the first name of each register
set units [dict create]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack >= 0} {
    continue
  }
  set name [get_full_name $pin]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(register without a name)"}]
  if {[dict exists $units $unit]} {
    lassign [dict get $units $unit] count worst
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set units $unit [list 1 $slack]
  }
}
set summary [open $report a]
puts $summary "\nFailing register inputs by unit"
puts $summary [format "%-32s %8s %10s" unit endpoints "worst ps"]
dict for {unit figures} $units {
  puts $summary [format "%-32s %8d %10.1f" $unit {*}$figures]
}
close $summary
puts [exec head -40 $report]
