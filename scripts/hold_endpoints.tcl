# ----------------------------------------------------------------------------
# hold_endpoints.tcl    failing hold endpoints by pin kind
# ----------------------------------------------------------------------------

# Times REPORT_ODB as the tree stage does before its repair: both corners,
# the flow's constraints with propagated clocks and placement parasitics.
# Each failing endpoint is counted once a corner, as a scan input (SI), a
# flop data input (D) or another pin.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/$::env(REPORT_NAME)_hold_endpoints.rpt w]
puts $report "Failing hold endpoints of $::env(REPORT_ODB)"
puts $report [format "%-6s %-6s %8s %10s  %s" corner pin count "worst ps" "worst endpoint"]

foreach corner $::env(CORNERS) {
  set count [dict create SI 0 D 0 other 0]
  set worst [dict create]
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set slack [expr {[get_property $path slack]}]
    if {$slack >= 0} {
      continue
    }
    set pin  [get_full_name [get_property $path endpoint]]
    set kind [lindex [split $pin /] end]
    if {$kind ni {SI D}} {
      set kind other
    }
    dict incr count $kind
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack $pin]
    }
  }
  foreach kind {SI D other} {
    lassign [expr {[dict exists $worst $kind] ? [dict get $worst $kind] : {{} -}}] slack pin
    puts $report [format "%-6s %-6s %8d %10s  %s" $corner $kind [dict get $count $kind] \
      [expr {$slack eq "" ? "-" : [format %.1f $slack]}] $pin]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/$::env(REPORT_NAME)_hold_endpoints.rpt]
