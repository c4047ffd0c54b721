# ==========================================================================
# tern_sa_1ghz.toml    Sign-off configuration of the tern_sa macro, 1.0 GHz grade
# ==========================================================================

include = ["signoff/tern_sa_1ghz.limits.toml", "signoff/tern_sa_common.toml"]
design  = "designs/tern_sa_1ghz.json"
patience = 4

# The ECO stage writes the delivered database as the flow variant eco;
# -D variant=base judges the routed database before it.
[vars]
variant = "eco"

[files]
synth = "build/tern_sa_1ghz/results/asap7/tern_sa/base/1_2_yosys.v"
odb   = "build/tern_sa_1ghz/results/asap7/tern_sa/$variant/6_final.odb"
gds   = "build/tern_sa_1ghz/results/asap7/tern_sa/$variant/6_final.gds"

# ================================================================== Modes ==

# The functional SDC reads the grade's core period in ps.

[[mode]]
name = "func"
sdc  = ["constraints/tern_sa_func.sdc"]
vars = { TERN_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/tern_sa_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tern_sa_capture.sdc"]

# ========================================================= Release views ==

# The views that the chip team integrates from are committed in views_1ghz/ and
# held to the release package that make release has just built from the
# ECO stage's database (flow/release.mk).
[[rebuilt]]
committed = "views_1ghz/tern_sa.lef"
built     = "build/release_1ghz/tern_sa.lef"

[[rebuilt]]
committed = "views_1ghz/tern_sa_*.lib"
built     = "build/release_1ghz/tern_sa_*.lib"

[[rebuilt]]
committed = "views_1ghz/tern_sa_*.sdc"
built     = "build/release_1ghz/tern_sa_*.sdc"
