# ==========================================================================
# tern_sa_common.toml    Sign-off settings shared by both speed grades
# ==========================================================================
#
# Included by signoff/tern_sa.toml (900 MHz) and signoff/tern_sa_1ghz.toml
# (1.0 GHz). The grades share the RTL, floorplan, pins, power grid, scan
# chains, crossings and modes (Tern-SA architecture plan, section 12.1), so
# everything here holds for both; each level's own file gives its limits,
# design, files, the modes' core period and its release views.

# ========================================================== Port budgets ==

# The specification budgets no scan port. The functional SDC gives them half
# the core period, so that the views carry their hold values and early arcs
# for the scan links of a row.
[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# hresetn comes from an hclk register of the fabric, as the AHB-Lite inputs
# do, and takes their budget in the functional mode.
[[timing.port]]
name       = "hresetn"
modes      = ["func"]
input_pct  = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# ================================================================= Macros ==

[[macro]]
name  = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# ================================================================== Power ==

# The card's bump grid of the plan, section 6.2: 10 VDD and 10 VSS sites,
# each fed as five points along its net's M9 strap under the 16 um pad.
# The sources below are written by scripts/bump_sources.tcl from the
# floorplan database.
[power]
mode = "func"
sources.VDD = [
  ["M9", 18.771, 13.419],
  ["M9", 18.771, 16.919],
  ["M9", 18.771, 20.419],
  ["M9", 18.771, 23.919],
  ["M9", 18.771, 27.419],
  ["M9", 18.771, 95.094],
  ["M9", 18.771, 98.594],
  ["M9", 18.771, 102.094],
  ["M9", 18.771, 105.594],
  ["M9", 18.771, 109.094],
  ["M9", 54.715, 54.256],
  ["M9", 54.715, 57.756],
  ["M9", 54.715, 61.256],
  ["M9", 54.715, 64.756],
  ["M9", 54.715, 68.256],
  ["M9", 54.715, 135.931],
  ["M9", 54.715, 139.431],
  ["M9", 54.715, 142.931],
  ["M9", 54.715, 146.431],
  ["M9", 54.715, 149.931],
  ["M9", 90.659, 13.419],
  ["M9", 90.659, 16.919],
  ["M9", 90.659, 20.419],
  ["M9", 90.659, 23.919],
  ["M9", 90.659, 27.419],
  ["M9", 90.659, 95.094],
  ["M9", 90.659, 98.594],
  ["M9", 90.659, 102.094],
  ["M9", 90.659, 105.594],
  ["M9", 90.659, 109.094],
  ["M9", 126.603, 54.256],
  ["M9", 126.603, 57.756],
  ["M9", 126.603, 61.256],
  ["M9", 126.603, 64.756],
  ["M9", 126.603, 68.256],
  ["M9", 126.603, 135.931],
  ["M9", 126.603, 139.431],
  ["M9", 126.603, 142.931],
  ["M9", 126.603, 146.431],
  ["M9", 126.603, 149.931],
  ["M9", 162.547, 13.419],
  ["M9", 162.547, 16.919],
  ["M9", 162.547, 20.419],
  ["M9", 162.547, 23.919],
  ["M9", 162.547, 27.419],
  ["M9", 162.547, 95.094],
  ["M9", 162.547, 98.594],
  ["M9", 162.547, 102.094],
  ["M9", 162.547, 105.594],
  ["M9", 162.547, 109.094],
]
sources.VSS = [
  ["M9", 15.171, 54.256],
  ["M9", 15.171, 57.756],
  ["M9", 15.171, 61.256],
  ["M9", 15.171, 64.756],
  ["M9", 15.171, 68.256],
  ["M9", 15.171, 135.931],
  ["M9", 15.171, 139.431],
  ["M9", 15.171, 142.931],
  ["M9", 15.171, 146.431],
  ["M9", 15.171, 149.931],
  ["M9", 51.115, 13.419],
  ["M9", 51.115, 16.919],
  ["M9", 51.115, 20.419],
  ["M9", 51.115, 23.919],
  ["M9", 51.115, 27.419],
  ["M9", 51.115, 95.094],
  ["M9", 51.115, 98.594],
  ["M9", 51.115, 102.094],
  ["M9", 51.115, 105.594],
  ["M9", 51.115, 109.094],
  ["M9", 87.059, 54.256],
  ["M9", 87.059, 57.756],
  ["M9", 87.059, 61.256],
  ["M9", 87.059, 64.756],
  ["M9", 87.059, 68.256],
  ["M9", 87.059, 135.931],
  ["M9", 87.059, 139.431],
  ["M9", 87.059, 142.931],
  ["M9", 87.059, 146.431],
  ["M9", 87.059, 149.931],
  ["M9", 123.003, 13.419],
  ["M9", 123.003, 16.919],
  ["M9", 123.003, 20.419],
  ["M9", 123.003, 23.919],
  ["M9", 123.003, 27.419],
  ["M9", 123.003, 95.094],
  ["M9", 123.003, 98.594],
  ["M9", 123.003, 102.094],
  ["M9", 123.003, 105.594],
  ["M9", 123.003, 109.094],
  ["M9", 158.947, 54.256],
  ["M9", 158.947, 57.756],
  ["M9", 158.947, 61.256],
  ["M9", 158.947, 64.756],
  ["M9", 158.947, 68.256],
  ["M9", 158.947, 135.931],
  ["M9", 158.947, 139.431],
  ["M9", 158.947, 142.931],
  ["M9", 158.947, 146.431],
  ["M9", 158.947, 149.931],
]

# ============================================================== Structure ==

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ, since every access is a single word, so only htrans[1] is read"

# ============================================================== Crossings ==

# Test modes first: the tester holds both resets static while it shifts and
# captures, and test mode hands rst_n straight to the core.
[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift", "capture"]
reason = "the tester holds both resets static in the scan modes, and test mode bypasses the reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["reset_sync.reset_stage1"]
modes  = ["func"]
reason = "rst_n enters the core only through the two stages of the reset synchronizer"

[[crossing]]
scheme = "static"
from   = ["ahb_*", "load_*", "xw_in_*", "xe_in_*"]
modes  = ["shift", "capture"]
reason = "the tester holds every functional input steady across the capture pulse and while it shifts"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["host_crossing.fabric_reset_synchronizer.sync_stage1"]
reason = "the core sees the fabric reset through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reset_sync.reset_stage2"]
reason = "the fabric sees the synchronized core reset through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["host_ahb.req_toggle", "host_crossing.ack_toggle"]
reason = "request and acknowledge toggles of the host crossing, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["host_ahb.request_address", "host_ahb.request_write", "host_ahb.request_write_data"]
reason = "held request, stable from the request toggle until the acknowledge, captured after the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["host_crossing.response_data"]
reason = "held read data, stable from the acknowledge toggle until the next request, taken after the acknowledge synchronizer"

[[crossing]]
scheme = "other"
from   = ["host_crossing.status_okay"]
reason = "the status is copied every hclk cycle and read only once the acknowledge synchronizer shows the toggles level; a core reset can clear it at any moment, and the copy gives that change a cycle to resolve before it steers the transfer"

# ================================================================ Retimed ==

# None. Synthesis extracts no state machine and merges or removes no
# register (flow/scripts/synth_keep.tcl), so every RTL register reaches the
# netlist under its own name.

# =================================================================== Scan ==

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

