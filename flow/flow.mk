# ==========================================================================
# flow.mk    ORFS stages for tern_sa and synthesis of tern_pair
# ==========================================================================

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Each grade builds in a folder of its own (flow/grade.mk); the ORFS design
# keeps the macro's name, tern_sa.
WORK    := build/$(SA_LEVEL)
RESULTS := $(WORK)/results/asap7/tern_sa/base
STAMPS  := $(WORK)/stamps
PAIR    := build/$(PAIR_LEVEL)

# The platform config overwrites DONT_USE_CELLS, so it is set here on the
# command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Threads of one instance flow. The two grades' flows run side by side on
# 15 cores, so each takes 7; the figure is pinned, since a run repeats
# exactly only at the same thread count.
FLOW_CORES ?= 7

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=flow/tern_sa/config.mk WORK_HOME=$(WORK) \
         NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(DONT_USE)" \
         TERN_CORE_PERIOD=$(CORE_PERIOD) TERN_LIBRARY=$(TERN_LIBRARY)

# ================================================================= Inputs ==

RTL       := $(filter-out rtl/tern_pair.sv,$(sort $(wildcard rtl/*.sv)))
SDC       := constraints/tern_sa_func.sdc constraints/tern_common.sdc
SETTINGS  := flow/tern_sa/config.mk

SYNTH_INPUTS     := $(RTL) $(SDC) $(SETTINGS) flow/scripts/synth_keep.tcl
FLOORPLAN_INPUTS := flow/scripts/floorplan.tcl flow/scripts/scan.tcl flow/scripts/pdn.tcl flow/scripts/pdn_vias.tcl
PLACE_INPUTS     := flow/scripts/scan.tcl flow/scripts/port_drive.tcl flow/scripts/regions.tcl flow/scripts/connect_supply.tcl
CTS_INPUTS       := flow/scripts/cts.tcl
ROUTE_INPUTS     := $(SETTINGS) flow/scripts/route.tcl flow/scripts/hold.tcl

.PHONY: synth floorplan place cts route check_floorplan tern_pair clean FORCE

# The hash of a stage covers its own inputs, the ORFS command line and the
# hash of the stage before, which is brought up to date first. The file is
# rewritten only when the hash changes.
define stage_hash
$(STAMPS)/$(1).hash: $(3) FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(ORFS)'; cat $(3) $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_hash,synth,$(SYNTH_INPUTS)))
$(eval $(call stage_hash,floorplan,$(FLOORPLAN_INPUTS),$(STAMPS)/synth.hash))
$(eval $(call stage_hash,place,$(PLACE_INPUTS),$(STAMPS)/floorplan.hash))
$(eval $(call stage_hash,cts,$(CTS_INPUTS),$(STAMPS)/place.hash))
$(eval $(call stage_hash,route,$(ROUTE_INPUTS),$(STAMPS)/cts.hash))

# ================================================================= Stages ==

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $< $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	cp $< $@

# placed.odb is the database that CI and the early sign-off run read.
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(WORK)/placed.odb
	cp $< $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts
	cp $< $@

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) do-route
	cp $< $@

# ================================================================= Checks ==

check_floorplan: $(STAMPS)/place.done
	ODB=$(WORK)/placed.odb CONFIG=flow/tern_sa/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# =============================================================== tern_pair ==

# The test top is synthesized with tern_sa as a black box, at the slow corner.
# The clock gate and SRAM views only declare the cells that tern_sa's RTL
# names, which the front end checks even inside a black box.
PAIR_DECLARED := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                 $(foreach sram,fakeram7_256x256 fakeram_256x128 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
PAIR_LIBS := $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT INVBUF_$(vt)VT OA_$(vt)VT SIMPLE_$(vt)VT,\
               $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst VT,VT_SS,$(group))_nldm_2*.lib.gz))) \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

tern_pair: $(PAIR)/synth.v

$(PAIR)/synth.v: rtl/tern_pair.sv $(RTL) flow/flow.mk
	@mkdir -p $(PAIR)
	for lib in $(PAIR_LIBS); do zcat -f $$lib > $(PAIR)/$$(basename $$lib .gz); done
	cd $(PAIR) && TMPDIR=/tmp yosys -l synth.log -p " \
	  $(foreach lib,$(PAIR_LIBS),read_liberty -lib $(notdir $(lib:.gz=));) \
	  $(foreach lib,$(PAIR_DECLARED),read_liberty -lib $(lib);) \
	  read_slang --top tern_pair --blackboxed-module tern_sa $(addprefix $(CURDIR)/,rtl/tern_pair.sv $(RTL)); \
	  synth -top tern_pair -flatten; \
	  setparam -unset CHAINS -unset c t:tern_sa; \
	  dfflibmap -liberty asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	  abc $(foreach lib,$(PAIR_LIBS),-liberty $(notdir $(lib:.gz=))) -dont_use *x1p* -dont_use *xp*; \
	  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L; \
	  opt_clean -purge; \
	  tee -o stat.txt stat $(foreach lib,$(PAIR_LIBS),-liberty $(notdir $(lib:.gz=))); \
	  write_verilog -noattr synth.v"

clean:
	rm -rf $(WORK) $(PAIR)
