# ==========================================================================
# hold.mk    Hold endpoints by cause and hold buffers by stage
# ==========================================================================

# The tree stage repairs no hold, so its database shows every endpoint
# that the later repairs must mend. Each mode and corner is a session of
# its own, on one thread.
HOLD_CAUSES_ODB    ?= $(RESULTS)/4_1_cts.odb
HOLD_CAUSES_PARA   ?= placement
HOLD_CAUSES_MARGIN ?= 8
HOLD_CAUSES_OUT    ?= build/hold_causes
HOLD_MODES         := flow func shift capture
HOLD_CORNERS       := ss ff

.PHONY: hold_causes hold_buffers

hold_causes:
	@mkdir -p $(HOLD_CAUSES_OUT)
	@status=0; pids=""; \
	for mode in $(HOLD_MODES); do for corner in $(HOLD_CORNERS); do \
	  $(ORFS) NUM_CORES=1 run RUN_SCRIPT=scripts/hold_causes.tcl RUN_LOG_NAME_STEM=hold_$${mode}_$$corner \
	    HOLD_ODB=$(HOLD_CAUSES_ODB) HOLD_PARASITICS=$(HOLD_CAUSES_PARA) HOLD_MODE=$$mode \
	    HOLD_CORNER=$$corner HOLD_MARGIN=$(HOLD_CAUSES_MARGIN) \
	    HOLD_OUT=$(HOLD_CAUSES_OUT)/$${mode}_$$corner.tsv > $(HOLD_CAUSES_OUT)/$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { echo "hold_causes: a session failed (logs in $(HOLD_CAUSES_OUT))"; exit 1; }; \
	$(PYTHON_EXE) scripts/hold_causes.py --margin $(HOLD_CAUSES_MARGIN) \
	  $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(HOLD_CAUSES_OUT)/$(mode)_$(corner).tsv)) \
	  | tee $(HOLD_CAUSES_OUT)/table.rst

# Hold buffers over the whole flow, from the logs of the stages that can
# insert them: the tree stage, global routing and the ECO.
HOLD_BUFFER_LIMIT := 3000
FLOW_LOGS         := $(WORK)/logs/asap7/tern_sa

hold_buffers: $(STAMPS)/eco.done
	$(PYTHON_EXE) scripts/hold_buffers.py --limit $(HOLD_BUFFER_LIMIT) --require grt,eco \
	  cts=$(FLOW_LOGS)/base/4_1_cts.log grt=$(FLOW_LOGS)/base/5_1_grt.log eco=$(FLOW_LOGS)/eco/6_0_eco.log
