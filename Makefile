# ==========================================================================
# Makefile    Build, test and sign-off targets of Tern-SA
# ==========================================================================

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES := 8

.PHONY: all ci check_supply lint model model_events bench pair_bench early signoff signoff_sa signoff_pair signoff_own_checks own_checks clean_signoff

all: place tern_pair

include flow/flow.mk
include flow/views.mk
include flow/pair.mk
include scripts/checks.mk
include scripts/flat_timing.mk

# ================================================================ Testing ==

TB_FILES   := tb/tern_bench_pkg.sv tb/tern_ahb_master.sv tb/tern_ahb_checker.sv tb/tern_load_agent.sv tb/tern_link_agent.sv
CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module tern_sa \
	  --timescale-override 1ps/1ps scripts/lint.vlt $(RTL) macros/*.v $(CELL_MODEL)

# The sign-off tool builds and runs the benches itself; these targets only
# give a quick local run.
bench:
	signoff run signoff/tern_sa.toml --only design,bench --out build/signoff/bench_tern_sa -j $(SIGNOFF_CORES)

pair_bench:
	signoff run signoff/tern_pair.toml --only design,bench --out build/signoff/bench_tern_pair -j $(SIGNOFF_CORES)

# ========================================================= Protocol models ==

MODELS := host_crossing exchange_link

model: $(foreach m,$(MODELS),build/model/$(m).log)

build/model/%.log: model/%.m
	@mkdir -p build/model
	rumur --threads 2 --deadlock-detection stuck $< --output build/model/$*.c
	cc -O2 -mcx16 -o build/model/$* build/model/$*.c -lpthread
	set -o pipefail; timeout 300 build/model/$* | tee $@.new
	mv $@.new $@

# Runs of the link model with host writes outside the row rule and with a
# reset during a pause, each a copy of the model with other counts. Two of
# them take over three minutes.
LINK_RUNS := pause stop restart enable pair_stop pair_restart pair_restart_p pair_enable pair_enable_p pair_pause

model_events: $(foreach run,$(LINK_RUNS),build/model/exchange_link_$(run).log)

build/model/exchange_link_%.log: model/exchange_link.m model/exchange_link_runs.sh
	sh model/exchange_link_runs.sh $* build/model
	rumur --threads 2 --deadlock-detection stuck build/model/exchange_link_$*.m --output build/model/exchange_link_$*.c
	cc -O2 -mcx16 -o build/model/exchange_link_$* build/model/exchange_link_$*.c -lpthread
	set -o pipefail; timeout 300 build/model/exchange_link_$* | tee $@.new
	mv $@.new $@

# ===================================================== Continuous checks ==

ci: lint
	signoff run signoff/tern_sa.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_tern_sa -j $(SIGNOFF_CORES)
	signoff run signoff/tern_pair.toml --only lock,design,bench --out build/signoff/ci_tern_pair -j $(SIGNOFF_CORES)
	$(MAKE) reset_mix
	$(MAKE) place tern_pair
	$(MAKE) check_floorplan check_supply
	$(MAKE) early

# Supply pins of every placed cell, and macros inside the die, on grid and
# apart.
check_supply: $(STAMPS)/place.done
	ODB=$(WORK)/placed.odb openroad -no_init -no_splash -exit scripts/check_supply.tcl

early: $(STAMPS)/place.done $(PAIR)/synth.v
	signoff run signoff/tern_sa.toml --early $(WORK)/placed.odb --out build/signoff/early_tern_sa -j $(SIGNOFF_CORES)
	signoff run signoff/tern_pair.toml --early $(PAIR)/synth.v --out build/signoff/early_tern_pair -j $(SIGNOFF_CORES)

# =============================================================== Sign-off ==

# Every level is rebuilt to GDS first. Each sign-off run leaves its exit
# status in build/signoff/status, so that the runs after it still go ahead
# under -j and -k: tern_pair's levels check reads tern_sa's finished report,
# and the own checks read both runs' netlists and parasitics. The target
# fails at the end if any run or own check did.
SIGNOFF_STATUS := build/signoff/status

signoff: signoff_sa signoff_pair signoff_own_checks
	@status=0; for level in tern_sa tern_pair; do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null || echo missing); \
	  echo "signoff $$level: exit $$code"; [ "$$code" = 0 ] || status=1; \
	done; exit $$status

# After a change that moves the main figures, SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from the run, which is then committed.
SIGNOFF_FLAGS ?=

signoff_sa: finish views
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/tern_sa.toml -j $(SIGNOFF_CORES) --out build/signoff/tern_sa $(SIGNOFF_FLAGS); \
	  echo $$? > $(SIGNOFF_STATUS)/tern_sa

signoff_pair: views pair_final signoff_sa
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/tern_pair.toml -j $(SIGNOFF_CORES) --out build/signoff/tern_pair $(SIGNOFF_FLAGS); \
	  echo $$? > $(SIGNOFF_STATUS)/tern_pair

signoff_own_checks: signoff_pair
	$(MAKE) -k own_checks

own_checks: checks check_floorplan check_supply flat_timing

clean_signoff:
	rm -rf build/signoff
