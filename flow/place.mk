# ----------------------------------------------------------------------------
# place.mk    placement settings
# ----------------------------------------------------------------------------

export PLACE_DENSITY         ?= 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routability inflation at half its default strength. The default grew the
# cells by 42% and half strength by 28%, and both ended at a weighted
# congestion of 1.55, so the smaller spread costs no routability. Timing
# weights go to the worst 20% of nets, up to five times, because most
# failing paths are long wires between the flops of one unit.
export GLOBAL_PLACEMENT_ARGS  = -routability_inflation_ratio_coef 1.25 \
                                -routability_max_inflation_ratio 1.5 \
                                -timing_driven_net_weight_max 5 \
                                -timing_driven_nets_percentage 20

# The resizer buffers the long scan input nets over the macro rows, where
# the nearest row can be 84 um away; the detailed placer's default reach of
# 100 rows (27 um) left one such buffer unplaced (DPL-0036). The reach is
# given in um.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {100 100}

# A partition's port flops are put beside their pins and held there during
# global placement only. The top has no port flops of its own.
ifneq ($(LEVEL),salina_sar)
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/port_flops.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/port_flops_release.tcl
endif
