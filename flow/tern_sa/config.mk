# ==========================================================================
# config.mk    ORFS settings for tern_sa
# ==========================================================================

export DESIGN_NAME     = tern_sa
export DESIGN_NICKNAME = tern_sa
export PLATFORM        = asap7

FLOW_SCRIPTS = flow/scripts
MACRO_LEFS   = $(PLATFORM_DIR)/lef
MACRO_LIBS   = $(PLATFORM_DIR)/lib/NLDM
SRAMS        = fakeram7_256x256 fakeram_256x128 fakeregfile_64x64

# ================================================================ Sources ==

export VERILOG_FILES      ?= $(filter-out rtl/tern_pair.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep.tcl

export SDC_FILE            = constraints/tern_sa_func.sdc
export TERN_SDC_FILE       = $(SDC_FILE)
export FLOW_TEST_PINS_FREE = 1

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(MACRO_LEFS)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(MACRO_LIBS)/$(sram).lib)
export GDS_ALLOW_EMPTY = fake.*

# ============================================================== Synthesis ==

# Cells are mapped at the slow corner. LVT comes first, so flops and clock
# buffers are LVT, and SLVT is left to ABC and repair.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0

# ================================================================ Corners ==

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================== Floorplan ==

# Synthesis of the one-chain RTL (run R9): 7,652 um2 of cells and 7,225 um2
# of SRAM. At 52% that needs 28,610 um2, so the core is 177.552 x 161.19 um
# (3,288 sites by 597 rows, 1.10 wide) inside a 1.08 um margin. The die,
# 179.712 um wide, is a multiple of tern_pair's 8 nm placement step, so the
# abutted pins meet (run T9 stopped on 3,287 sites, 6 nm apart).
export DIE_AREA  ?= 0 0 179.712 163.35
export CORE_AREA ?= 1.08 1.08 178.632 162.27

# Coupling stores in the north corners, the chain's stores at the north
# centre (run S2 compares this with the stores around one centre channel).
export TERN_FLOORPLAN      = corners
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pdn_vias.tcl

# ============================================================== Placement ==

export PLACE_DENSITY          = 0.60
# The interface ports' fixed drive (port_drive.tcl; Tern-SA architecture
# plan, section 12.4) is placed before global placement; buffer_ports then
# buffers only the other ports, whose pin nets it finds free.
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/port_drive.tcl
export PRE_RESIZE_TCL         = $(FLOW_SCRIPTS)/regions.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/connect_supply.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
# R5's sign-off read 321.7 ps of slew at SS and 332.8 ps at FF (limit 320)
# on the 98 loads of one placement buffer in chains[0].chain/tree. Repair
# after placement aims 10% inside the limit (route.tcl sets 20% for the
# repair after global routing).
export SLEW_MARGIN            = 10

# =================================================== Clock tree synthesis ==

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts.tcl
# SLVT clock buffers take about 40 ps off the insertion delay at SS.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# Setup repair aims 10 ps above zero, because run R2 missed sign-off by
# 2.4 ps. Hold is repaired after global routing (hold.tcl) and on the
# routed database (eco.tcl), and a negative margin keeps the flow's own
# repairs off it. Release 1.0 repaired hold at the tree stage to 22 ps, a
# margin set for a routed capture clock wire 29 ps slower than its
# estimate in R5. On R13 the tree-stage skew estimate came within 7.6 ps
# of the routed one at 99% of the hold endpoints
# (runs/2026-12-25-hold-causes.rst).
export HOLD_SLACK_MARGIN      = -1000
export SETUP_SLACK_MARGIN     = 10

# ================================================================ Routing ==

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/hold.tcl

# ================================================================ Reports ==

export SKIP_REPORT_METRICS    = 1
