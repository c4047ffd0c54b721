# Tern-SA

Tern-SA is the simulated-annealing engine of a QUBO optimizer card, built as an
arrayable ASAP7 hard macro (`tern_sa`) for a 900 MHz core clock. Each instance
holds one sparse problem of up to 1,024 binary variables and runs one Markov
chain on it with rejection-free annealing. The chain picks exactly one flip
per step by walking a 4-ary sum tree of flip weights, updates the flipped
variable and its six neighbors, and repairs the tree. The instances of a row
form one parallel-tempering ladder of eight rungs and exchange temperatures
over abutted west and east links, pairing by a position bit that travels
along the row. A host programs and reads each instance over AHB-Lite.
`tern_pair` is the test top of two abutted instances.

![tern_sa placed, run R13](runs/images/tern_sa_placed.png)

The picture is the placement density of tern_sa: the two coupling-store
SRAMs in the north-west and north-east corners, the variable store and the
tree store at the north centre, the two channels between them filled with
logic, and the load and link pin bands at the side edges.
`runs/images/tern_sa_final.png` shows the routed layout of the ECO stage,
and `runs/images/tern_pair_placed.png` and `tern_pair_final.png` the test
top.

## Release 1.0

**Release 1.0 is commit 0aef31c (tag `v1.0`).** Its figures come from the
release run R13: `make -k -j2 signoff SIGNOFF_FLAGS=--release
RELEASE_RUN=R13` in a fresh clone of that commit, which laid out both levels
to GDS, ran `signoff run --release` at both (E7 for tern_sa's ECO stage,
T12 for tern_pair) and then the own checks (`runs/2026-12-25-r13.rst`). The
RTL is frozen at b06027d. Later commits add the run's records, the
documents, and `make drc_seeds` with its window count, none of which the
release run reads.

- **tern_sa: SIGNOFF PASS at `--release`.** It is signed off.
- **tern_pair: not signed off.** At `--release` it fails on exactly its two
  `tool:` rows of `signoff/pending`, which no release may hold open.
- Every own check passes, flat timing included.

The chip team integrates from the views in `views/` (LEF, Liberty at SS, TT
and FF, SDC by mode) and from the GDS, netlist and SPEF that `make release`
builds; `views/manifest.tsv` gives every file's size and SHA-256.
`doc/integration.rst` is the hand-off document and `doc/release_notes.rst`
lists what 1.0 delivers.

## Targets and measured results

