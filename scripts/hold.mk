# ==========================================================================
# hold.mk    Hold endpoints by cause and hold buffers by stage
# ==========================================================================

# The tree stage repairs no hold, so its database shows every endpoint
# that the later repairs must mend. Each mode and corner is a session of
# its own, on one thread.
HOLD_CAUSES_ODB    ?= $(RESULTS)/4_1_cts.odb
HOLD_CAUSES_PARA   ?= placement
HOLD_CAUSES_MARGIN ?= 8
HOLD_CAUSES_OUT    ?= build/hold_causes$(GRADE_SUFFIX)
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

# ======================================================== Endpoint classes ==

# Setup endpoints at SS and hold endpoints at FF under a margin, by class
# (Tern-SA architecture plan, section 12.3), on a stage's database: by
# default the global-route stage with its own estimates. Each check is a
# session of its own, on one thread.
CLASS_ODB        ?= $(RESULTS)/5_1_grt.odb
CLASS_PARASITICS ?= global_route
CLASS_MARGIN     ?= 0
CLASS_OUT        ?= build/endpoint_classes/$(SA_LEVEL)

.PHONY: endpoint_classes

endpoint_classes:
	@mkdir -p $(CLASS_OUT)
	@status=0; pids=""; for check in setup hold; do \
	  $(ORFS) NUM_CORES=1 run RUN_SCRIPT=scripts/endpoint_classes.tcl RUN_LOG_NAME_STEM=classes_$$check \
	    CLASS_ODB=$(CLASS_ODB) CLASS_PARASITICS=$(CLASS_PARASITICS) CLASS_CHECK=$$check \
	    CLASS_MARGIN=$(CLASS_MARGIN) CLASS_OUT=$(CLASS_OUT)/$$check.tsv > $(CLASS_OUT)/$$check.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { echo "endpoint_classes: a session failed (logs in $(CLASS_OUT))"; exit 1; }; \
	for check in setup hold; do sed -n '/^ENDPOINT_CLASSES/,$$p' $(CLASS_OUT)/$$check.log | grep -v '^Took\|^$$'; done | tee $(CLASS_OUT)/table.txt
