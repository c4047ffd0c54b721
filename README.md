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

![tern_sa placed, run R15](runs/images/tern_sa_placed.png)

The picture is the placement density of tern_sa: the two coupling-store
SRAMs in the north-west and north-east corners, the variable store and the
tree store at the north centre, the two channels between them filled with
logic, and the load and link pin bands at the side edges.
`runs/images/tern_sa_final.png` shows the routed layout of the ECO stage,
and `runs/images/tern_pair_placed.png` and `tern_pair_final.png` the test
top.

## Release 1.1

**Release 1.1 is commit 62db562.** It recovers the hold buffers of
release 1.0 with the RTL frozen at b06027d and the floorplan unchanged.
Run H1 measured their cause on 1.0's tree stage
(`runs/2026-12-25-hold-causes.rst`): 7,385 of the 8,278 endpoints under the
22 ps hold margin met hold without it, most of them scan hops within one
clock leaf, and the real shortfall lay at the SRAM inputs and the input
ports. The tree stage therefore repairs setup only, and hold is repaired
after global routing to 8 ps and on the routed database to 5 ps, with the
HB delay cells in place of strings of BUFx2.

The figures come from the release run R15: `make -k -j2 signoff
SIGNOFF_FLAGS=--release RELEASE_RUN=R15` in a fresh clone of 62db562,
which laid out both levels to GDS, ran `signoff run --release` at both
(E9 for tern_sa's ECO stage, T14 for tern_pair) and then the own checks
(`runs/2026-12-25-r15.rst`). Later commits change the run's records, the
documents, the layout pictures, the manifest and the reasons of the pending
rows. No flow stage reads them, and sign-off reads only the keys of the
pending rows.

- **tern_sa: SIGNOFF PASS at `--release`.** It is signed off.
- **tern_pair: not signed off.** At `--release` it fails on exactly its two
  `tool:` rows of `signoff/pending`, which no release may hold open.
- Every own check passes, flat timing and the hold-buffer count included.

Release 1.1 against 1.0 is given in the following table. Both columns are
release runs from a clean checkout at `--release`.

| Figure | 1.0 (R13, E7) | 1.1 (R15, E9) |
|---|---|---|
| Hold buffers over the flow | 11,469 BUFx2: 11,214 at the tree stage, 254 after global routing, 1 in the ECO | 1,681 HB4xp67: none at the tree stage, 1,669 after global routing, 12 in the ECO |
| Endpoints repaired for hold | 8,513 (8,278, 234 and 1) | 1,573 (1,561 and 12) |
| Placed cells | 72,133 | 62,333 |
| Standard-cell area | 9,351 um2 | 8,684 um2 |
| Routed utilization | 58.2% | 55.9% |
| Power at TT on the workload | 35.99 mW | 35.46 mW |
| Leakage power at TT | 0.740 mW | 0.739 mW |
| Setup, func | +34.6 ps SS, +203.4 ps FF | +70.7 ps SS, +221.0 ps FF |
| Hold, func | +40.9 ps SS, +7.2 ps FF | +12.0 ps SS, +5.0 ps FF |
| Setup, shift and capture | +4.601 ns SS, +4.766 ns FF | +4.612 ns SS, +4.768 ns FF |
| Hold, shift and capture | +46.3 ps SS, +7.2 ps FF | +21.0 ps SS, +5.0 ps FF |
| Core clock insertion delay at SS | 228.4 ps (246.7 ps by `make clock_tree`) | 227.0 ps (245.2 ps) |
| Core clock skew at SS | 42.5 ps (47.9 ps by `make clock_tree`) | 41.1 ps (47.4 ps) |
| Wire length | 411,797 um | 385,423 um |

The chip team integrates from the views in `views/` (LEF, Liberty at SS, TT
and FF, SDC by mode) and from the GDS, netlist and SPEF that `make release`
builds; `views/manifest.tsv` gives every file's size and SHA-256.
`doc/integration.rst` is the hand-off document and `doc/release_notes.rst`
says what changed since 1.0.

Release 1.0 is commit 0aef31c. The repository holds no tag for either
release. Release 1.0 is rebuilt from its own commit in a fresh clone:

```
git clone REPOSITORY tern-sa-1.0 && cd tern-sa-1.0 && git checkout 0aef31c
ln -s /a/folder/of/its/own build
make -k -j2 signoff SIGNOFF_FLAGS=--release RELEASE_RUN=NAME
```

R13 did exactly that and repeated R12's databases, GDS and manifest byte for
byte.

## Testbenches after 1.1

Commits 84d965c and ed59de2 change the testbenches only. The RTL, the
constraints, the flow and the layout are those of release 1.1 (62db562,
R15), and so is every figure of the next section except the mutant row.
Each survivor of sign-off's mutant check, in its default draw and in the
draw of `--seed 2` at both levels, was worked through the RTL and answered
by a stronger check in an existing run, or listed with its reason
(`runs/2026-12-26-mutants.rst`). Run G1 ran `signoff run --only
design,bench,gatesim,mutants,coverage` at both levels on ed59de2 against
1.1's netlists: every run passes on the RTL, on the synthesized and on the
finished netlist. The default draw now leaves 106 and 107 at tern_sa and
9, 23, 24, 28 and 94 at tern_pair. Of them 106, 107 and 28 are proved
equivalent by `make mutant_proofs`, and 9, 23, 24 and 94 are shown by hand
to change no port of their level, without a proof.

## Targets and measured results

The figures come from the release run's sign-off of tern_sa (E9, the ECO
stage of R15) and tern_pair (T14), with extracted parasitics and 5% OCV,
unless the last column says otherwise. Every figure that rests on the SRAMs'
abstract, typical-only views is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, core clock 900 MHz | >= 0 | +70.7 ps SS, +169.8 ps TT, +221.0 ps FF | E9 sign-off |
| Hold, func | >= 0 | +12.0 ps SS, +12.1 ps TT, +5.0 ps FF | E9 sign-off |
| Setup and hold, shift and capture | >= 0 | setup +4.61 ns SS; hold +21.0 ps SS, +5.0 ps FF | E9 sign-off |
| Core clock insertion delay | <= 350 ps | 227.0 ps (sign-off mean arrival at SS); 245.2 ps at SS on the routed database (own script) | E9 |
| Core clock skew | <= 80 ps | 41.1 ps (sign-off figure); 47.4 ps at SS (own script) | E9 |
| Clock slew at the registers | <= 60 ps at TT | 52.2 ps | E9 sign-off |
| Port register skew | 5% or 30 ps of the mean | 21.8 ps at SS | E9 sign-off |
| Outline | 1.0 to 1.2 wide, 52% at start | 179.712 x 163.35 um die, 1.10 wide, 52.0% by synthesis, 55.9% routed | R15, E9 sign-off |
| Die area (goal) | <= 29,400 um2 | 29,356 um2 | E9 sign-off |
| SLVT share of cells | <= 25% | 21.4% of 62,333 cells | E9, own script |
| Static IR drop | <= 1.5% per rail (tern_sa), 0.5% (tern_pair) | tern_sa 1.141% VDD, 1.023% VSS at the 20 bump sites of the Tern-SA macro specification, section 6.2; tern_pair 0.301% VDD, 0.303% VSS | E9 and T14 sign-off |
| Power | none stated | 35.5 mW at TT on the workload, 0.74 mW of it leakage (21.6 mW SRAM, estimate) | E9 sign-off |
| Hold cells (target of 1.1) | at most 3,000 over the flow | 1,681 | `make hold_buffers` on the R15 logs |
| Standard cells | about 50,000 | 58,672 synthesized with the SRAMs, 54,676 logic cells, 62,333 placed cells finished, of which 1,681 hold cells | E9 sign-off, R15 flow logs |
| Step length | <= 32 cycles | every step held to 32 cycles by an assertion in the chain; 26 cycles read from outside | bench `workload` |
| Flips per chain | >= 28 million per second | 33.7 million per second | bench `workload` |
| RTL coverage | 90% of lines and branches | 97.7% of lines, 97.0% of branches | E9 sign-off |
| Mutants caught | 85% of 30, and 70% of 20 in control logic | tern_sa 100% and 90%, tern_pair 86.7% and 95%, by each level's own bench in the default draw; with `--seed 2` tern_sa 90% and 100%, tern_pair 93.3% and 70% | G1, M2 and M3 on the testbench commits 84d965c and ed59de2 (1.1: 93.3% and 90%, 86.7% and 95%) |
| Scan | 16 chains, no clock mixed | 16 chains, 7,960 flops, all shift on the finished netlist (522 flops in the longest) | R15, own script |
| DRC and LVS | clean | tern_sa drc 0 markers beyond a stock block's, LVS 7 of 7; tern_pair drc 0, LVS 7 of 7; drc 0 on 184 of tern_sa's 306 windows with five further seeds, and on sign-off's draw of 145 of tern_pair's 722 | E9 and T14 sign-off, `make drc_seeds_tern_sa` |
| Port timing of the views | within 10 ps of the instance's own timing at SS, TT and FF | all 1,280 instance pins, largest difference 5.3 ps at SS, 4.3 ps at TT and 3.5 ps at FF | T14, `make flat_timing` |
| Committed views | equal to the ones just built | LEF, 3 Liberty and 3 SDC equal (`rebuilt`, 7 of 7) | E9 sign-off |
| Reset lengths | `hresetn` 4 `hclk` cycles, `rst_n` 7 | both pass at their minimum; `hresetn` fails at 3 cycles, `rst_n` fails with 6 low `hclk` edges (17.716 ns) with mixed acknowledge latencies | bench `fabricreset`, `make reset_mix` |

