# ----------------------------------------------------------------------------
# grt_post.tcl    repair and timing with global routing parasitics
# ----------------------------------------------------------------------------

if {$::env(GRT_REPAIR)} {
  source $::env(FLOW_DIR)/grt_repair.tcl
}

set report $::env(REPORTS_DIR)/5_1_grt.rpt
set channel [open $report w]
puts $channel "Global route, parasitics from the routes"
if {$::env(GRT_REPAIR)} {
  puts $channel "\nRepair (flow/grt_repair.tcl)"
  puts $channel [join $::grt_repair_lines \n]
} else {
  puts $channel "\nRepair off (GRT_REPAIR = 0)"
}
puts $channel ""
foreach corner {slow fast} {
  puts $channel [format "%-6s setup WNS %9.1f ps  TNS %12.1f ps  hold WNS %9.1f ps  hold TNS %10.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $channel
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_design_area >> $report
puts [exec head -60 $report]
