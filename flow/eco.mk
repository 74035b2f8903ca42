# ----------------------------------------------------------------------------
# eco.mk    timing repair settings of the routed database
# ----------------------------------------------------------------------------

# The repair is off. On sar_ingress's routed database every repair_timing
# crashed in the global router's pin callback (GRT-0228 with the
# incremental router, signal 11 in addDirtyNet without it), and a bare
# session that reads 5_route.odb and repairs crashed too (run r53). Until
# that is solved the stage passes the routed database through, and the
# final stage reads it.
export ECO_REPAIR         ?= 0

# Margins as the tree stage repairs: none for setup beyond the constraints'
# uncertainty, 10 ps for hold
export ECO_SETUP_MARGIN   ?= 0
export ECO_HOLD_MARGIN    ?= 10

# Setup rounds, each over the worst share of the failing endpoints (percent,
# as the placement repair) with a bound on passes per endpoint; no round
# starts after the time bound (minutes)
export ECO_SETUP_TNS      ?= 20
export ECO_SETUP_PASSES   ?= 10
export ECO_SETUP_ROUNDS   ?= 4
export ECO_SETUP_MINUTES  ?= 60

# Hold buffers, percent of the cells. Below the tree stage's 10%, because
# every buffer is placed among locked cells and routed again.
export ECO_HOLD_BUFFERS   ?= 2

# SLVT share of the standard cells (percent) and the distance from it at
# which SLVT cells are barred from further repair
export ECO_SLVT_LIMIT_PCT ?= 28
export ECO_SLVT_GUARD_PCT ?= 2

# Detailed route runs, the later ones after DRT-1231
export ECO_ROUTE_TRIES    ?= 3
