# ----------------------------------------------------------------------------
# grt_judge.tcl    global routing of the placed database, to judge congestion
# ----------------------------------------------------------------------------

# Routes the placed database (before the clock tree) with the stage's layers
# and adjustments and two overflow passes, and writes the router's usage
# table and congestion report. Nothing is saved: the figures decide whether
# a placement is worth taking on through the clock tree and routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PROJECT_DIR)/flow/grt_pre.tcl

global_route -congestion_iterations 2 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_judge.rpt

# Route guides, to count the wires of each layer across cuts of the strip
write_guides $::env(REPORTS_DIR)/grt_judge.guide
