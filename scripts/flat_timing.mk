# ==========================================================================
# flat_timing.mk    Flat timing of tern_pair against its views
# ==========================================================================

# ================================================================= Inputs ==

FLAT_SA_OUT   ?= build/signoff/$(SA_LEVEL)
FLAT_PAIR_OUT ?= build/signoff/$(PAIR_LEVEL)
FLAT_VIEWS    ?= $(RELEASE)
FLAT_OUT      ?= build/flat_timing$(GRADE_SUFFIX)

FLAT_SA_NETLIST   ?= $(FLAT_SA_OUT)/layout/final.v
FLAT_PAIR_NETLIST ?= $(FLAT_PAIR_OUT)/layout/final.v

FLAT_VIEW_SS      ?= $(FLAT_VIEWS)/tern_sa_ss.lib
FLAT_VIEW_TT      ?= $(FLAT_VIEWS)/tern_sa_tt.lib
FLAT_VIEW_FF      ?= $(FLAT_VIEWS)/tern_sa_ff.lib
FLAT_SA_SPEF_SS   ?= $(FLAT_SA_OUT)/parasitics/SS.spef
FLAT_SA_SPEF_TT   ?= $(FLAT_SA_OUT)/parasitics/TT.spef
FLAT_SA_SPEF_FF   ?= $(FLAT_SA_OUT)/parasitics/FF.spef
FLAT_PAIR_SPEF_SS ?= $(FLAT_PAIR_OUT)/parasitics/SS.spef
FLAT_PAIR_SPEF_TT ?= $(FLAT_PAIR_OUT)/parasitics/TT.spef
FLAT_PAIR_SPEF_FF ?= $(FLAT_PAIR_OUT)/parasitics/FF.spef

# FLAT_TRIAL=1 lets a run without some SPEF report a trial pass.
FLAT_TRIAL ?= 0

# Standard cells and SRAMs of each corner, as the tern_sa flow reads them.
# ORFS comes from flow/flow.mk, which must be included first.
flat_libraries = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
FLAT_LIBS_SS   = $(call flat_libraries,SLOW_LIB_FILES)
FLAT_LIBS_TT   = $(call flat_libraries,TC_NLDM_LIB_FILES) $(call flat_libraries,ADDITIONAL_LIBS)
FLAT_LIBS_FF   = $(call flat_libraries,FAST_LIB_FILES)

FLAT_STA = sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl

.PHONY: flat_timing flat_timing_SS flat_timing_TT flat_timing_FF

# ================================================================ Corners ==

# Each corner is three sessions: the views first, then the flat netlist,
# which compares its slacks with the pin table that the views session
# wrote, and then the flat netlist again for the top's port budgets.
define flat_corner
( set -o pipefail; \
  mkdir -p $(FLAT_OUT)/$(1); \
  rm -f $(FLAT_OUT)/$(1)/views_pins.tsv; \
  export FLAT_CORNER=$(1) FLAT_OUT=$(FLAT_OUT)/$(1) FLAT_TRIAL=$(FLAT_TRIAL) \
    FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_VIEW=$(FLAT_VIEW_$(1)) \
    FLAT_SA_NETLIST=$(FLAT_SA_NETLIST) FLAT_SA_SPEF=$(FLAT_SA_SPEF_$(1)) \
    FLAT_PAIR_NETLIST=$(FLAT_PAIR_NETLIST) FLAT_PAIR_SPEF=$(FLAT_PAIR_SPEF_$(1)); \
  FLAT_STAGE=views $(FLAT_STA) 2>&1 | tee $(FLAT_OUT)/$(1)/views.log && \
  { FLAT_STAGE=flat $(FLAT_STA) 2>&1 | tee $(FLAT_OUT)/$(1)/flat.log; flat=$$?; \
    FLAT_STAGE=ports $(FLAT_STA) 2>&1 | tee $(FLAT_OUT)/$(1)/ports.log && [ $$flat -eq 0 ]; } )
endef

# The three corners run side by side, each into a log of its own that is
# shown when all have ended, and the target fails if any does. The views
# compared are the release's, which the chip team integrates from.
flat_timing:
	@mkdir -p $(FLAT_OUT); \
	( $(call flat_corner,SS) ) > $(FLAT_OUT)/SS.out 2>&1 & ss=$$!; \
	( $(call flat_corner,TT) ) > $(FLAT_OUT)/TT.out 2>&1 & tt=$$!; \
	( $(call flat_corner,FF) ) > $(FLAT_OUT)/FF.out 2>&1 & ff=$$!; \
	status=0; \
	wait $$ss || status=1; \
	wait $$tt || status=1; \
	wait $$ff || status=1; \
	cat $(FLAT_OUT)/SS.out $(FLAT_OUT)/TT.out $(FLAT_OUT)/FF.out; \
	exit $$status

flat_timing_SS flat_timing_TT flat_timing_FF: flat_timing_%:
	@$(call flat_corner,$*)
