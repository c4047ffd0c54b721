# ==========================================================================
# tern_pair_common.toml    Sign-off settings shared by both pairs
# ==========================================================================
#
# Included by signoff/tern_pair.toml (900 MHz) and signoff/tern_pair_1ghz.toml
# (1.0 GHz), which differ only in their limits, design, files, the modes'
# core period and the grade of the tern_sa views.

# ========================================================== Port budgets ==

# Each hresetn comes from an hclk register of the fabric, as the AHB-Lite
# inputs do, and takes their budget in the functional mode.
[[timing.port]]
name       = "hresetn*"
modes      = ["func"]
input_pct  = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# ================================================================= SRAMs ==

[[macro]]
name  = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# ============================================================== Crossings ==

# Test modes first: the tester holds the resets and every functional input
# steady while it shifts and captures.
[[crossing]]
scheme = "static"
from   = ["ahb0_*", "ahb1_*", "load_*", "xw_in_*", "xe_in_*", "scan_in", "rst0_n", "rst1_n", "hresetn0", "hresetn1"]
modes  = ["shift", "capture"]
reason = "the tester holds the resets and every functional input steady across the capture pulse and while it shifts"

[[crossing]]
scheme = "other"
from   = ["rst0_n", "rst1_n", "hresetn0", "hresetn1"]
modes  = ["func"]
reason = "each reset goes straight to its instance, whose own sign-off lists its synchronizers and its direct use of hresetn"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan_en holds the scan inputs off every flop in the functional mode"

# =================================================================== Scan ==

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains of both instances are stitched inside each macro after global placement"
