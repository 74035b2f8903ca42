# ----------------------------------------------------------------------------
# floorplan.mk    sar_ingress outline, macros, pins and grid
# ----------------------------------------------------------------------------

# Sized for 47% at synthesis: 19,691 um2 of cells and 15,922 um2 of
# macros in a core of 676.62 by 111.78 um (414 rows), 47.1%. The height
# gives the 3,100 nets that cross the macro row 65 um of rows below it
# (run r40), and two rows of margin keep the outer followpins inside the die.
export DIE_AREA            = 0 0 677.70 112.86
export CORE_AREA           = 0.54 0.54 677.16 112.32
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/sar_ingress/macros.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/sar_ingress/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Scan chains 0 to 7 of the partition
export SCAN_CLK_CHAINS     = 8

# The top's APB and scan wires cross on M7 east of the macro row, at
# x = 562.16 um on the die, where every row runs through the corridor and
# reaches the grid's stacks outside it. Over a pin channel between two
# macros the corridor left the channel's rows without a stack (PDN-0179).
export CORRIDOR_X          = 560.00
