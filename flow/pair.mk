# ==========================================================================
# pair.mk    ORFS stages for tern_pair
# ==========================================================================

PAIR_CONFIG  := flow/tern_pair/config.mk
PAIR_STAMPS  := $(PAIR)/stamps

# tern_sa views and layout: the release package of flow/release.mk, which
# the chip team integrates from. TERN_VIEWS=build/<folder> selects another
# set.
TERN_VIEWS ?= build/release$(GRADE_SUFFIX)
TERN_GDS   ?= $(TERN_VIEWS)/tern_sa.gds
PAIR_VIEWS := $(TERN_VIEWS)/tern_sa.lef $(TERN_VIEWS)/tern_sa_ss.lib $(TERN_VIEWS)/tern_sa_ff.lib

PAIR_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(PAIR_CONFIG) WORK_HOME=$(PAIR) NUM_CORES=4 \
              TERN_VIEWS=$(TERN_VIEWS) TERN_GDS=$(TERN_GDS) TERN_CORE_PERIOD=$(CORE_PERIOD)

# ================================================================= Inputs ==

PAIR_SYNTH_INPUTS     := $(PAIR)/synth.v $(PAIR_CONFIG) constraints/tern_pair_func.sdc constraints/tern_common.sdc $(PAIR_VIEWS)
PAIR_FLOORPLAN_INPUTS := flow/tern_pair/floorplan.tcl flow/tern_pair/pdn.tcl
PAIR_PLACE_INPUTS     :=
PAIR_CTS_INPUTS       := flow/tern_pair/cts.tcl
PAIR_ROUTE_INPUTS     :=
PAIR_FINAL_INPUTS     := $(TERN_GDS) flow/scripts/gds_dates.py

.PHONY: pair_synth pair_floorplan pair_place pair_cts pair_route pair_final clean_pair

# As in flow.mk, a stage's hash covers its inputs, the ORFS command line and
# the hash of the stage before.
define pair_stage_hash
$(PAIR_STAMPS)/$(1).hash: $(3) FORCE
	@mkdir -p $(PAIR_STAMPS)
	@{ echo '$(PAIR_ORFS)'; cat $(3) $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "tern_pair $(1): inputs changed"; fi
endef

$(eval $(call pair_stage_hash,synth,$(PAIR_SYNTH_INPUTS)))
$(eval $(call pair_stage_hash,floorplan,$(PAIR_FLOORPLAN_INPUTS),$(PAIR_STAMPS)/synth.hash))
$(eval $(call pair_stage_hash,place,$(PAIR_PLACE_INPUTS),$(PAIR_STAMPS)/floorplan.hash))
$(eval $(call pair_stage_hash,cts,$(PAIR_CTS_INPUTS),$(PAIR_STAMPS)/place.hash))
$(eval $(call pair_stage_hash,route,$(PAIR_ROUTE_INPUTS),$(PAIR_STAMPS)/cts.hash))
$(eval $(call pair_stage_hash,final,$(PAIR_FINAL_INPUTS),$(PAIR_STAMPS)/route.hash))

# ================================================================= Stages ==

pair_synth:     $(PAIR_STAMPS)/synth.done
pair_floorplan: $(PAIR_STAMPS)/floorplan.done
pair_place:     $(PAIR_STAMPS)/place.done
pair_cts:       $(PAIR_STAMPS)/cts.done
pair_route:     $(PAIR_STAMPS)/route.done
pair_final:     $(PAIR_STAMPS)/final.done

# The netlist, the views and the tern_sa layout must exist before their
# hashes are taken.
$(PAIR_STAMPS)/synth.hash: $(PAIR)/synth.v $(PAIR_VIEWS)
$(PAIR_STAMPS)/final.hash: $(TERN_GDS)

# Synthesis is the yosys call of the tern_pair target. ORFS takes its
# netlist through SYNTH_NETLIST_FILES and only links it to the views.
$(PAIR_STAMPS)/synth.done: $(PAIR_STAMPS)/synth.hash
	$(PAIR_ORFS) clean_synth
	$(PAIR_ORFS) synth
	cp $< $@

$(PAIR_STAMPS)/floorplan.done: $(PAIR_STAMPS)/floorplan.hash $(PAIR_STAMPS)/synth.done
	$(PAIR_ORFS) do-floorplan
	cp $< $@

$(PAIR_STAMPS)/place.done: $(PAIR_STAMPS)/place.hash $(PAIR_STAMPS)/floorplan.done
	$(PAIR_ORFS) do-place
	cp $< $@

$(PAIR_STAMPS)/cts.done: $(PAIR_STAMPS)/cts.hash $(PAIR_STAMPS)/place.done
	$(PAIR_ORFS) do-cts
	cp $< $@

$(PAIR_STAMPS)/route.done: $(PAIR_STAMPS)/route.hash $(PAIR_STAMPS)/cts.done
	$(PAIR_ORFS) do-route
	cp $< $@

# do-finish stops at 6_final.odb, so the GDS is merged by do-gds, with the
# tern_sa layout from TERN_GDS.
$(PAIR_STAMPS)/final.done: $(PAIR_STAMPS)/final.hash $(PAIR_STAMPS)/route.done
	$(PAIR_ORFS) do-finish
	$(PAIR_ORFS) do-gds
	$(PYTHON_EXE) flow/scripts/gds_dates.py $(PAIR)/results/asap7/tern_pair/base/6_final.gds
	cp $< $@

clean_pair:
	rm -rf $(PAIR)/results $(PAIR)/logs $(PAIR)/reports $(PAIR)/objects $(PAIR_STAMPS)
