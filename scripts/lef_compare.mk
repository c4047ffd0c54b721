# ==========================================================================
# lef_compare.mk    One footprint for the LEFs of both grades
# ==========================================================================

LEF_COMPARE_A    ?= views/tern_sa.lef
LEF_COMPARE_B    ?= views_1ghz/tern_sa.lef
LEF_COMPARE_BASE := views/tern_sa.lef
LEF_COMPARE_OUT  := build/lef_compare

.PHONY: lef_compare lef_compare_selftest

lef_compare:
	$(PYTHON_EXE) scripts/lef_compare.py $(LEF_COMPARE_A) $(LEF_COMPARE_B)

# ============================================================= Self test ==

# Each case is a copy of the committed LEF and the exit status that the
# comparison with the original must give: 0 for the same footprint, 1 for
# a difference and 2 for a file that cannot be read or parsed.
LEF_COMPARE_CASES := same:0 pin_moved:1 pin_layer:1 pin_renamed:1 pin_dropped:1 direction:1 \
                     antenna:1 size:1 obstruction:1 truncated:2 via:2 missing:2

lef_compare_selftest:
	@rm -rf $(LEF_COMPARE_OUT)
	@mkdir -p $(LEF_COMPARE_OUT)

# Altered copies
	@cp $(LEF_COMPARE_BASE) $(LEF_COMPARE_OUT)/same.lef
	@awk '$$1 == "PIN" { pin = 1 } $$1 == "OBS" { pin = 0 } \
	  pin && $$1 == "RECT" && !done++ { $$2 = sprintf("%.3f", $$2 + 0.001); $$4 = sprintf("%.3f", $$4 + 0.001) } 1' \
	  $(LEF_COMPARE_BASE) > $(LEF_COMPARE_OUT)/pin_moved.lef
	@awk '$$1 == "PIN" { pin = 1 } $$1 == "OBS" { pin = 0 } \
	  pin && $$1 == "LAYER" && !done++ { $$2 = ($$2 == "M5" ? "M4" : "M5") } 1' \
	  $(LEF_COMPARE_BASE) > $(LEF_COMPARE_OUT)/pin_layer.lef
	@awk '$$1 == "PIN" && name == "" { name = $$2; $$2 = name "_renamed" } \
	  $$1 == "END" && $$2 == name { $$2 = name "_renamed" } 1' \
	  $(LEF_COMPARE_BASE) > $(LEF_COMPARE_OUT)/pin_renamed.lef
	@awk '$$1 == "PIN" && name == "" { name = $$2; skip = 1 } \
	  skip { if ($$1 == "END" && $$2 == name) skip = 0; next } 1' \
	  $(LEF_COMPARE_BASE) > $(LEF_COMPARE_OUT)/pin_dropped.lef
	@awk '$$1 == "DIRECTION" && !done++ { $$2 = ($$2 == "INPUT" ? "OUTPUT" : "INPUT") } 1' \
	  $(LEF_COMPARE_BASE) > $(LEF_COMPARE_OUT)/direction.lef
	@awk '1; $$1 == "DIRECTION" && !done++ { print "    ANTENNAGATEAREA 0.0144 LAYER M5 ;" }' \
	  $(LEF_COMPARE_BASE) > $(LEF_COMPARE_OUT)/antenna.lef
	@awk '$$1 == "SIZE" { $$2 = sprintf("%.3f", $$2 + 0.001) } 1' \
	  $(LEF_COMPARE_BASE) > $(LEF_COMPARE_OUT)/size.lef
	@awk '$$1 == "OBS" { obs = 1 } obs && $$1 == "RECT" && !done++ { next } 1' \
	  $(LEF_COMPARE_BASE) > $(LEF_COMPARE_OUT)/obstruction.lef
	@head -n $$(( $$(wc -l < $(LEF_COMPARE_BASE)) / 2 )) $(LEF_COMPARE_BASE) > $(LEF_COMPARE_OUT)/truncated.lef
	@awk '1; $$1 == "RECT" && !done++ { print "        VIA 1 1 V45 ;" }' \
	  $(LEF_COMPARE_BASE) > $(LEF_COMPARE_OUT)/via.lef

# Comparisons
# A copy that came out equal to the original is an error of its own,
# because its exit status would test nothing.
	@status=0; for entry in $(LEF_COMPARE_CASES); do \
	  name=$${entry%%:*}; expected=$${entry##*:}; copy=$(LEF_COMPARE_OUT)/$$name.lef; \
	  if [ $$name != same ] && [ -f $$copy ] && cmp -s $(LEF_COMPARE_BASE) $$copy; then \
	    printf '%-12s  copy equals the original  WRONG\n' $$name; status=1; continue; \
	  fi; \
	  $(PYTHON_EXE) scripts/lef_compare.py $(LEF_COMPARE_BASE) $$copy > $(LEF_COMPARE_OUT)/$$name.log 2>&1; \
	  result=$$?; verdict=ok; [ $$result -eq $$expected ] || { verdict=WRONG; status=1; }; \
	  printf '%-12s  exit %s, expected %s  %-5s  %s\n' $$name $$result $$expected $$verdict \
	    "$$(tail -n 1 $(LEF_COMPARE_OUT)/$$name.log)"; \
	done; \
	if [ $$status -ne 0 ]; then echo "LEF_COMPARE_SELFTEST FAIL (logs in $(LEF_COMPARE_OUT))"; exit 1; fi; \
	echo "LEF_COMPARE_SELFTEST PASS: $(words $(LEF_COMPARE_CASES)) cases"
