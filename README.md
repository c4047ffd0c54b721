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

![tern_sa routed, finished and mended by ECO, run E2](runs/images/tern_sa_final.png)

The picture shows run E2 (the ECO on run R7) routed and finished, with the
M7 to M9 supply straps left out: the two coupling-store SRAMs at the north
centre, each chain's variable and tree stores in the north-west and
north-east corners, and the logic in the south half.
`runs/images/tern_pair_final.png` shows the test top of run T7, two
instances abutted west to east in an 8.64 um ring.

**Status: `tern_sa` signed off; `tern_pair` not.** Both levels are laid out
to GDS from the frozen RTL (commit 18e5f62). `tern_sa` run R7 (flow
7f90889) routed with no violation and missed setup by 42.3 ps at three
exchange-port endpoints; the scripted ECO stage on it (run E2, flow
5a27225) mended them, and the full `signoff run` on E2's database ends in
**SIGNOFF PASS** (28 checks passed, 6 not applicable). `tern_pair` run T7
(flow fb7aea8: BUFx6f port buffers, a second M7 pair in each side strip,
reset setup values without latency in the views) on E2's views ends in
**SIGNOFF OPEN**: 26 checks pass, drc, lvs, ir (0.38%) and levels among
them, and only its port slack and the abutted nets' parasitics stay open,
both `tool:` rows in `signoff/pending` with their figures. The stand-in
for the port slack, `make flat_timing`'s port-budget stage, passes at SS
and FF. `make signoff` from a clean checkout (runs R8, E3 and T8,
`runs/2026-12-24-t6.rst`, section 7) rebuilt both levels to GDS and
repeated these results: tern_sa SIGNOFF PASS, tern_pair SIGNOFF OPEN on
the two `tool:` rows.

## Targets and measured results

The figures come from run E2 (`tern_sa`, RTL 18e5f62, flow 5a27225: the ECO
on run R7) and its sign-off, with extracted parasitics and 5% OCV, unless
the last column says otherwise. Every figure that rests on the SRAMs'
abstract, typical-only views is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, core clock 900 MHz | >= 0 | +29.0 ps SS, +131.3 ps TT, +190.9 ps FF | E2 sign-off |
| Hold, func | >= 0 | +41.7 ps SS, +28.6 ps TT, +12.6 ps FF | E2 sign-off |
| Setup and hold, shift and capture | >= 0 | setup +4.60 ns SS; hold +43.5 ps SS, +28.6 ps TT, +13.0 ps FF | E2 sign-off |
| Core clock insertion delay | <= 350 ps | 270.4 ps SS, 209.1 ps TT, 175.6 ps FF (sign-off mean arrival); 290.5 ps mean arrival at SS on the routed database (own script, extracted) | E2 |
| Core clock skew | <= 80 ps | 70.3 ps (sign-off figure); 76.7 ps on the routed database at SS (own script, extracted, passes); 82.6 ps on R7's tree database with estimated wires | E2; R7 tree |
| Clock slew at the registers | <= 60 ps at TT | 43.4 ps, passed | E2 sign-off |
| Port register skew | 5% or 30 ps of the mean | 43.2 ps against 55.6 ps, passed | E2 sign-off |
| Starting utilization | 52% | 52.8% at floorplan, 59.1% finished | R7, E2 |
| SLVT share of cells | <= 25% | 18.6% finished | E2, own script |
| Static IR drop | <= 1.5% per rail (tern_sa), 0.5% (tern_pair) | tern_sa 1.36% VSS, 1.32% VDD at the plan's 24 bump sites; tern_pair 0.383% VSS, 0.381% VDD; both passed | E2, T7 sign-off |
| Power | none stated | 54.5 mW at TT on the workload (32.2 mW SRAM, estimate) | E2 sign-off |
| Standard cells | about 50,000 | 102,148 synthesized, 94,723 logic cells and 115,344 placed cells finished | E2 sign-off |
| Step length | <= 32 cycles | 29 cycles (a lower bound read from outside) | bench `workload` |
| Flips per chain | >= 28 million per second | 33.0 million per second | bench `workload` |
| RTL coverage | 90% of lines and branches | 99.1% of lines, 98.1% of branches | E2 sign-off |
| Mutants caught | 85% of 30, and 70% of 20 in control logic | tern_sa 96.7% and 100%; tern_pair 93.3% and 90% | E2 sign-off, tern_pair mutants run |
| Scan | 16 chains, no clock mixed | 16 chains, all shift on the finished netlist | E2, own script |
| DRC and LVS | clean | deck 0 markers (88 of 440 windows), LVS 7 of 7, routing rules clean | E2 sign-off |

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model, both
protocol models, the RTL (frozen at 18e5f62, see the plan, section 12), the
testbenches of both levels, which pass from random and all-ones starts at
gate level, constraints for the func, shift and capture modes, the flow to
GDS at both levels with the scripted ECO stage, the hand-off views, the own
check scripts, and `tern_sa`'s sign-off (run E2, SIGNOFF PASS; the RTL
comparison, hold and slew misses of R5 are gone).

