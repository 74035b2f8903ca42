# ----------------------------------------------------------------------------
# floorplan.mk    sar_egress outline, macros, pins and grid
# ----------------------------------------------------------------------------

# Sized for 47% at synthesis: 19,850 um2 of cells and 24,471 um2 of
# macros in a core of 914.22 by 103.14 um (382 rows), 47.0%. The top's
# west margin makes it 10.8 um shorter than sar_ingress.
export DIE_AREA            = 0 0 915.30 104.22
export CORE_AREA           = 0.54 0.54 914.76 103.68
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/sar_egress/macros.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/sar_egress/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Scan chains 0 to 7 of the partition
export SCAN_CLK_CHAINS     = 8

# The top's clock, reset and time base wires cross on M7 at the die's
# middle, 452.25 um from this partition's west edge; the channel pins
# gather there too
export CORRIDOR_X          = 452.25

# The pin channels are closed by hard blockages, and the rows left inside
# them are removed with their end caps
export POST_TAPCELL_TCL    = $(FLOW_DIR)/rows_closed.tcl
