# Tern-SA

Tern-SA is the simulated-annealing engine of a QUBO optimizer card, built as an
arrayable ASAP7 hard macro (`tern_sa`) for a 900 MHz core clock. Each instance
holds one sparse problem of up to 1,024 binary variables and runs two Markov
chains on it with rejection-free annealing. A chain picks exactly one flip per
step by walking a 4-ary sum tree of flip weights, updates the flipped variable
and its six neighbors, and repairs the tree. The chains of a row of instances
form one parallel-tempering ladder and exchange temperatures over abutted
west and east links. A host programs and reads each instance over AHB-Lite.
`tern_pair` is the test top of two abutted instances.

![tern_sa routed and finished, run R4](runs/images/tern_sa_final.png)

The picture shows run R4 routed and finished, with the M7 to M9 supply
straps left out: the two coupling-store SRAMs at the north centre, each
chain's variable and tree stores in the north-west and north-east corners,
and the logic in the south half. `runs/images/tern_pair_final.png` shows the
test top, two instances abutted west to east in an 8.64 um ring.

**Status: not signed off.** Both levels are laid out to GDS from the frozen
RTL (commit 18e5f62). `tern_sa` run R4 (flow 5c4f055) had a full `signoff run`:
22 checks pass; slack (hold -0.71 ps at FF on one scan path) and rtl (the
SRAM gate copies) stay open, and four checks fail only because their pending
rows (clock slew, IR drop, electrical, routing) are now met and were removed.
`tern_pair` run T3 on R4's views had a full `signoff run` as well: 23 checks
pass; drc (6,916 M4 markers in its west ring) fails, and its port slack, the
abutted nets' parasitics (a `tool:` row), two shorts at one via stack of its
grid and the levels check stay open. The drc and lvs misses are new in T3
and trace to a via cell of the same name in both GDS files, joined at the
merge. Each miss is in
`signoff/pending` with its figure.

## Targets and measured results

The figures come from run R4 (`tern_sa`, RTL 18e5f62, flow 5c4f055) and its
sign-off, with extracted parasitics and 5% OCV, unless the last column says
otherwise. Every figure that rests on the SRAMs' abstract, typical-only views
is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, core clock 900 MHz | >= 0 | +43.3 ps SS, +164.2 ps TT, +217.4 ps FF | R4 sign-off |
| Hold, func | >= 0 | +30.7 ps SS, +12.5 ps TT, -0.71 ps FF (4 endpoints, one scan path) | R4 sign-off |
| Setup and hold, shift and capture | >= 0 | setup +4.54 ns; hold as func | R4 sign-off |
| Core clock insertion delay | <= 350 ps | 272.2 ps SS, 211.0 ps TT, 177.8 ps FF (sign-off mean arrival); 306.2 ps at the tree (own script, estimated wires) | R4 |
| Core clock skew | <= 80 ps | 152.1 ps (sign-off figure); 161.1 ps at the tree (own script, fails); 81.5 ps at the tree in the scratch run C8 of flow 8bbe524 | R4, C8 |
| Clock slew at the registers | <= 60 ps at TT | 42.8 ps, passed (R3: 139 ps) | R4 sign-off |
| Port register skew | 5% or 30 ps of the mean | 36.3 ps, passed | R4 sign-off |
| Starting utilization | 52% | 52.0% at floorplan, 57.8% finished | R4 |
| SLVT share of cells | <= 25% | 20.1% finished | R4, own script |
| Static IR drop | <= 1.5% per rail (tern_sa) | 1.36% VSS, 1.33% VDD at the plan's 24 bump sites, passed (R3: 3.15%); tern_pair passed in T3 | R4, T3 sign-off |
| Power | none stated | 54.8 mW at TT on the workload (32.2 mW SRAM, estimate) | R4 sign-off |
| Standard cells | about 50,000 | 101,137 synthesized, 108,425 finished | R4 |
| Step length | <= 32 cycles | 29 cycles (a lower bound read from outside) | bench `workload` |
| Flips per chain | >= 28 million per second | 33.0 million per second | bench `workload` |
| RTL coverage | 90% of lines and branches | 99.1% of lines, 98.1% of branches | R4 sign-off |
| Mutants caught | 85% of 30, and 70% of 20 in control logic | 96.7% and 100% (the survivor proved equivalent) | R4 sign-off |
| Scan | 16 chains, no clock mixed | 16 chains, all shift on the finished netlist | R3, own script |
| DRC and LVS | clean | deck 0, LVS 7 of 7, routing rules clean | R4 sign-off |

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model, both
protocol models, the RTL (frozen at 18e5f62, see the plan, section 12), the
testbenches of both levels, which now pass from random and all-ones starts
at gate level, constraints for the func, shift and capture modes, the flow
to GDS at both levels, the hand-off views and the own check scripts.

