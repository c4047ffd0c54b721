#!/usr/bin/env bash
# ==========================================================================
# reset_mix.sh    Case CE-H8 with mixed synchronizer latencies
# ==========================================================================
#
#   scripts/reset_mix.sh

set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

OUT=${RESET_MIX_OUT:-build/checks/reset_mix}
SEEDS=${RESET_MIX_SEEDS:-"1 2 3 4 5 6 7 8 9 10 11 12 13"}
MINIMUM_NS=${RESET_MIX_MINIMUM_NS:-23.331}
SHORT_NS=${RESET_MIX_SHORT_NS:-17.716}
PERIOD_NS=1.111

fail() {
  echo "RESET_MIX FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
mkdir -p "$OUT"

# Sources as the sign-off bench lists them
read -r -a sources < <(python3 -c "
import json
design = json.load(open('designs/tern_sa.json'))
print(' '.join(design['files'] + design['bench']['files']))")
read -r -a defines < <(python3 -c "
import json
print(' '.join('-D' + name for name in json.load(open('designs/tern_sa.json'))['bench']['defines']))")
[ ${#sources[@]} -gt 0 ] || fail "no bench sources in designs/tern_sa.json"

# Build
# The mixed build binds tern_sa_sync_mix into the bench. -O0 keeps the C++
# compile of the bench's long test process to a few minutes.
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$OUT/obj" --cc --main --exe --prefix Vbench \
  --top-module tern_sa_tb -o bench --x-initial unique --x-assign unique \
  "${defines[@]}" -Imodel -Itb -Irtl \
  scripts/icg_model.sv macros/*.v "${sources[@]}" tb/tern_sa_sync_mix.sv >"$OUT/build.log" 2>&1 \
  || { tail -20 "$OUT/build.log"; fail "verilator error (see $OUT/build.log)"; }
make -s -C "$OUT/obj" -f Vbench.mk -j "${RESET_MIX_JOBS:-2}" OPT_FAST=-O0 OPT_GLOBAL=-O0 >"$OUT/compile.log" 2>&1 \
  || { tail -20 "$OUT/compile.log"; fail "C++ compile error (see $OUT/compile.log)"; }

# One run: prints its verdict line, or "none"
run_case() {
  local log=$1; shift
  timeout 120 "$OUT/obj/bench" +verilator+seed+1 +test=staleack +ack_sync=rise_early +period_ns=$PERIOD_NS "$@" \
    >"$log" 2>&1 || true
  grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || echo none
}

failures=0

# rst_n at its minimum passes
for seed in $SEEDS; do
  log="$OUT/minimum_seed$seed.log"
  verdict=$(run_case "$log" +seed=$seed +core_reset_ns=$MINIMUM_NS)
  grep -q 'sync mix: +ack_sync=rise_early' "$log" || { echo "  seed $seed: the mixed latencies are not in effect"; failures=$((failures + 1)); }
  if [[ $verdict != "BENCH PASS"* ]]; then
    echo "  seed $seed: rst_n $MINIMUM_NS ns: $verdict: $(grep -m1 '^FAIL' "$log" || true)"
    failures=$((failures + 1))
  fi
done

# Six low hclk edges must be caught
for seed in $SEEDS; do
  log="$OUT/short_seed$seed.log"
  verdict=$(run_case "$log" +seed=$seed +core_reset_ns=$SHORT_NS)
  if [[ $verdict != "BENCH FAIL"* ]] || ! grep -q 'performed again' "$log"; then
    echo "  seed $seed: rst_n $SHORT_NS ns: the repeated write was not detected ($verdict)"
    failures=$((failures + 1))
  fi
done

count=$(echo $SEEDS | wc -w)
if [ $failures -ne 0 ]; then
  fail "$failures of $((2 * count)) runs not as expected"
fi
echo "RESET_MIX PASS: rst_n $MINIMUM_NS ns passes and $SHORT_NS ns fails in $count seeds each, acknowledge synchronizer at 2 edges rising and 3 falling"
