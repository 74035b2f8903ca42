# ----------------------------------------------------------------------------
# place_repair.tcl    setup repair after detailed placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc

set report [open $::env(REPORTS_DIR)/3_place_repair.rpt w]
set start  [clock seconds]

source $::env(FLOW_DIR)/slvt_count.tcl

proc figures {channel title} {
  lassign [slvt_share] cells slvt share
  puts $channel [format "%-8s setup WNS %8.1f ps  TNS %11.1f ps  hold WNS %8.1f ps  cells %7d  SLVT %5.1f%%" $title \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $cells $share]
  flush $channel
}

estimate_parasitics -placement
puts $report "Placement repair at SS, ideal clocks, functional constraints"
figures $report before

# Bounded to the worst share of the failing endpoints (percent) and a
# number of passes. What is left is the RTL's or the floorplan's.
set tns_share [expr {[info exists ::env(PLACE_REPAIR_TNS)] ? $::env(PLACE_REPAIR_TNS) : 20}]
set passes    [expr {[info exists ::env(PLACE_REPAIR_PASSES)] ? $::env(PLACE_REPAIR_PASSES) : 50}]
puts $report "repair_timing -repair_tns $tns_share -max_passes $passes"
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns $tns_share -max_passes $passes -skip_gate_cloning -verbose

detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
estimate_parasitics -placement

figures $report after
puts $report [format "run time %d s" [expr {[clock seconds] - $start}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_repair.rpt]

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