Open (each row of `signoff/pending`, and the own checks):
- Hold -0.71 ps at FF on one scan path (4 endpoints), R4. The scripted ECO
  stage (`make eco`) was not run on R4.
- The RTL comparison finds 3,335 registers and the 6 gated SRAM clock inputs
  different, all through the SRAM gate copies that `cts.tcl` adds, which
  find no partner in the RTL; not yet mended.
- Core clock skew: 161.1 ps at R4's tree (own check, fails) and 152.1 ps in
  sign-off's figure. Commit 8bbe524 moves the stray tree buffers to their
  loads; its scratch tree C8 read 81.5 ps, not yet routed.
- `tern_pair` (run T3): its port budgets count from the clock port, since
  sign-off leaves hardened instances out of the mean register arrival (a
  `tool:` row; output setup -246 ps and input hold -274 ps at SS); the
  stand-in, `make flat_timing`'s port-budget stage, counts from the
  instances' registers and passes at SS and FF. The abutted nets carry no
  parasitics (a `tool:` row). lvs finds 2 shorts at one supply via stack on
  the abutment line in the south ring. The views differ from flat timing
  by more than 10 ps at 588 pin checks at SS (load and scan links, up to
  54 ps), so the own 10 ps comparison fails.
- `tern_pair`'s bench leaves 4 of 30 mutants alive overall and 5 of 20 in
  control logic (86.7% and 75%, over the bars of 85% and 70%); each
  survivor is owed a better test (listed in the T3 sign-off notes).
- 21 node registers a chain (the fourth child at levels 2 to 4) reach no
  output; they stay in the frozen RTL.
- The bench's reset-length cases also pass with shorter resets, because
  simulated synchronizers never reach the worst-case latencies. Only the
  host crossing model shows that the minimums are needed.
- The carry-save reduction is written twice (walker and weight lane).

## Using the repository

The project needs these tools on the machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with the asap7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and `rumur` (Debian package) for the
protocol models.

| Command | What it does |
|---|---|
| `.ci/run` | the continuous-integration test; it runs `make ci` |
| `make ci` | `make lint`, `signoff run --only lock,design,bench,mutants,coverage` on tern_sa, `--only lock,design,bench` on tern_pair, the flow through placement, the floorplan and supply checks, and `signoff run --early` on both levels |
| `make synth floorplan place cts route finish` | the flow stages of tern_sa into `build/tern_sa` (a stage reruns when its inputs' content changes) |
| `make views` | the hand-off views into `build/views`: LEF, netlist, SDC by mode, SPEF and Liberty at SS, TT and FF |
| `make eco` | the ECO stage on the routed database, as the flow variant `eco` |
| `make tern_pair pair_final` | synthesis of the test top, and its layout to GDS through the tern_sa views |
| `make model` | the Murphi models of the host crossing and the exchange link (outside CI) |
| `make xcheck scan_shift vt_share clock_tree check_floorplan check_supply` | the own checks: four-state reset run, scan shift through every chain, SLVT share, clock insertion and skew, floorplan and utilization, supply connections |
| `make flat_timing` | flat timing of tern_pair from both levels' netlists and SPEF, against the timing through the views |
| `make images` | the layout pictures under `runs/images` |
| `make -k signoff` | every level to GDS, the full `signoff run` at both levels and the own checks |

`build/` is a link to a folder under `/var/cache` on the development machine
and is never committed; a clean checkout rebuilds everything from the
committed files.
