# ----------------------------------------------------------------------------
# route.mk    global and detailed routing settings
# ----------------------------------------------------------------------------

# Signals on M2 to M7; M8 and M9 carry the grid
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# The layer adjustments are set just before global routing, so that the
# placer keeps the platform's. The hook after it reports timing with the
# router's parasitics at both corners.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_post.tcl

# The flow's own repair at global route has no bound in time; the hook's
# repair (grt_repair.tcl) takes its place. Every repair on a routed database
# crashed in run r53, so this is the last stage that repairs before the
# routes are final. Setup in rounds over the worst share of the failing
# endpoints (percent) with a bound on passes, rounds and minutes; hold at
# both corners with a 10 ps margin, as the tree stage, and a bound on
# buffers (percent of the cells); SLVT share as the ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_REPAIR             ?= 1
export GRT_SETUP_TNS          ?= 20
export GRT_SETUP_PASSES       ?= 10
export GRT_SETUP_ROUNDS       ?= 4
export GRT_SETUP_MINUTES      ?= 30
export GRT_HOLD_MARGIN        ?= 10
export GRT_HOLD_BUFFERS       ?= 3
export GRT_SLVT_LIMIT_PCT     ?= 28
export GRT_SLVT_GUARD_PCT     ?= 2
# Legalisation after each repair reaches as far as the placement's, whose
# setting the flow does not pass to this stage
export GRT_DPL_ARGS            = -max_displacement {100 100}

# Global routing runs at most fifty passes to remove overflow and then goes
# on with what is left, which the route record gives as a miss. On the
# trees of run r42 (sar_ingress) and r45 (sar_egress) eight passes left 64
# and 70 overflows in tiles beside the banks' pin channels, which no layer
# adjustment tried removed; on the same sar_ingress database ten passes
# left none (run r46), at about 20 s a pass.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 \
                           -allow_congestion -verbose

# No antenna repair. The kit's technology LEF has no antenna rules and the
# platform no diode cell (GRT-0246), so the repair can change nothing, and in
# run r16 the stage stopped right after it, with its routes gone (EST-0005).
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The detailed router stops at zero violations or after this many passes;
# what is left is listed by the route stage's DRC report and judged by
# sign-off. Each pass over the whole block takes tens of minutes here.
export DETAILED_ROUTE_END_ITERATION = 8

# The stock metrics reports time the whole block again at each stage
# (minutes at this size); the global route hook and sign-off report timing
export SKIP_REPORT_METRICS = 1

# Final stage settings; included here so that a change to them reruns no
# stage before routing
include $(FLOW_DIR)/final.mk
