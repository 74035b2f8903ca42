# ----------------------------------------------------------------------------
# grt_repair.tcl    bounded timing repair with global routing parasitics
# ----------------------------------------------------------------------------

# Sourced by grt_post.tcl, which the flow sources inside a procedure: names
# shared with the procedures below are global. The order follows the flow's
# own incremental repair (repair_design, legalisation and rerouting of the
# moved cells, then repair_timing, legalisation and rerouting again); the
# resizer reroutes the nets it changes itself while the parasitics come from
# global routing. Each step has its bound, so that the stage ends.

source $::env(FLOW_DIR)/slvt_count.tcl

# Over the limit the stage stops; within the guard of it SLVT cells are
# barred from the rest of the repair
set ::grt_slvt_barred 0
proc grt_slvt_guard {when} {
  lassign [slvt_share] cells slvt share
  if {$share > $::env(GRT_SLVT_LIMIT_PCT)} {
    error [format "grt_repair: SLVT share %.2f%% of %d cells %s, over the limit of %s%%" \
      $share $cells $when $::env(GRT_SLVT_LIMIT_PCT)]
  }
  if {!$::grt_slvt_barred && $share > $::env(GRT_SLVT_LIMIT_PCT) - $::env(GRT_SLVT_GUARD_PCT)} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set ::grt_slvt_barred 1
    puts [format "grt_repair: SLVT share %.2f%% %s, SLVT cells barred from the rest of the repair" $share $when]
  }
}

proc grt_figures {title} {
  lassign [slvt_share] cells slvt share
  format "%-14s SS setup WNS %8.1f ps  TNS %12.1f ps  SS hold WNS %8.1f ps  FF hold WNS %8.1f ps  TNS %10.1f ps  cells %7d  SLVT %5.2f%%  at %5d s" \
    $title [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::total_negative_slack -min -corner fast] $cells $share [expr {[clock seconds] - $::grt_repair_start}]
}

# Moved and added cells legalised, their nets routed again
proc grt_legalise {name} {
  global_route -start_incremental
  detailed_placement {*}$::env(GRT_DPL_ARGS)
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  estimate_parasitics -global_routing
}

set ::grt_repair_start [clock seconds]
set ::grt_repair_lines {}
set_dont_use $::env(DONT_USE_CELLS)
lappend ::grt_repair_lines [grt_figures "before"]
grt_slvt_guard "before the repair"

# Slew, capacitance and fanout
repair_design -verbose
grt_legalise post_repair_design
lappend ::grt_repair_lines [grt_figures "repair_design"]

# Setup in rounds over the worst share of the failing endpoints; no round
# starts after the time bound or the round bound, or after a round that
# gained less than 1 ps of WNS and 1% of TNS
set rounds 0
while {$rounds < $::env(GRT_SETUP_ROUNDS) && [sta::worst_slack -max -corner slow] < 0} {
  if {[clock seconds] - $::grt_repair_start > 60 * $::env(GRT_SETUP_MINUTES)} {
    lappend ::grt_repair_lines "setup repair stopped after $rounds rounds at its bound of $::env(GRT_SETUP_MINUTES) minutes"
    break
  }
  set wns_before [sta::worst_slack -max -corner slow]
  set tns_before [sta::total_negative_slack -max -corner slow]
  repair_timing -setup -repair_tns $::env(GRT_SETUP_TNS) -max_passes $::env(GRT_SETUP_PASSES) \
    -skip_gate_cloning -verbose
  incr rounds
  grt_slvt_guard "after setup round $rounds"
  lappend ::grt_repair_lines [grt_figures "setup round $rounds"]
  set wns_gain [expr {[sta::worst_slack -max -corner slow] - $wns_before}]
  set tns_gain [expr {[sta::total_negative_slack -max -corner slow] - $tns_before}]
  if {$wns_gain < 1.0 && $tns_gain < 0.01 * abs($tns_before)} {
    lappend ::grt_repair_lines [format "setup repair stopped after round %d, which gained %.1f ps of WNS" $rounds $wns_gain]
    break
  }
}

# Hold at both corners with a bound on buffers; the bound ends the repair
# with RSZ-0060 and the buffers already inserted stay
if {[catch {repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) \
    -max_buffer_percent $::env(GRT_HOLD_BUFFERS) -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  lappend ::grt_repair_lines "hold repair stopped at its bound of $::env(GRT_HOLD_BUFFERS)% buffers"
}
grt_slvt_guard "after the hold repair"
grt_legalise post_repair_timing
lappend ::grt_repair_lines [grt_figures "after"]
check_placement -verbose

# The flow wrote the guides before this hook
write_guides $::env(RESULTS_DIR)/route.guide
