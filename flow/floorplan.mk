# ----------------------------------------------------------------------------
# floorplan.mk    floorplan, pin and power grid settings
# ----------------------------------------------------------------------------

# Outline, macros, pins and grid are each level's own (flow/LEVEL/level.mk)
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X  ?= 2
export MACRO_ROWS_HALO_Y  ?= 2
export MACRO_PLACE_HALO   ?= 2 2
