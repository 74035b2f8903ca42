# ----------------------------------------------------------------------------
# partitions.tcl    sar_ingress and sar_egress in the top
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/macro_place.tcl

# Ingress in the north sub-strip, egress in the south sub-strip above the
# top margin, with the top channel between them
foreach {pattern master origin} [list \
  u_ingress sar_ingress $::env(INGRESS_ORIGIN) \
  u_egress  sar_egress  $::env(EGRESS_ORIGIN)] {
  set inst [find_macro $pattern $master]
  place_macro -macro_name [$inst getName] -location $origin -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
