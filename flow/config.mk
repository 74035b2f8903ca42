# ----------------------------------------------------------------------------
# config.mk    OpenROAD-flow-scripts settings of every level
# ----------------------------------------------------------------------------

export PROJECT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR        := $(PROJECT_DIR)/flow

# LEVEL is sar_ingress, sar_egress or the top salina_sar
export DESIGN_NAME      = $(LEVEL)
export DESIGN_NICKNAME  = $(LEVEL)
export PLATFORM         = asap7

# Metrics reports cost half a minute a stage; the flow writes its own
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is the base flavour and gives the flops and clock buffers. SLVT is
# allowed for repair, up to 28% of the cells.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC

SRAM_NAMES              = fakeram7_64x256 fakeram7_256x256 fakeram7_128x64 fakeram_256x64
SRAM_DIR                = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/NLDM/$(name).lib)

# Corner lists for the stages that time both corners. The macros have a
# typical view only, which serves at both.
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

include $(FLOW_DIR)/$(LEVEL)/level.mk
include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
