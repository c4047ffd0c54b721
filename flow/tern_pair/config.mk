# ==========================================================================
# config.mk    ORFS settings for tern_pair
# ==========================================================================

export DESIGN_NAME     = tern_pair
export DESIGN_NICKNAME = tern_pair
export PLATFORM        = asap7

PAIR_SCRIPTS = flow/tern_pair

# tern_sa views; the development copies are selected with TERN_VIEWS
export TERN_VIEWS ?= build/release
export TERN_GDS   ?= $(TERN_VIEWS)/tern_sa.gds

# ================================================================ Sources ==

# The netlist of the flow.mk target tern_pair is taken as it is, so that the
# flow and sign-off read the same file.
export VERILOG_FILES       = rtl/tern_pair.sv
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth.v

export SDC_FILE            = constraints/tern_pair_func.sdc
export TERN_SDC_FILE       = $(SDC_FILE)
export FLOW_TEST_PINS_FREE = 1

export ADDITIONAL_LEFS = $(TERN_VIEWS)/tern_sa.lef
export ADDITIONAL_LIBS = $(TERN_VIEWS)/tern_sa_ss.lib
export ADDITIONAL_GDS  = $(TERN_GDS)
# The SRAMs inside the tern_sa layout have no GDS of their own.
export GDS_ALLOW_EMPTY = fake.*

# ============================================================== Synthesis ==

export CORNER        = WC
# LVT first, as in tern_sa: the first threshold names the tap cell, and the
# instances' taps are then of a master that the top places too.
export ASAP7_USE_VT  = LVT RVT

# ================================================================ Corners ==

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TERN_VIEWS)/tern_sa_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TERN_VIEWS)/tern_sa_ff.lib

# ============================================================== Floorplan ==

# Ring width. A side edge carries at most 258 ports, each with one BUFx2
# (0.27 um) in the 185 rows of the 50 um pin band, which is under 0.4 um of
# row a row. The rows also keep 1.08 um from the die edge and 2 um from the
# macros, and the south and north strips hold a VDD and VSS pair of 1.6 um
# M8 straps (4.8 um). About 6 um is needed, and 8.64 um is the next multiple
# of the row height and of the M4 and M6 track pitches (0.27, 0.048 and
# 0.064 um), so that the macros' pins stay on the top's tracks.
export PAIR_RING = 8.64
PAIR_MARGIN      = 1.08

TERN_SA_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TERN_VIEWS)/tern_sa.lef 2>/dev/null)

export DIE_AREA  = $(shell echo $(TERN_SA_SIZE) | awk -v ring=$(PAIR_RING) \
                     '{printf "0 0 %.3f %.3f", 2 * $$1 + 2 * ring, $$2 + 2 * ring}')
export CORE_AREA = $(shell echo $(TERN_SA_SIZE) | awk -v ring=$(PAIR_RING) -v margin=$(PAIR_MARGIN) \
                     '{printf "%.3f %.3f %.3f %.3f", margin, margin, 2 * $$1 + 2 * ring - margin, $$2 + 2 * ring - margin}')

export MACRO_PLACEMENT_TCL = $(PAIR_SCRIPTS)/floorplan.tcl
# The macro placer only checks the placed pair, and its default 10 um halo
# would not fit the ring.
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(PAIR_SCRIPTS)/pdn.tcl

# ============================================================== Placement ==

export PLACE_DENSITY     = 0.60
# Port buffers. Budgets at the top equal tern_sa's own, so the top's buffer
# comes out of the 29 to 30 ps by which tern_sa meets them at its pins. With
# the default BUFx2_ASAP7_75t_R, the stand-in for the top's port budgets
# missed by 6.2 ps at the inputs and 7.2 ps at the outputs at SS (run T5);
# the same layout with BUFx6f_ASAP7_75t_L in its netlist met them by 3.2 and
# 9.2 ps, and with BUFx4f_ASAP7_75t_L by 2.4 and 7.3 ps (runs/2026-12-24-t6.rst).
export BUFFER_PORTS_ARGS = -buffer_cell BUFx6f_ASAP7_75t_L
# scan_en runs 215 um to both macros. Placement estimates put its slew just
# under the 320 ps limit and the extracted wire just over, so repair aims
# 20% below the limit.
export SLEW_MARGIN       = 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# =================================================== Clock tree synthesis ==

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PAIR_SCRIPTS)/cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
