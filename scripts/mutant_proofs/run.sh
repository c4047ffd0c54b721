#!/usr/bin/env bash
# ==========================================================================
# run.sh    Mutant equivalence proofs against the frozen RTL
# ==========================================================================
#
#   scripts/mutant_proofs/run.sh [PROOF ...]      (default: every proof)

set -euo pipefail
cd "$(dirname "$0")/../.."
HERE=scripts/mutant_proofs
OUT=${PROOF_OUT:-build/proofs}
JOBS=${PROOF_JOBS:-4}
export TMPDIR=/tmp

# ================================================================== Proofs ==

# A proof expected to fail is either a check of the setup on a change that
# reaches an output, or a mutant that changes an output at its scope. An open
# proof did not converge within its limit. It is run and reported but does
# not decide the result.
#
# The default engine is abc pdr under sby. With --engine scorr the miter is
# reduced by scorr in yosys-abc and the rest goes to pdr with a 30-minute
# limit. The state invariant of update_receiving is asserted with the
# outputs, so scorr proves it by induction together with them. On
# exchange_west_tag scorr keeps 1730 of 1736 latches, and pdr ran out of the
# 30 minutes with three other proofs running beside it.
#
# The crossing proofs compare access_write and access_write_data only in a
# cycle with access_valid, the only cycles in which the register file reads
# them. crossing_capture_held assumes the fabric rule of the Interface
# Specification, section 3.2 (the held request changes only when a request
# is sent), with ack_sync modelled as two registers on the core clock.
PROOFS="
update_idle_read          open  tern_update          --clock gate_clk --reset reset_n --reads-may-grow --separate-idle-data
                                                     --valid leaf_weights=leaf_read@2 --valid energy_change=flip
                                                     --valid repair_word=repair_valid --valid repair_sum=repair_valid
                                                     --valid repair_delta=repair_valid --follows leaf_valid=leaf_read@2
chain_gate_open           open  tern_chain           --clock gate_clk --reset reset_n --coupling-store
exchange_west_tag         open  tern_exchange        --reset reset_n --engine scorr
exchange_scorr_check      fail  tern_exchange        --reset reset_n --engine scorr
update_receiving          pass  tern_update          --clock gate_clk --reset reset_n --engine scorr
                                                     --state-equal-except receiving
                                                     --state-invariant gold.receiving==gate.receiving||!(gold.init_mode||gold.rebuilding||gate.init_mode||gate.rebuilding)
update_receiving_check    fail  tern_update          --clock gate_clk --reset reset_n --engine scorr
                                                     --state-equal-except receiving
                                                     --state-invariant gold.receiving==gate.receiving||!(gold.init_mode||gold.rebuilding||gate.init_mode||gate.rebuilding)
update_idle_held          fail  tern_update          --clock gate_clk --reset reset_n --reads-may-grow --separate-idle-data
                                                     --valid leaf_weights=leaf_read@2 --valid energy_change=flip
                                                     --valid repair_word=repair_valid --valid repair_sum=repair_valid
                                                     --valid repair_delta=repair_valid --follows leaf_valid=leaf_read@2
update_write_held         fail  tern_update          --clock gate_clk --reset reset_n
exchange_internal         pass  tern_exchange        --reset reset_n
exchange_offer_energy     fail  tern_exchange        --reset reset_n
store_read_word           pass  tern_coupling_store  --reset reset_n
store_grant               pass  tern_coupling_store  --reset reset_n
store_write_store         fail  tern_coupling_store  --reset reset_n
link_closing_inverted     fail  exchange_pair        --reset reset0_n --reset reset1_n
link_closing_cleared      fail  exchange_pair        --reset reset0_n --reset reset1_n
link_offer_live           fail  exchange_pair        --reset reset0_n --reset reset1_n
exchange_request_toggled  fail  exchange_pair        --reset reset0_n --reset reset1_n
chain_start_inverted      fail  tern_chain           --clock gate_clk --reset reset_n --coupling-store
crossing_write_inverted   pass  tern_host_crossing   --reset reset_n --valid access_write=access_valid
                                                     --valid access_write_data=access_valid
                                                     --read-response response_data=access_valid/access_write