## What is closed and what is open

Closed: the specification at one chain (`doc/`), the reference model, both
protocol models (the link model rebuilt for three one-chain instances, with
event runs for restarts, enable changes, `RUN` cleared out of order and
resets during a pause), the RTL with the ladder position ports, the
testbenches of both levels, the reset lengths shown to fail one step short,
the outline and floorplan derived from synthesis, the flow of both levels to
GDS and the release package from a clean checkout, the port timing of the
views against flat timing at three corners, the sign-off of tern_sa at
`--release`, and in 1.1 the recovery of 1.0's hold buffers from their
measured cause.

Open (each row of `signoff/pending`; they keep tern_pair from a release
pass):
- `tern_pair:slack` (`tool:`): sign-off counts tern_pair's port budgets
  from the clock port, because every register lies in a hardened instance,
  about 270 ps ahead of the registers from which the specification counts
  them. In T14 output setup misses by 249.6 ps and input hold by 204.1 ps
  at SS. The stand-in, the port-budget stage of `make flat_timing`, counts
  from the instances' registers and passes at SS, TT and FF (worst
  +23.8 ps, input hold at FF).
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
- The hold cells of 1.1 sit mostly at the SRAM inputs, whose views ask
  50 ps of hold while the SRAM clock comes one buffer after the launching
  registers, and at the input ports, whose budget lets an input change at
  the mean clock arrival. Clocking the SRAMs ahead of their registers was
  not tried (run H1, section 5).
