# ----------------------------------------------------------------------------
# level.mk    salina_sar top constraints and partition views
# ----------------------------------------------------------------------------

export FUNC_SDC = constraints/func.sdc

# The partitions are macros of the top. Synthesis keeps them as black
# boxes, and the later stages read their abstracts, written from each
# partition's database at PARTITION_STAGE for the slow corner.
export SYNTH_BLACKBOXES = sar_ingress sar_egress
PARTITION_STAGE        ?= 3_place
PARTITIONS              = sar_ingress sar_egress
PARTITION_VIEWS         = $(foreach name,$(PARTITIONS),$(WORK_HOME)/../$(name)/views/$(PARTITION_STAGE))

# The top reads each partition's LEF without its M6 and M7 obstructions,
# which its floorplan lays itself (flow/abstract.tcl)
ifeq ($(filter do-yosys%,$(MAKECMDGOALS)),)
export ADDITIONAL_LEFS += $(foreach name,$(PARTITIONS),$(WORK_HOME)/../$(name)/views/$(PARTITION_STAGE)/$(name)_top.lef)
export ADDITIONAL_LIBS += $(foreach name,$(PARTITIONS),$(WORK_HOME)/../$(name)/views/$(PARTITION_STAGE)/$(name)_slow.lib)
export ADDITIONAL_GDS  += $(foreach name,$(PARTITIONS),$(WORK_HOME)/../$(name)/results/asap7/$(name)/base/6_final.gds)

# The fast corner takes the partitions' fast views, each written in a
# session of its own, so that hold at the top sees their fast arcs
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(filter-out %_slow.lib,$(ADDITIONAL_LIBS)) \
                          $(foreach name,$(PARTITIONS),$(WORK_HOME)/../$(name)/views/$(PARTITION_STAGE)/$(name)_fast.lib)
endif

include $(FLOW_DIR)/salina_sar/floorplan.mk

# The top's own tree: a root at the corridor, a tap for each of its regions
# and a driver for each partition clock pin, then a balance against the
# partitions' insertion, timed with clock wires on CTS_CLOCK_LAYER. The
# partitions' balance is off, because its feed chains run straight across
# the partitions. Set with override, since flow/cts.mk is read after this
# file.
override export PRE_CTS_TCL     = $(FLOW_DIR)/cts_top_pre.tcl
override export POST_CTS_TCL    = $(FLOW_DIR)/cts_top_post.tcl
override export CTS_FEED_PASSES = 0
override export CTS_PAD_PASSES  = 0
export TOP_BALANCE_PASSES       = 7
export CTS_CLOCK_LAYER          = M5

# The top joins each chip pin to its partition pin by wire alone
export DONT_BUFFER_PORTS = 1