crossing_response_flipped fail  tern_host_crossing   --reset reset_n --valid access_write=access_valid
                                                     --valid access_write_data=access_valid
                                                     --read-response response_data=access_valid/access_write
crossing_capture_held     fail  tern_host_crossing   --reset reset_n --valid access_write=access_valid
                                                     --valid access_write_data=access_valid
                                                     --held request_write_data=req_toggle/ack_toggle
crossing_data_flipped     fail  tern_host_crossing   --reset reset_n --valid access_write=access_valid
                                                     --valid access_write_data=access_valid
                                                     --held request_write_data=req_toggle/ack_toggle
"

# Indented lines continue the line above
TABLE=$(echo "$PROOFS" | awk 'NF && /^[^ ]/ { if (row) print row; row = $0; next } NF { row = row " " $0 } END { print row }')

# =============================================================== One proof ==

prove() {
  local name=$1 expected top options dir extra engine script
  read -r name expected top options <<<"$(echo "$TABLE" | awk -v n="$1" '$1 == n')"
  dir=$OUT/$name
  engine=pdr
  if [[ $options =~ --engine\ ([a-z]+) ]]; then
    engine=${BASH_REMATCH[1]}
    options=${options/--engine $engine/}
  fi
  rm -rf "$dir"
  mkdir -p "$dir/clean" "$dir/mutant"

  # Copies of the RTL
  cp rtl/*.sv "$dir/clean"
  cp rtl/*.sv "$dir/mutant"
  patch -s -d "$dir/mutant" -p1 <"$HERE/$name.patch"

  # The pair takes the change in instance0 only
  extra=""
  if [[ $top == exchange_pair ]]; then
    for copy in clean mutant; do
      sed 's/^module tern_exchange /module tern_exchange_instance0 /' "$dir/$copy/tern_exchange.sv" \
        >"$dir/$copy/tern_exchange_instance0.sv"
    done
    cp rtl/tern_exchange.sv "$dir/mutant"
    extra=$HERE/exchange_pair.sv
  fi

  # Only the chain runs its macros on a gated clock
  local defines=""
  [[ $top == tern_chain ]] && defines="-D GATED_MACROS"

  # Both copies, flattened, with the macros turned into ports
  for copy in clean mutant; do
    echo "read_slang $defines $dir/$copy/*.sv $HERE/formal_cells.sv $extra --top $top"
    echo "hierarchy -top $top"
    echo "proc; chformal -remove; flatten; memory; opt_clean"
    echo "formalff -declockgate; opt_clean"
    echo "select -assert-none t:\$dlatch"
    echo "setattr -set original_port 1 x:*"
    echo "expose -evert t:sram_port t:regfile_port"
    echo "expose -cut -dff"
    echo "techmap t:\$shiftx; opt_clean"
    echo "setundef -zero -init; setundef -undriven -anyseq"
    echo "rename $top $([[ $copy == clean ]] && echo gold || echo gate)"
    echo "design -stash $([[ $copy == clean ]] && echo gold || echo gate)"
  done >"$dir/prepare.ys"
  {
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "write_rtlil $dir/copies.il"
    echo "write_json $dir/copies.json"
  } >>"$dir/prepare.ys"
  yosys -q -l "$dir/prepare.log" -s "$dir/prepare.ys" >/dev/null
  # shellcheck disable=SC2086
  python3 "$HERE/miter.py" "$dir/copies.json" "$dir/miter.sv" $options

  # Proof
  local start verdict seconds line output status
  start=$(date +%s)
  case $engine in
    pdr)
      sby -f -d "$dir/sby" "$HERE/proof.sby" >"$dir/sby.log" 2>&1 || true
      verdict=$(awk '{ print $1; exit }' "$dir/sby/status" 2>/dev/null || echo ERROR)
      ;;
    induction)
      sby -f -d "$dir/sby" "$HERE/induction.sby" >"$dir/sby.log" 2>&1 || true
      verdict=$(awk '{ print $1; exit }' "$dir/sby/status" 2>/dev/null || echo ERROR)
      ;;
    scorr)
      # sby has no scorr engine, so the model is built as sby builds it and
      # handed to yosys-abc directly. When scorr leaves no latches the miter
      # is combinational, and pdr would only answer UNDECIDED, so CEC decides.
      script=$PWD/$HERE/scorr.ys
      (cd "$dir" && yosys -q -l model.log -s "$script" >/dev/null 2>&1) || true
      yosys-abc -c "read_aiger $dir/model.aig; fold; strash; scorr; print_stats; write_aiger $dir/reduced.aig" \
        >"$dir/abc.log" 2>&1 || true
      status=0
      if grep "lat =" "$dir/abc.log" | tail -1 | grep -qE "lat = +0 "; then
        yosys-abc -c "read_aiger $dir/reduced.aig; orpos; iprove" >>"$dir/abc.log" 2>&1 || status=$?
      else
        timeout 1800 yosys-abc -c "read_aiger $dir/reduced.aig; pdr -v" >>"$dir/abc.log" 2>&1 || status=$?
      fi

      # Only the time limit counts as a timeout; a missing model or a crash is an error
      if [[ ! -s $dir/reduced.aig ]]; then
        verdict=ERROR
      elif grep -qE "^(Property proved|UNSATISFIABLE)" "$dir/abc.log"; then
        verdict=PASS
      elif grep -qE "^SATISFIABLE|was asserted" "$dir/abc.log"; then
        verdict=FAIL
      elif [[ $status -eq 124 ]]; then
        verdict=TIMEOUT
      else
        verdict=ERROR
      fi
      ;;
  esac
  seconds=$(( $(date +%s) - start ))
  echo "$verdict" >"$dir/verdict"
  {
    echo "$name: $verdict in $seconds s (expected ${expected^^})"

    # Counterexample as gold and gate values of the first failing output
    if [[ $verdict == FAIL && $engine != scorr ]]; then
      line=$(grep -m 1 -oE "miter.sv:[0-9]+" "$dir/sby.log" | cut -d: -f2)
      output=$(sed -n "${line}p" "$dir/miter.sv" | grep -oE "gold_out_[0-9]+" | head -1 | cut -d_ -f3)
      sed -n "${line}p" "$dir/miter.sv" | sed 's/^ */  assert: /'
      python3 "$HERE/trace.py" "$dir/sby/engine_0/trace.vcd" "^(gold|gate)_out_${output}\$" \
        >"$dir/counterexample.txt"
      cut -c 1-160 "$dir/counterexample.txt" | sed 's/^/  /'
    fi
  } >"$dir/result.txt"
  cat "$dir/result.txt"
}

if [[ ${1:-} == --one ]]; then
  prove "$2"
  exit 0
fi

# ============================================================== All proofs ==

names=${*:-$(echo "$TABLE" | awk '{ print $1 }')}
mkdir -p "$OUT"
echo "$names" | tr ' ' '\n' | xargs -P "$JOBS" -I {} "$HERE/run.sh" --one {}

failures=0
for name in $names; do
  expected=$(echo "$TABLE" | awk -v n="$name" '$1 == n { print toupper($2) }')
  verdict=$(cat "$OUT/$name/verdict" 2>/dev/null || echo ERROR)
  # An open proof may time out or pass, but never crash or fail
  if [[ $expected == OPEN ]]; then
    [[ $verdict == TIMEOUT || $verdict == PASS ]] || failures=$((failures + 1))
  else
    [[ $verdict == "$expected" ]] || failures=$((failures + 1))
  fi
done
cat "$OUT"/*/result.txt >"$OUT/summary.txt"

[[ $failures -eq 0 ]] || { echo "MUTANT PROOFS FAIL: $failures unexpected verdicts"; exit 1; }
echo "MUTANT PROOFS PASS"
