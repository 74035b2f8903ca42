# ----------------------------------------------------------------------------
# level.mk    sar_egress constraints and views
# ----------------------------------------------------------------------------

export FUNC_SDC = constraints/sar_egress_func.sdc

include $(FLOW_DIR)/sar_egress/floorplan.mk
