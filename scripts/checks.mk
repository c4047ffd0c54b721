# ==========================================================================
# checks.mk    Project checks beyond the sign-off command
# ==========================================================================
#
# Included by the top Makefile after flow/flow.mk, whose WORK, RESULTS and
# STAMPS locations it uses.

OPENROAD_CHECK = TMPDIR=/tmp openroad -no_init -no_splash -threads 2 -exit

# The checks judge the delivered layout, the ECO stage's database. The
# clock tree is read with its extracted parasitics at SS; read on the tree
# stage's database with wires estimated from placement, R7's skew was
# 82.6 ps, and on E2's routed database 76.7 ps (runs/2026-12-24-t6.rst).
SCAN_SHIFT_ODB  ?= $(SIGNED)
VT_SHARE_ODB    ?= $(SIGNED)
CLOCK_TREE_ODB  ?= $(SIGNED)
CLOCK_TREE_SPEF ?= $(VIEWS)/tern_sa_ss.spef

.PHONY: checks xcheck reset_mix scan_shift vt_share clock_tree images

checks: xcheck reset_mix scan_shift vt_share clock_tree

# ==================================================================== RTL ==

xcheck:
	scripts/xcheck.sh rtl

# Case CE-H8 in a build of the bench with the acknowledge synchronizer at
# 2 edges rising and 3 falling, which the sign-off bench cannot reach
reset_mix:
	scripts/reset_mix.sh

# ================================================================= Layout ==

scan_shift: $(SCAN_SHIFT_ODB)
	scripts/scan_shift.sh $(SCAN_SHIFT_ODB)

vt_share: $(VT_SHARE_ODB)
	ODB=$(VT_SHARE_ODB) $(OPENROAD_CHECK) scripts/vt_share.tcl

# ============================================================= Clock tree ==

clock_tree: $(CLOCK_TREE_ODB) $(CLOCK_TREE_SPEF)
	ODB=$(CLOCK_TREE_ODB) $(if $(CLOCK_TREE_SPEF),SPEF=$(CLOCK_TREE_SPEF)) \
	  $(OPENROAD_CHECK) scripts/clock_tree.tcl

# ================================================================= Images ==

# Layout pictures for the README and the run records, from the placed and
# final databases. OpenROAD draws them in its GUI on an offscreen display.
images: $(SIGNED)
	@mkdir -p runs/images
	ODB=$(RESULTS)/3_place.odb IMAGE=runs/images/$(SA_LEVEL)_placed.png RESOLUTION=0.25 VIEW=placed \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash scripts/layout_image.tcl
	ODB=$(SIGNED) IMAGE=runs/images/$(SA_LEVEL)_final.png RESOLUTION=0.25 VIEW=routed \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash scripts/layout_image.tcl
	ODB=$(PAIR)/results/asap7/tern_pair/base/3_place.odb IMAGE=runs/images/$(PAIR_LEVEL)_placed.png RESOLUTION=0.5 VIEW=instances \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash scripts/layout_image.tcl
	ODB=$(PAIR)/results/asap7/tern_pair/base/6_final.odb IMAGE=runs/images/$(PAIR_LEVEL)_final.png RESOLUTION=0.5 VIEW=routed \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash scripts/layout_image.tcl