The figures come from the release run's sign-off of tern_sa (E7, the ECO
stage of R13) and tern_pair (T12), with extracted parasitics and 5% OCV,
unless the last column says otherwise. Every figure that rests on the SRAMs'
abstract, typical-only views is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, core clock 900 MHz | >= 0 | +34.6 ps SS, +142.6 ps TT, +203.4 ps FF | E7 sign-off |
| Hold, func | >= 0 | +40.9 ps SS, +25.2 ps TT, +7.2 ps FF | E7 sign-off |
| Setup and hold, shift and capture | >= 0 | setup +4.60 ns SS; hold +46.3 ps SS, +7.2 ps FF | E7 sign-off |
| Core clock insertion delay | <= 350 ps | 228.4 ps (sign-off mean arrival at SS); 246.7 ps at SS on the routed database (own script) | E7 |
| Core clock skew | <= 80 ps | 42.5 ps (sign-off figure); 47.9 ps at SS (own script) | E7 |
| Clock slew at the registers | <= 60 ps at TT | 51.3 ps | E7 sign-off |
| Port register skew | 5% or 30 ps of the mean | 24.4 ps at SS | E7 sign-off |
| Outline | 1.0 to 1.2 wide, 52% at start | 179.712 x 163.35 um die, 1.10 wide, 52.0% by synthesis, 58.2% routed | R13, E7 sign-off |
| Die area (goal) | <= 29,400 um2 | 29,356 um2 | E7 sign-off |
| SLVT share of cells | <= 25% | 18.5% of 72,133 cells | E7, own script |
| Static IR drop | <= 1.5% per rail (tern_sa), 0.5% (tern_pair) | tern_sa 1.144% VDD, 1.024% VSS at the 20 bump sites of the Tern-SA macro specification, section 6.2; tern_pair 0.334% VDD, 0.338% VSS | E7 and T12 sign-off |
| Power | none stated | 36.0 mW at TT on the workload (21.6 mW SRAM, estimate) | E7 sign-off |
| Standard cells | about 50,000 | 58,672 synthesized with the SRAMs, 54,676 logic cells, 72,133 placed cells finished, of which 11,468 hold buffers | E7 sign-off, R13 flow logs |
| Step length | <= 32 cycles | every step held to 32 cycles by an assertion in the chain; 26 cycles read from outside | bench `workload` |
| Flips per chain | >= 28 million per second | 33.7 million per second | bench `workload` |
| RTL coverage | 90% of lines and branches | 97.7% of lines, 97.0% of branches | E7 sign-off |
| Mutants caught | 85% of 30, and 70% of 20 in control logic | tern_sa 93.3% and 90%; tern_pair 86.7% and 95%, by each level's own bench | E7 and T12 sign-off |
| Scan | 16 chains, no clock mixed | 16 chains, 7,960 flops, all shift on the finished netlist (522 flops in the longest) | R13, own script |
| DRC and LVS | clean | tern_sa drc 0 markers beyond a stock block's, LVS 7 of 7; tern_pair drc 0, LVS 7 of 7; with further seeds (ten at tern_sa, five at tern_pair), drc 0 on 210 of tern_sa's 306 windows and 488 of tern_pair's 722 | E7 and T12 sign-off, `make drc_seeds` |
| Port timing of the views | within 10 ps of the instance's own timing at SS, TT and FF | all 1,280 instance pins, largest difference 4.9 ps at SS, 4.1 ps at TT and 3.4 ps at FF | T12, `make flat_timing` |
| Committed views | equal to the ones just built | LEF, 3 Liberty and 3 SDC equal (`rebuilt`, 7 of 7) | E7 sign-off |
| Reset lengths | `hresetn` 4 `hclk` cycles, `rst_n` 7 | both pass at their minimum; `hresetn` fails at 3 cycles, `rst_n` fails with 6 low `hclk` edges (17.716 ns) with mixed acknowledge latencies | bench `fabricreset`, `make reset_mix` |

## What is closed and what is open

Closed: the specification at one chain (`doc/`), the reference model, both
protocol models (the link model rebuilt for three one-chain instances, with
event runs for restarts, enable changes, `RUN` cleared out of order and
resets during a pause), the RTL with the ladder position ports, the
testbenches of both levels, the reset lengths shown to fail one step short,
the outline and floorplan derived from synthesis, the flow of both levels to
GDS and the release package from a clean checkout, the port timing of the
views against flat timing at three corners, and the sign-off of tern_sa at
`--release`.

Open (each row of `signoff/pending`; they keep tern_pair from a release
pass):
- `tern_pair:slack` (`tool:`): sign-off counts tern_pair's port budgets
  from the clock port, because every register lies in a hardened instance,
  about 270 ps ahead of the registers from which the specification counts
  them. In T12 output setup misses by 230.3 ps and input hold by 202.6 ps
  at SS. The stand-in, the port-budget stage of `make flat_timing`, counts
  from the instances' registers and passes at SS, TT and FF (worst +6.4 ps,
  input setup at SS).
- `tern_pair:parasitics` (`tool:`): the 259 nets between the abutted
  instances have no wire, because their pins touch, and the check reads
  them as unextracted. The tern_pair floorplan script stops unless every
  abutted pin pair meets, and flat timing links them in its SPEF.

Also open, outside the pending list:
- `make reset_mix` is the only run in which `rst_n` one step short fails:
  a second build of the bench that gives the acknowledge synchronizer
  different latencies on a fall and a rise, because the sign-off bench can
  list no run that reaches inside the design. It fails only when `rst_n`
  rises within one `clk` period of its sixth low `hclk` edge; a pulse of 6
  full `hclk` periods passes.
