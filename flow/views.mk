# ==========================================================================
# views.mk    Final stage, hand-off views and ECO of tern_sa
# ==========================================================================

VIEWS   := build/views$(GRADE_SUFFIX)
FINAL   := $(RESULTS)/6_final.odb
ECO     := $(WORK)/results/asap7/tern_sa/eco
ECO_IN  := $(WORK)/eco_in

# The ECO stage's database is the delivered layout: sign-off, the views and
# tern_pair read it.
SIGNED  := $(ECO)/6_final.odb

VIEW_CORNERS := ss tt ff
VIEW_MODES   := shift capture

SPEF_INPUTS := flow/scripts/spef.tcl
VIEW_INPUTS := flow/scripts/views.tcl constraints/tern_common.sdc \
               $(foreach mode,func $(VIEW_MODES),constraints/tern_sa_$(mode).sdc)
ECO_INPUTS  := flow/scripts/eco.tcl

.PHONY: finish views eco

# The stages below follow the hashes of flow.mk, so that each is redone only
# when its own inputs or an earlier stage change.
FINISH_INPUTS := $(SETTINGS) flow/scripts/unique_cells.py
$(eval $(call stage_hash,finish,$(FINISH_INPUTS),$(STAMPS)/route.hash))
$(eval $(call stage_hash,spef,$(SPEF_INPUTS),$(STAMPS)/finish.hash))
$(eval $(call stage_hash,views,$(VIEW_INPUTS),$(STAMPS)/spef.hash))
$(eval $(call stage_hash,eco,$(ECO_INPUTS),$(STAMPS)/spef.hash))

# ================================================================= Finish ==

finish: $(STAMPS)/finish.done

# The stream-out names via cells after the via, and the top's merge joins a
# block cell with a top cell of the same name (run T3), so the block's own
# cells get the prefix tern_sa_ in its GDS.
PYTHON_EXE ?= python3
UNIQUE_CELLS = $(PYTHON_EXE) flow/scripts/unique_cells.py

$(STAMPS)/finish.done: $(STAMPS)/finish.hash $(STAMPS)/route.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(UNIQUE_CELLS) $(RESULTS)/6_final.gds tern_sa_
	cp $< $@

$(RESULTS)/6_final.gds $(FINAL): $(STAMPS)/finish.done

# ================================================================== Views ==

views: $(VIEWS)/tern_sa.lef $(VIEWS)/tern_sa.v $(VIEWS)/tern_sa.sdc \
       $(foreach mode,$(VIEW_MODES),$(VIEWS)/tern_sa_$(mode).sdc) \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tern_sa_$(corner).lib $(VIEWS)/tern_sa_$(corner).spef)

# Every view is written beside its target and moved into place once
# complete, so that a failed run leaves no view that looks current.
VIEW_RUN = $(ORFS) run RUN_SCRIPT=flow/scripts/views.tcl VIEW_ODB=$(SIGNED)

$(VIEWS)/tern_sa_%.spef: $(STAMPS)/spef.hash $(STAMPS)/eco.done
	@mkdir -p $(VIEWS)
	$(ORFS) run RUN_SCRIPT=flow/scripts/spef.tcl RUN_LOG_NAME_STEM=views_spef_$* \
	  VIEW_ODB=$(SIGNED) VIEW_OUT=$@.new
	mv $@.new $@

# The ECO reads the routed database's own parasitics.
$(ECO_IN)/tern_sa_%.spef: $(STAMPS)/spef.hash $(STAMPS)/finish.done
	@mkdir -p $(ECO_IN)
	$(ORFS) run RUN_SCRIPT=flow/scripts/spef.tcl RUN_LOG_NAME_STEM=eco_spef_$* \
	  VIEW_ODB=$(FINAL) VIEW_OUT=$@.new
	mv $@.new $@

$(VIEWS)/tern_sa_%.lib: $(VIEWS)/tern_sa_%.spef $(STAMPS)/views.hash
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_lib_$* VIEW=lib VIEW_CORNER=$* \
	  VIEW_SPEF=$< VIEW_SDC=constraints/tern_sa_func.sdc VIEW_OUT=$@.new
	mv $@.new $@

# The functional mode's constraints are the block's SDC view, and each test
# mode has its own.
$(VIEWS)/tern_sa.sdc: $(VIEWS)/tern_sa_ss.spef $(STAMPS)/views.hash
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_sdc_func VIEW=sdc VIEW_CORNER=ss \
	  VIEW_SPEF=$< VIEW_SDC=constraints/tern_sa_func.sdc VIEW_OUT=$@.new
	mv $@.new $@

$(VIEWS)/tern_sa_%.sdc: $(VIEWS)/tern_sa_ss.spef $(STAMPS)/views.hash
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_sdc_$* VIEW=sdc VIEW_CORNER=ss \
	  VIEW_SPEF=$< VIEW_SDC=constraints/tern_sa_$*.sdc VIEW_OUT=$@.new
	mv $@.new $@

$(VIEWS)/tern_sa.lef: $(STAMPS)/views.hash $(STAMPS)/eco.done
	@mkdir -p $(VIEWS)
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_lef VIEW=lef VIEW_OUT=$@.new
	mv $@.new $@

$(VIEWS)/tern_sa.v: $(STAMPS)/eco.done
	@mkdir -p $(VIEWS)
	cp $(ECO)/6_final.v $@

# ==================================================================== ECO ==

# The ECO is a variant of the flow. Its database is written as the variant's
# 6_1_fill.odb, and the flow's final report and GDS stream finish it. It
# repairs what the routed database still misses.
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/finish.done $(ECO_IN)/tern_sa_ss.spef $(ECO_IN)/tern_sa_ff.spef
	@mkdir -p $(ECO)
	cp $(RESULTS)/6_final.sdc $(ECO)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_ODB=$(FINAL) ECO_SLOW_SPEF=$(ECO_IN)/tern_sa_ss.spef ECO_FAST_SPEF=$(ECO_IN)/tern_sa_ff.spef
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	$(UNIQUE_CELLS) $(ECO)/6_final.gds tern_sa_
	cp $< $@

$(ECO)/6_final.gds $(SIGNED): $(STAMPS)/eco.done
