# ==========================================================================
# release.mk    Release package of tern_sa: the hand-off files and manifest
# ==========================================================================

# The package is written into build/release from the ECO stage's database
# and the views of flow/views.mk. The views that the chip team integrates
# from (LEF, Liberty at each corner, SDC by mode) are also committed in
# views/, and sign-off holds them to these ([[rebuilt]] in
# signoff/tern_sa.toml). The GDS, the netlist and the SPEF stay built files,
# and the committed views/manifest.tsv gives their sizes and checksums.
# RELEASE_RUN names the run in the manifest.

RELEASE     := build/release$(GRADE_SUFFIX)
RELEASE_RUN ?= unrecorded
RELEASE_PY  := $(PYTHON_EXE) scripts/release.py

RELEASE_VIEWS := tern_sa.lef $(foreach corner,$(VIEW_CORNERS),tern_sa_$(corner).lib) \
                 $(foreach mode,func $(VIEW_MODES),tern_sa_$(mode).sdc)
RELEASE_BUILT := tern_sa.gds tern_sa.v $(foreach corner,$(VIEW_CORNERS),tern_sa_$(corner).spef)
RELEASE_FILES := $(addprefix $(RELEASE)/,$(RELEASE_VIEWS) $(RELEASE_BUILT))

.PHONY: release release_grade release_views

# make release builds the package of both grades, one after the other.
release:
	$(MAKE) GRADE=900 release_grade
	$(MAKE) GRADE=1ghz release_grade

release_grade: $(RELEASE)/manifest.tsv

release_views: $(addprefix $(RELEASE)/,$(RELEASE_VIEWS))

# Each file is a copy of its view with a header that names its generator.
# The copies take seconds, so they follow the dates of the views, which are
# themselves redone by content (flow/views.mk).
$(RELEASE)/tern_sa.lef: $(VIEWS)/tern_sa.lef scripts/release.py
	@mkdir -p $(RELEASE)
	$(RELEASE_PY) view $< $@

$(RELEASE)/tern_sa_%.lib: $(VIEWS)/tern_sa_%.lib scripts/release.py
	@mkdir -p $(RELEASE)
	$(RELEASE_PY) view $< $@

# The functional mode's SDC is the views' tern_sa.sdc.
$(RELEASE)/tern_sa_func.sdc: $(VIEWS)/tern_sa.sdc scripts/release.py
	@mkdir -p $(RELEASE)
	$(RELEASE_PY) view $< $@

$(RELEASE)/tern_sa_%.sdc: $(VIEWS)/tern_sa_%.sdc scripts/release.py
	@mkdir -p $(RELEASE)
	$(RELEASE_PY) view $< $@

$(RELEASE)/tern_sa.v: $(VIEWS)/tern_sa.v scripts/release.py
	@mkdir -p $(RELEASE)
	$(RELEASE_PY) view $< $@

$(RELEASE)/tern_sa_%.spef: $(VIEWS)/tern_sa_%.spef scripts/release.py
	@mkdir -p $(RELEASE)
	$(RELEASE_PY) spef $< $@

$(RELEASE)/tern_sa.gds: $(ECO)/6_final.gds scripts/release.py
	@mkdir -p $(RELEASE)
	$(RELEASE_PY) gds $< $@

# The manifest is written again on every call, so that it always names the
# run given and the files as they are.
$(RELEASE)/manifest.tsv: $(RELEASE_FILES) FORCE
	$(RELEASE_PY) manifest $(RELEASE) $(RELEASE_RUN)
