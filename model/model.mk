# ----------------------------------------------------------------------------
# model.mk    Murphi models of the egress ordering protocol
# ----------------------------------------------------------------------------

# `make model` checks both models with the settled rules, and `make
# model-variants` runs each deliberately wrong variant once and fails unless
# the model reports the expected error. Every run stops after five minutes,
# and a run that is stopped fails.
#
# All fault kinds of the message model in one run, and the register write of
# the pipeline model with two planes, take longer than the limit, so both are
# split into runs over parts of the fault kinds (FAULT_MASK) and a one-plane
# flush run.
#
# Each run copies its model to build/model/NAME.m with some constants set
# (CONST=value) and compiles the verifier there. Variants of the message
# model:
#   ABORT_CREDIT=0    no credit returned for a cell cut short
#   STRAY_DROP=0      payload beats with no cell open are unexpected
#   PEER_UP_WAIT=0    initial credits sent before the far end sees the link up
#   INIT_CREDITS=0    full initial credits while cells are still held
#   LATE_RELOCK=1     relock on a single cell late by more than the partition
#   SKIP_RESERVED=1   loss skip of a reserved head
#   RESET_SLOTS=0     slot states kept through a core reset
# Variants of the pipeline model:
#   FORWARD=0         A2 decides on the table as A1 read it
#   SKIP_RESERVED=1   loss skip of a reserved head
#   ABORT_EMPTY=0     a cut cell keeps its reserved slot
#   LATE_RELOCK=1     relock on a cell late by more than the partition
#   FLUSH_CANCEL=0    a flush leaves the capture of an accepted cell running
#   HEADER_CUT=0      a cut while A2 is pending leaves the cell accepted
#   SWEEP_HOLD=0      the loss skip misses an accept made in its lookup cycle
#   RELEASE_FORWARD=0 the lookups miss a release still waiting for its write,
#                     so the arrival check drops a cell one past the new head

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_LIMIT   := 300

.PHONY: model model-variants model-tool

model-tool:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

model: model-tool
	$(call model_check,messages_fabric,egress_messages,FAULT_MASK=30,)
	$(call model_check,messages_link,egress_messages,FAULT_MASK=7,)
	$(call model_check,messages_reset,egress_messages,FAULT_MASK=100,)
	$(call model_check,messages_core_delay,egress_messages,FAULT_MASK=82,)
	$(call model_check,pipeline,egress_pipeline,,)
	$(call model_check,pipeline_flush,egress_pipeline,FLUSHES=1 PLANES=1,)

model-variants: model-tool
	$(call model_check,messages_abort_credit,egress_messages,ABORT_CREDIT=0,add up to the buffer)
	$(call model_check,messages_stray_beat,egress_messages,STRAY_DROP=0,no cell open)
	$(call model_check,messages_peer_up,egress_messages,PEER_UP_WAIT=0,add up to the buffer)
	$(call model_check,messages_init_credits,egress_messages,INIT_CREDITS=0,add up to the buffer)
	$(call model_check,messages_late_relock,egress_messages,LATE_RELOCK=1,relock goes back)
	$(call model_check,messages_skip_reserved,egress_messages,SKIP_RESERVED=1,not the one written)
	$(call model_check,messages_reset_slots,egress_messages,RESET_SLOTS=0,reserved slot belongs)
	$(call model_check,pipeline_forward,egress_pipeline,FORWARD=0,relock lands on a slot)
	$(call model_check,pipeline_skip_reserved,egress_pipeline,SKIP_RESERVED=1,not the one written)
	$(call model_check,pipeline_abort_empty,egress_pipeline,ABORT_EMPTY=0,reserved slot belongs)
	$(call model_check,pipeline_late_relock,egress_pipeline,LATE_RELOCK=1,relock goes back)
	$(call model_check,pipeline_flush_cancel,egress_pipeline,FLUSH_CANCEL=0 FLUSHES=1 PLANES=1,lost its reservation)
	$(call model_check,pipeline_header_cut,egress_pipeline,HEADER_CUT=0,reserved slot belongs)
	$(call model_check,pipeline_next_clear,egress_pipeline,NEXT_CLEAR=0,next ready only with)
	$(call model_check,pipeline_sweep_hold,egress_pipeline,SWEEP_HOLD=0,head that holds a cell)
	$(call model_check,pipeline_release_forward,egress_pipeline,RELEASE_FORWARD=0,dropped while its slot)

# Check one run: $(1) name, $(2) model, $(3) constants, $(4) the error text a
# wrong variant must report, empty for a run that must find no error. A run
# stopped by the time limit fails either way.
define model_check
	mkdir -p $(MODEL_BUILD)
	cp $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m
	for setting in $(3); do \
	  sed -i "s/^\(  $${setting%%=*} *: *\)[0-9]*;/\1$${setting#*=};/" $(MODEL_BUILD)/$(1).m; \
	done
	rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -m1 -A2 "error trace for" $(MODEL_BUILD)/$(1).log; \
	  grep -E "states,|No error found|error\(s\) found" $(MODEL_BUILD)/$(1).log; \
	  test $$status -ne 124 || { echo "$(1): stopped after $(MODEL_LIMIT) s"; exit 1; }; \
	  if [ -z "$(4)" ]; then \
	    grep -q "No error found" $(MODEL_BUILD)/$(1).log; \
	  else \
	    grep -q "$(4)" $(MODEL_BUILD)/$(1).log; \
	  fi

endef
