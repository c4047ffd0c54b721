# ==========================================================================
# tern_pair_1ghz.toml    Sign-off configuration of the two-instance test top, 1.0 GHz grade
# ==========================================================================

include = ["signoff/tern_pair_1ghz.limits.toml", "signoff/tern_pair_common.toml"]
design  = "designs/tern_pair_1ghz.json"
patience = 4

[files]
synth = "build/tern_pair_1ghz/synth.v"
odb   = "build/tern_pair_1ghz/results/asap7/tern_pair/base/6_final.odb"
gds   = "build/tern_pair_1ghz/results/asap7/tern_pair/base/6_final.gds"

# ================================================================== Modes ==

# The functional SDC reads the grade's core period in ps.

[[mode]]
name = "func"
sdc  = ["constraints/tern_pair_func.sdc"]
vars = { TERN_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/tern_pair_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tern_pair_capture.sdc"]

# ================================================================= Macros ==

[[macro]]
name   = "tern_sa"
lef    = "build/release_1ghz/tern_sa.lef"
gds    = "build/release_1ghz/tern_sa.gds"
report = "build/signoff/tern_sa_1ghz/report.json"
lib    = { slow = "build/release_1ghz/tern_sa_ss.lib", typical = "build/release_1ghz/tern_sa_tt.lib", fast = "build/release_1ghz/tern_sa_ff.lib" }

