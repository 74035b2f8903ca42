# ----------------------------------------------------------------------------
# level.mk    sar_ingress constraints and views
# ----------------------------------------------------------------------------

export FUNC_SDC = constraints/sar_ingress_func.sdc

include $(FLOW_DIR)/sar_ingress/floorplan.mk