- The link model holds a reset with a pause or with `RUN` cleared at three
  instances only as runs split by the instance and the window of the reset.
  Restarts and enable changes with a reset at three instances, and several
  such events in one run, are not held, and rule X9 is not exercised. The
  split argument rests on reasoning, since no unsplit run finishes. Every
  deliberate fault of `make model_faults` gives its error, but only the
  trace of `keep_wait` on `pause_reset0_after` was read and shown to hold
  the reset.
- Hold buffers are a known cost: the tree stage of R13 found 8,278
  endpoints under the hold margin and placed 11,214 hold buffers, and the
  repair after global routing 254 more, about 16% of the 72,133 placed
  cells. The run records trace most of them to the scan chains, stitched in
  placement order across registers of different clock gates
  (`runs/2026-12-23-clock-tree.rst`). Every mode meets hold; recovering the
  area is not part of 1.0.
- drc ran on a draw of windows: with ten further seeds at tern_sa and
  five at tern_pair, 210 of tern_sa's 306 windows and 488 of tern_pair's
  722 were checked, not the whole die. Most of tern_sa's 96 windows not
  drawn lie over the SRAMs, which are black boxes of LEF pins, or on the
  die's edge.
- The stage hash rules are not safe for two make processes in one build
  folder, so a build folder takes one make at a time (`-j2` is safe).

## Using the repository

The project needs these tools on the machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with the asap7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and `rumur` (Debian package) for the
protocol models.

| Command | What it does |
|---|---|
| `.ci/run` | the continuous-integration test; it runs `make ci` |
| `make ci` | `make lint`, `signoff run --only lock,design,bench,mutants,coverage` on tern_sa, `--only lock,design,bench` on tern_pair, `make reset_mix`, the flow through placement, the floorplan and supply checks, and `signoff run --early` on both levels |
| `make synth floorplan place cts route finish` | the flow stages of tern_sa into `build/tern_sa` (a stage reruns when its inputs' content changes) |
| `make eco` | the ECO stage on the routed database, as the flow variant `eco`; its database is the delivered layout that the views, sign-off and `tern_pair` read |
| `make views` | the hand-off views into `build/views`: LEF, netlist, SDC by mode, SPEF and Liberty at SS, TT and FF |
| `make release` | the release package into `build/release` from the ECO stage: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner, SDC by mode, each view with a header naming its generator, and `manifest.tsv` with sizes and SHA-256 (`RELEASE_RUN=NAME` names the run); the LEF, Liberty and SDC are committed in `views/` and sign-off holds them to these |
| `make tern_pair pair_final` | synthesis of the test top, and its layout to GDS through the tern_sa release views |
| `make model` | the Murphi models of the host crossing and the exchange link (outside CI) |
| `make model_events` | 31 further runs of the link model with host writes outside the row rule and resets during a pause or with `RUN` cleared (outside CI, about 40 minutes with -j2, the five largest runs on four threads and the others on one) |
| `make model_faults` | 29 runs, each with a deliberate fault, which must give an error (outside CI, about 20 minutes) |
| `make xcheck reset_mix scan_shift vt_share clock_tree check_floorplan check_supply` | the own checks: four-state reset run, case CE-H8 with mixed synchronizer latencies, scan shift through every chain, SLVT share, clock insertion and skew at SS with the extracted SPEF, floorplan and utilization, and supply connections |
| `make flat_timing` | flat timing of tern_pair from both levels' netlists and SPEF, against the timing through the release views, and the top's port budgets from the instances' registers, at SS, TT and FF |
| `make images` | the layout pictures under `runs/images` |
| `make -k signoff` | every level to GDS, the full `signoff run` at both levels and then the own checks; `-j2` runs tern_sa's sign-off beside tern_pair's flow |
| `make -k -j2 signoff SIGNOFF_FLAGS=--release RELEASE_RUN=NAME` | the release run: the same with the release bars of `signoff run --release` (no pending row may stand, mutants by each level's own bench) |
| `make drc_seeds` | after `make signoff`, drc on five further seeds at each level, each into its own folder, and `scripts/drc_windows.py` counting the distinct windows that all runs of a level drew |

`build/` is a link to a folder under `/var/cache` on the development machine
and is never committed; a clean checkout rebuilds everything from the
committed files.
