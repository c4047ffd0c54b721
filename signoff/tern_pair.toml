# ==========================================================================
# tern_pair.toml    Sign-off configuration of the two-instance test top, 900 MHz grade
# ==========================================================================

include = ["signoff/tern_pair.limits.toml", "signoff/tern_pair_common.toml"]
design  = "designs/tern_pair.json"
patience = 4

[files]
synth = "build/tern_pair/synth.v"
odb   = "build/tern_pair/results/asap7/tern_pair/base/6_final.odb"
gds   = "build/tern_pair/results/asap7/tern_pair/base/6_final.gds"

# ================================================================== Modes ==

# The functional SDC reads the grade's core period in ps.

[[mode]]
name = "func"
sdc  = ["constraints/tern_pair_func.sdc"]
vars = { TERN_CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc  = ["constraints/tern_pair_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tern_pair_capture.sdc"]

# ================================================================= Macros ==

[[macro]]
name   = "tern_sa"
lef    = "build/release/tern_sa.lef"
gds    = "build/release/tern_sa.gds"
report = "build/signoff/tern_sa/report.json"
lib    = { slow = "build/release/tern_sa_ss.lib", typical = "build/release/tern_sa_tt.lib", fast = "build/release/tern_sa_ff.lib" }

