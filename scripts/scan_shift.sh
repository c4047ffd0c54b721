#!/usr/bin/env bash
# ==========================================================================
# scan_shift.sh    Scan shift simulation through every chain
# ==========================================================================
#
#   scripts/scan_shift.sh [ODB]        (default build/tern_sa/placed.odb)

set -euo pipefail
ODB=$(realpath -m "${1:-$(dirname "$0")/../build/tern_sa/placed.odb}")
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=${SCAN_SHIFT_OUT:-build/checks/scan_shift}
MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$ODB" ] || fail "no database at $ODB"
ls "$MODELS"/asap7sc7p5t_*_RVT_*.v >/dev/null 2>&1 || fail "no cell models in $MODELS"
rm -rf "$OUT"
mkdir -p "$OUT"

# ==========================================================================
# Chains and netlist
# ==========================================================================

ODB=$ODB OUT=$OUT timeout 600 openroad -no_init -no_splash -threads 2 -exit scripts/scan_chains.tcl \
  >"$OUT/chains.log" 2>&1 || { tail -20 "$OUT/chains.log" || true; fail "chain trace did not complete"; }
grep '^scan_chains:' "$OUT/chains.log" || true
[ -s "$OUT/netlist.v" ] || fail "no netlist written"
[ "$(wc -l <"$OUT/chains.txt")" -eq 16 ] || fail "chain table incomplete"

# ==========================================================================
# Cell models
# ==========================================================================

# The platform has Verilog models of the RVT cells only, and every flavour
# has the same function, so LVT and SLVT instances are renamed to RVT.
sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t_)(L|SL)\b/\1R/g' "$OUT/netlist.v" >"$OUT/netlist_rvt.v"

# Flop and latch outputs get 50 ps of delay. With none, a flop behind a clock
# gate samples its neighbour's new value, because its clock arrives some
# delta cycles later in a zero-delay simulation.
sed -E 's/^(\s*)buf \((Q|QN), /\1buf #0.05 (\2, /' "$MODELS"/asap7sc7p5t_SEQ_RVT_TT_220101.v >"$OUT/seq_delayed.v"
grep -q 'buf #0.05 (QN' "$OUT/seq_delayed.v" || fail "flop models not recognized"

# ==========================================================================
# Simulation
# ==========================================================================

iverilog -g2012 -s scan_shift_tb -o "$OUT/scan_shift.vvp" \
  scripts/scan_shift_tb.sv "$OUT/netlist_rvt.v" macros/*.v "$OUT/seq_delayed.v" \
  "$MODELS"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v >"$OUT/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$OUT/compile.log" | head -20 || true; fail "compile error"; }

# On R5's netlist one run ended at once with an empty log, and the next
# passed, so the simulator's exit status is kept for the message.
status=0
timeout 600 vvp -n "$OUT/scan_shift.vvp" +chains="$OUT/chains.txt" >"$OUT/sim.log" 2>&1 || status=$?
grep -vE '^(VCD|.*\$finish)' "$OUT/sim.log" | grep -v '^SCAN_SHIFT' || true

verdict=$(grep -E '^SCAN_SHIFT (PASS|FAIL)' "$OUT/sim.log" || true)
[ -n "$verdict" ] || fail "simulation ended without a verdict, vvp exit status $status (see $OUT/sim.log)"
grep -q '^scan_chains: 0 of 16 chains broken' "$OUT/chains.log" || fail "chain trace found a broken chain"
echo "$verdict"
[[ $verdict == "SCAN_SHIFT PASS"* ]] || exit 1
