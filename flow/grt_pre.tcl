# ----------------------------------------------------------------------------
# grt_pre.tcl    routing layers and their adjustments
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# The platform holds back a quarter of every layer. The placement of r15
# had 13 to 17% of its tiles over capacity in the placer's estimate, and
# global routing of r11 still overflowed after six passes, so less is held
# back, least on the upper layers, whose tracks the cells' pins do not use.
#                                    layer  share of tracks held back
set_global_routing_layer_adjustment  M2     0.20
set_global_routing_layer_adjustment  M3     0.15
set_global_routing_layer_adjustment  M4     0.10
set_global_routing_layer_adjustment  M5     0.10
set_global_routing_layer_adjustment  M6     0.10
set_global_routing_layer_adjustment  M7     0.10