- drc ran on a draw of windows, not on the whole die. On 1.1's layout,
  sign-off's draw and five further seeds of `make drc_seeds_tern_sa` drew
  184 of tern_sa's 306 windows, and sign-off's draw 145 of tern_pair's 722,
  with no marker. The further tern_pair seeds ran on 1.0's layout only
  (488 of 722, no marker).
- The stage hash rules are not safe for two make processes in one build
  folder, so a build folder takes one make at a time (`-j2` is safe).
- Mutant survivors: besides the default draw's seven above, the draw of
  `--seed 2` leaves 21, 25 and 30 at tern_sa and 5, 32, 91, 97, 98, 101,
  102 and 103 at tern_pair. 25 needs 2^45 flips. 98 and 101 are proved
  equivalent. The others are argued from the RTL; the proofs of 23, 30, 5
  and 97 are undecided, and those of 24, 32, 102 and 103 find a difference
  only at a scope smaller than their level. The table is in
  `runs/2026-12-26-mutants.rst`, section 6.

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
| `make xcheck reset_mix scan_shift vt_share clock_tree check_floorplan check_supply hold_buffers` | the own checks: four-state reset run, case CE-H8 with mixed synchronizer latencies, scan shift through every chain, SLVT share, clock insertion and skew at SS with the extracted SPEF, floorplan and utilization, supply connections, and the hold cells of the flow |
| `make flat_timing` | flat timing of tern_pair from both levels' netlists and SPEF, against the timing through the release views, and the top's port budgets from the instances' registers, at SS, TT and FF |
| `make mutant_proofs` | formal miters of the RTL against a patched copy for the mutant survivors that no test reaches, into `build/proofs` (outside CI, about 30 minutes; open proofs are reported and may time out) |
| `make images` | the layout pictures under `runs/images` |
| `make -k signoff` | every level to GDS, the full `signoff run` at both levels and then the own checks; `-j2` runs tern_sa's sign-off beside tern_pair's flow |
| `make -k -j2 signoff SIGNOFF_FLAGS=--release RELEASE_RUN=NAME` | the release run: the same with the release bars of `signoff run --release` (no pending row may stand, mutants by each level's own bench) |
| `make hold_causes` | the hold endpoints of the tree stage's database under a margin, split by mode, corner and cause (`scripts/hold_causes.tcl`, `scripts/hold_causes.py`), into `build/hold_causes` |
| `make hold_buffers` | the hold cells of every stage from the flow logs, against the 3,000 of release 1.1; part of the own checks |
| `$PYTHON_EXE scripts/liberty_diff.py OLD.lib NEW.lib` | the largest change of every kind between two Liberty views, arc by arc |
| `make drc_seeds` | after `make signoff`, drc on five further seeds at each level, each into its own folder, and `scripts/drc_windows.py` counting the distinct windows that all runs of a level drew |

`build/` is a link to a folder under `/var/cache` on the development machine
and is never committed; a clean checkout rebuilds everything from the
committed files.
