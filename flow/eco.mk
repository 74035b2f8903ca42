# ----------------------------------------------------------------------------
# eco.mk    timing repair settings of the routed database
# ----------------------------------------------------------------------------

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
