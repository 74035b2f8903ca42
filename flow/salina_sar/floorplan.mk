# ----------------------------------------------------------------------------
# floorplan.mk    salina_sar outline, partitions, pins and grid
# ----------------------------------------------------------------------------

# sar_egress sits 12.96 um from the west edge and 10.8 um from the south
# edge (the top margin), the top channel is 10.8 um tall, and sar_ingress
# sits 2.16 um from the west edge and 2.172 um from the north edge. sar_egress ends 2.16 um from
# the east edge, and sar_ingress 251 um short of it, where the top carries
# the fabric transmit wires to their pins. Both offsets are multiples of
# the 10.8 um M9 pitch apart, so that the top's straps continue theirs.
# Each origin is also a multiple of the 48 nm M4 track pitch, so that the
# partitions' M4 pins lie on the top's tracks. At 125.82 um every M4 pin of
# sar_ingress stood 12 nm off track, and global routing of the top stopped
# at pin access (DRT-0073 on fab_tx_credit[0], beside a grid stack).
export DIE_AREA            = 0 0 930.42 240.84
export CORE_AREA           = 0.54 0.54 929.88 240.30
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/salina_sar/partitions.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/salina_sar/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/salina_sar/pdn.tcl

export INGRESS_ORIGIN      = 2.16 125.808
export EGRESS_ORIGIN       = 12.96 10.8

# The M7 corridors where the top crosses, from each partition's west edge:
# APB and scan east of sar_ingress's macro row, clock, reset and time base
# over sar_egress at the die's middle
export INGRESS_CORRIDOR_X  = 560.00
export EGRESS_CORRIDOR_X   = 452.25

# Rows within 2.2 um of a partition are cut, so that no sliver
# of row lies beside a partition out of reach of the M9 straps; the channel
# keeps 23 rows.
export MACRO_ROWS_HALO_X   = 2.2
export MACRO_ROWS_HALO_Y   = 2.2
export MACRO_PLACE_HALO    = 1 1
export POST_PDN_TCL        = $(FLOW_DIR)/salina_sar/pdn_partitions.tcl
