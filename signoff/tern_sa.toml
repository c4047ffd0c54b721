# ==========================================================================
# tern_sa.toml    Sign-off configuration of the tern_sa macro
# ==========================================================================

include = "signoff/tern_sa.limits.toml"
design  = "designs/tern_sa.json"
patience = 4

# The ECO stage writes the delivered database as the flow variant eco;
# -D variant=base judges the routed database before it.
[vars]
variant = "eco"

[files]
synth = "build/tern_sa/results/asap7/tern_sa/base/1_2_yosys.v"
odb   = "build/tern_sa/results/asap7/tern_sa/$variant/6_final.odb"
gds   = "build/tern_sa/results/asap7/tern_sa/$variant/6_final.gds"

# ================================================================== Modes ==

[[mode]]
name = "func"
sdc  = ["constraints/tern_sa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tern_sa_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tern_sa_capture.sdc"]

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
  ["M9", 18.766, 13.419],
  ["M9", 18.766, 16.919],
  ["M9", 18.766, 20.419],
  ["M9", 18.766, 23.919],
  ["M9", 18.766, 27.419],
  ["M9", 18.766, 95.094],
  ["M9", 18.766, 98.594],
  ["M9", 18.766, 102.094],
  ["M9", 18.766, 105.594],
  ["M9", 18.766, 109.094],
  ["M9", 54.698, 54.256],
  ["M9", 54.698, 57.756],
  ["M9", 54.698, 61.256],
  ["M9", 54.698, 64.756],
  ["M9", 54.698, 68.256],
  ["M9", 54.698, 135.931],
  ["M9", 54.698, 139.431],
  ["M9", 54.698, 142.931],
  ["M9", 54.698, 146.431],
  ["M9", 54.698, 149.931],
  ["M9", 90.630, 13.419],
  ["M9", 90.630, 16.919],
  ["M9", 90.630, 20.419],
  ["M9", 90.630, 23.919],
  ["M9", 90.630, 27.419],
  ["M9", 90.630, 95.094],
  ["M9", 90.630, 98.594],
  ["M9", 90.630, 102.094],
  ["M9", 90.630, 105.594],
  ["M9", 90.630, 109.094],
  ["M9", 126.562, 54.256],
  ["M9", 126.562, 57.756],
  ["M9", 126.562, 61.256],
  ["M9", 126.562, 64.756],
  ["M9", 126.562, 68.256],
  ["M9", 126.562, 135.931],
  ["M9", 126.562, 139.431],
  ["M9", 126.562, 142.931],
  ["M9", 126.562, 146.431],
  ["M9", 126.562, 149.931],
  ["M9", 162.494, 13.419],
  ["M9", 162.494, 16.919],
  ["M9", 162.494, 20.419],
  ["M9", 162.494, 23.919],
  ["M9", 162.494, 27.419],
  ["M9", 162.494, 95.094],
  ["M9", 162.494, 98.594],
  ["M9", 162.494, 102.094],
  ["M9", 162.494, 105.594],
  ["M9", 162.494, 109.094],
]
sources.VSS = [
  ["M9", 15.166, 54.256],
  ["M9", 15.166, 57.756],
  ["M9", 15.166, 61.256],
  ["M9", 15.166, 64.756],
  ["M9", 15.166, 68.256],
  ["M9", 15.166, 135.931],
  ["M9", 15.166, 139.431],
  ["M9", 15.166, 142.931],
  ["M9", 15.166, 146.431],
  ["M9", 15.166, 149.931],
  ["M9", 51.098, 13.419],
  ["M9", 51.098, 16.919],
  ["M9", 51.098, 20.419],
  ["M9", 51.098, 23.919],
  ["M9", 51.098, 27.419],
  ["M9", 51.098, 95.094],
  ["M9", 51.098, 98.594],
  ["M9", 51.098, 102.094],
  ["M9", 51.098, 105.594],
  ["M9", 51.098, 109.094],
  ["M9", 87.030, 54.256],
  ["M9", 87.030, 57.756],
  ["M9", 87.030, 61.256],
  ["M9", 87.030, 64.756],
  ["M9", 87.030, 68.256],
  ["M9", 87.030, 135.931],
  ["M9", 87.030, 139.431],
  ["M9", 87.030, 142.931],
  ["M9", 87.030, 146.431],
  ["M9", 87.030, 149.931],
  ["M9", 122.962, 13.419],
  ["M9", 122.962, 16.919],
  ["M9", 122.962, 20.419],
  ["M9", 122.962, 23.919],
  ["M9", 122.962, 27.419],
  ["M9", 122.962, 95.094],
  ["M9", 122.962, 98.594],
  ["M9", 122.962, 102.094],
  ["M9", 122.962, 105.594],
  ["M9", 122.962, 109.094],
  ["M9", 158.894, 54.256],
  ["M9", 158.894, 57.756],
  ["M9", 158.894, 61.256],
  ["M9", 158.894, 64.756],
  ["M9", 158.894, 68.256],
  ["M9", 158.894, 135.931],
  ["M9", 158.894, 139.431],
  ["M9", 158.894, 142.931],
  ["M9", 158.894, 146.431],
  ["M9", 158.894, 149.931],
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
scheme = "other"
from   = ["hresetn"]
modes  = ["func"]
reason = "hresetn is driven from an hclk register of the fabric at both edges and is the synchronous reset of the fabric flops, bounded to half the fabric period"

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
