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

![tern_sa routed and finished, run R5](runs/images/tern_sa_final.png)

The picture shows run R5 routed and finished, with the M7 to M9 supply
straps left out: the two coupling-store SRAMs at the north centre, each
chain's variable and tree stores in the north-west and north-east corners,
and the logic in the south half. `runs/images/tern_pair_final.png` shows the
test top, two instances abutted west to east in an 8.64 um ring.

**Status: not signed off.** Both levels are laid out to GDS from the frozen
RTL (commit 18e5f62). `tern_sa` run R5 (flow bd267ce) had a full `signoff run`:
25 checks pass; electrical fails (slew 321.7 ps against 320 at 14 pins of one
net), and slack (hold -3.6 ps at FF on 4 scan endpoints) and rtl (the gate
copies that feed the SRAM clocks) stay open. `tern_pair` run T4 on R5's
views had a full `signoff run` as well: lvs now passes, since the instance's
via cells carry names of their own; drc finds 3,408 M4 markers inside an
instance, and its port slack and the abutted nets' parasitics (both `tool:`
rows) and the levels check stay open. Each miss is
in `signoff/pending` with its figure.

## Targets and measured results

The figures come from run R5 (`tern_sa`, RTL 18e5f62, flow bd267ce) and its
sign-off, with extracted parasitics and 5% OCV, unless the last column says
otherwise. Every figure that rests on the SRAMs' abstract, typical-only views
is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, core clock 900 MHz | >= 0 | +50.9 ps SS, +164.0 ps TT, +217.3 ps FF | R5 sign-off |
| Hold, func | >= 0 | +27.6 ps SS, +9.2 ps TT, -3.6 ps FF (4 endpoints, scan paths) | R5 sign-off |
| Setup and hold, shift and capture | >= 0 | setup +4.53 ns; hold as func | R5 sign-off |
| Core clock insertion delay | <= 350 ps | 274.2 ps SS, 211.5 ps TT, 177.4 ps FF (sign-off mean arrival); 309.6 ps at the tree (own script, estimated wires) | R5 |
| Core clock skew | <= 80 ps | 66.9 ps (sign-off figure, R4: 152.1); 81.5 ps at the tree (own script, fails by 1.5 ps) | R5 |
| Clock slew at the registers | <= 60 ps at TT | 41.7 ps, passed | R5 sign-off |
| Port register skew | 5% or 30 ps of the mean | 40.5 ps, passed | R5 sign-off |
| Starting utilization | 52% | 52.0% at floorplan, 57.6% finished | R5 |
| SLVT share of cells | <= 25% | 20.4% finished | R5, own script |
| Static IR drop | <= 1.5% per rail (tern_sa) | 1.36% at the plan's 24 bump sites, passed; tern_pair passed in T4 | R5, T4 sign-off |
| Power | none stated | 54.9 mW at TT on the workload (32.2 mW SRAM, estimate) | R5 sign-off |
| Standard cells | about 50,000 | 101,137 synthesized, 106,828 finished | R5 |
| Step length | <= 32 cycles | 29 cycles (a lower bound read from outside) | bench `workload` |
| Flips per chain | >= 28 million per second | 33.0 million per second | bench `workload` |
| RTL coverage | 90% of lines and branches | 99.1% of lines, 98.1% of branches | R5 sign-off |
| Mutants caught | 85% of 30, and 70% of 20 in control logic | tern_sa 96.7% and 100%; tern_pair 93.3% and 90% | R5 sign-off, tern_pair mutants run |
| Scan | 16 chains, no clock mixed | 16 chains, all shift on the finished netlist | R5, own script |
| DRC and LVS | clean | deck 0, LVS 7 of 7, routing rules clean; tern_pair LVS passed | R5, T4 sign-off |

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model, both
protocol models, the RTL (frozen at 18e5f62, see the plan, section 12), the
testbenches of both levels, which now pass from random and all-ones starts
at gate level, constraints for the func, shift and capture modes, the flow
to GDS at both levels, the hand-off views and the own check scripts.

Open (each row of `signoff/pending`, and the own checks):
- Hold -3.6 ps at FF on 4 scan endpoints, R5, where a leaf of the tree sits
  behind a long routed clock wire. The ECO stage (`make eco`) placed 419
  hold buffers on R5 and was stopped in detailed routing, which needed
  nearly all of the machine's memory beside another run; not finished.
- Slew 321.7 ps at SS (limit 320) at 14 loads of one net in
  `chains[0].chain/tree`, R5.
- The RTL comparison finds 3,334 registers and the 6 gated SRAM clock inputs
  different in R5. Commit 0f4dab4 hangs the SRAMs on the gate copy that
  keeps the RTL's name; on its scratch tree C9 the SRAM inputs match, but
  3,335 registers still differ, behind 99 registers that synthesis merged
  or removed and the two re-encoded state machines. Not yet mended.
- `tern_pair`'s drc finds 3,408 M4.W.3 markers inside instance0 (T4). Two
  via cells of tern_sa's supply grid carry M4 0.096 um tall, an even
  multiple of the minimum width, which is the likely source. `tern_sa`'s
  own drc passed in R5 but ran on 88 of 440 windows, so the same shapes are
  expected inside it too.
- Core clock skew at the tree is 81.5 ps against 80 (own check).
- `tern_pair` (run T4): its port budgets count from the clock port, since
  sign-off leaves hardened instances out of the mean register arrival (a
  `tool:` row; output setup -302 ps and input hold -276 ps at SS); the
  stand-in, `make flat_timing`'s port-budget stage, counts from the
  instances' registers and passes at SS. The abutted nets carry no
  parasitics (a `tool:` row). The views differ from flat timing by more than
  10 ps at 102 pin checks at SS (T3: 588), at the reset pins, the scan links
  and 21 load inputs, so the own 10 ps comparison fails.
- `tern_pair`'s bench leaves 2 of 30 mutants alive overall and 2 of 20 in
  control logic. Survivors 9, 23 and 91 change no output that the
  specification constrains, and 107 is equivalent (reasons in
  `runs/2026-12-24-r5.rst`). Its runs take 45 s together under load, over
  the 40 s that the bench check advises.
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