Open (each row of `signoff/pending`, and the own checks):
- `tern_pair` (run T7): its port budgets count from the clock port, since
  sign-off leaves hardened instances out of the mean register arrival (a
  `tool:` row; output setup -368.1 ps and input hold -279.2 ps at SS). The
  stand-in, `make flat_timing`'s port-budget stage, counts from the
  instances' registers and passes: setup +3.3 ps from the top's inputs and
  +7.4 ps to its outputs at SS, a thin margin. The abutted nets carry no
  parasitics (a `tool:` row).
- The views differ from flat timing by more than 10 ps at 20 pin checks at
  SS and 18 at FF (T5: 28 and 26), so the own comparison fails: instance1's
  scan outputs to the top's outputs, bounded by `set_max_delay
  -ignore_clock_latency`, where the views' clock-to-output carries the
  inner clock latency (up to 291.8 ps, views pessimistic), and the scan
  links `scan_out[5]` and `scan_out[8]` between the instances (hold up to
  22.2 ps, views optimistic). The views' early clock-to-output at the scan
  outputs is about 14 ps late against flat timing, and the scan inputs
  keep write_timing_model's underated hold values (`runs/2026-12-24-t6.rst`,
  section 5).
- The own clock-tree check passes on the routed database (76.7 ps of
  skew); on the tree stage's database, with wires estimated from
  placement, it read 82.6 ps for R7. The tree builder put the load
  interface's output registers earliest (242.6 ps); why was not read.
- `tern_pair`'s bench leaves 2 of 30 mutants alive overall and 2 of 20 in
  control logic. Survivors 9, 23 and 91 change no output that the
  specification constrains, and 107 is equivalent (reasons in
  `runs/2026-12-24-r5.rst`). Its runs took 45 s together under load in
  T4, over the 40 s that the bench check advises.
- 21 node registers a chain (the fourth child at levels 2 to 4) reach no
  output; they stay in the frozen RTL.
- The bench's reset-length cases also pass with shorter resets, because
  simulated synchronizers never reach the worst-case latencies. Only the
  host crossing model shows that the minimums are needed.
- The carry-save reduction is written twice (walker and weight lane).
- `tern_sa`'s drc deck runs on 88 of the die's 440 windows in each sign-off
  run, so most of the layout is judged by the deck only at `tern_pair`.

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
| `make eco` | the ECO stage on the routed database, as the flow variant `eco`; its database is the delivered layout that the views, sign-off and `tern_pair` read |
| `make tern_pair pair_final` | synthesis of the test top, and its layout to GDS through the tern_sa views |
| `make model` | the Murphi models of the host crossing and the exchange link (outside CI) |
| `make xcheck scan_shift vt_share clock_tree check_floorplan check_supply` | the own checks: four-state reset run; scan shift through every chain, SLVT share, and clock insertion and skew at SS with the extracted SPEF, all three on the ECO stage's database; floorplan and utilization, and supply connections, on the placed database |
| `make flat_timing` | flat timing of tern_pair from both levels' netlists and SPEF, against the timing through the views (each instance pin by its worst path), and the top's port budgets from the instances' registers, at SS and FF side by side |
| `make images` | the layout pictures under `runs/images` |
| `make -k signoff` | every level to GDS, the full `signoff run` at both levels and the own checks |

`build/` is a link to a folder under `/var/cache` on the development machine
and is never committed; a clean checkout rebuilds everything from the
committed files.
