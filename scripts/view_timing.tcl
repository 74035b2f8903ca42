# ----------------------------------------------------------------------------
# view_timing.tcl    timing report of one level, mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] view_common.tcl]

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set spef   $::env(VIEW_SPEF)
set report $::env(VIEW_REPORT)
foreach file [concat $::env(VIEW_SDC) [list $spef]] {
  if {![file isfile $file]} {
    error "view_timing: no $file"
  }
}

read_corner_libraries $corner
read_level_db
set tree   [level_clock_tree]
set routed [level_routed]

# Constraints and parasitics
# With a tree the port budgets are measured from the registers' mean clock
# arrival while the SDC is read, so the SPEF goes in first. It is read
# again after the SDC, because a load set after the SPEF is otherwise
# timed without it.
if {$tree} {
  set ::clock_tree_built 1
  read_spef $spef
}
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
read_spef $spef
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Report
file mkdir [file dirname $report]
set output [open $report w]
puts $output "Timing of $::env(VIEW_LEVEL), revision $::env(VIEW_REVISION), $mode mode, $corner corner ([dict get $::view_kit_corner $corner])\n"
puts $output [format "%-12s %s" database $::env(VIEW_ODB)]
puts $output [format "%-12s %s" constraints [join $::env(VIEW_SDC) ", "]]
puts $output [format "%-12s %s (%s)" parasitics $spef [expr {$routed ? "extracted" : "placement estimate"}]]
puts $output [format "%-12s %s" clocks [expr {$tree ? "propagated" : "ideal, no clock tree in the database"}]]
if {[info exists ::env(VIEW_PARTITION_LIBS)]} {
  puts $output [format "%-12s %s" partitions [join [lmap file $::env(VIEW_PARTITION_LIBS) {string map [list CORNER $corner] $file}] ", "]]
}
puts $output ""
puts $output [format "%-12s %10s %12s" check "WNS ps" "TNS ps"]
puts $output [format "%-12s %10.1f %12.1f" setup [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $output [format "%-12s %10.1f %12.1f" hold [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $output ""
close $output

report_parasitic_annotation >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $report
written $report
puts [exec head -14 $report]
