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

![tern_sa placed, run R10](runs/images/tern_sa_placed.png)

The picture is the placement density of run R10: the two coupling-store
SRAMs in the north-west and north-east corners, the variable store and the
tree store at the north centre, the two channels between them filled with
logic, and the load and link pin bands at the side edges.
`runs/images/tern_sa_final.png` shows the routed layout of the ECO stage
(E4).

**Status: neither level is signed off.** The instance runs one chain (Tern-SA macro
specification, section 3.1) and is laid out to GDS from a clean checkout by `make -k
signoff` (runs R10 and E4, RTL frozen at b06027d). Its full `signoff run`
ends in **SIGNOFF FAIL** on one check: 26 checks pass, setup, hold, clocks,
IR drop, LVS, gate-level simulation, mutants and coverage among them, and
drc finds 10 markers of M4.AUX.3 at five supply vias on the top M4 pin of two
SRAMs (`signoff/pending`, `runs/2026-12-25-r10.rst`). `tern_pair` has no
layout at one chain: its flow (T9) stopped in the floorplan because the
abutted pins landed 6 nm apart, and the fix needs tern_sa rebuilt from a
floorplan whose width is a multiple of the 8 nm placement step.

## Targets and measured results

The figures come from run E4 (the ECO stage on R10, flow 95ebfce) and its
sign-off, with extracted parasitics and 5% OCV, unless the last column says
otherwise. Every figure that rests on the SRAMs' abstract, typical-only views
is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, core clock 900 MHz | >= 0 | +46.1 ps SS, +155.3 ps TT, +213.3 ps FF | E4 sign-off |
| Hold, func | >= 0 | +48.0 ps SS, +29.0 ps TT, +8.2 ps FF | E4 sign-off |
| Setup and hold, shift and capture | >= 0 | setup +4.60 ns SS; hold +48.0 ps SS, +8.2 ps FF | E4 sign-off |
| Core clock insertion delay | <= 350 ps | 225.6 ps (sign-off mean arrival); 243.6 ps at SS on the routed database (own script) | E4 |
| Core clock skew | <= 80 ps | 51.9 ps (sign-off figure); 58.5 ps at SS (own script) | E4 |
| Clock slew at the registers | <= 60 ps at TT | 45.4 ps | E4 sign-off |
| Port register skew | 5% or 30 ps of the mean | 22.0 ps | E4 sign-off |
| Outline | 1.0 to 1.2 wide, 52% at start | 179.658 x 163.35 um die, 1.10 wide, 52.0% by synthesis, 54.4% after placement | R9, R10 |
| SLVT share of cells | <= 25% | 18.6% | E4, own script |
| Static IR drop | <= 1.5% per rail (tern_sa), 0.5% (tern_pair) | tern_sa 1.14% at the 20 bump sites of the Tern-SA macro specification, section 6.2; tern_pair not run | E4 sign-off |
| Power | none stated | 35.9 mW at TT on the workload (21.6 mW SRAM, estimate) | E4 sign-off |
| Standard cells | about 50,000 | 58,672 synthesized with the SRAMs, 54,676 logic cells and 71,676 placed cells finished | E4 sign-off |
| Step length | <= 32 cycles | every step held to 32 cycles by an assertion in the chain; 26 cycles read from outside | bench `workload` |
| Flips per chain | >= 28 million per second | 33.7 million per second | bench `workload` |
| RTL coverage | 90% of lines and branches | 97.7% of lines, 97.0% of branches | bench run of 5f0fac0 |
| Mutants caught | 85% of 30, and 70% of 20 in control logic | tern_sa 93.3% and 90%; tern_pair 86.7% and 95% | E4 sign-off, tern_pair mutants run |
| Scan | 16 chains, no clock mixed | 16 chains, 7,960 flops, all shift on the finished netlist | E4, own script |
| DRC and LVS | clean | LVS 7 of 7; drc 10 markers of M4.AUX.3 | E4 sign-off |

## What is closed and what is open

Closed: the specification at one chain (`doc/`), the reference model, both
protocol models (the link model rebuilt for three one-chain instances), the
RTL with the ladder position ports, the testbenches of both levels (tern_sa
bench, mutants and coverage pass in sign-off; tern_pair bench and mutants pass
with `--only`), the outline and floorplan derived from synthesis with the
arrangement chosen at global placement (runs P4 and P5), and the flow of
tern_sa to GDS and views from a clean checkout with all own checks of the
instance passing.

Open (each row of `signoff/pending`):
- `tern_sa:drc`: 10 markers of M4.AUX.3 at five supply vias on the top M4
  pin of coupling store 1 and of the tree store. The merged shape has not
  been read, and a trial via removal was too broad and was not kept.
- `tern_pair_layout`: the tern_pair flow stopped in its floorplan (6 nm
  between abutted pins). The tern_sa core must become 3,288 sites wide, which
  needs tern_sa rebuilt from the floorplan. tern_pair's sign-off, its IR drop,
  and the two `tool:` rows (`tern_pair:slack`, `tern_pair:parasitics`) were
  not run again at one chain.
- `flat_timing`: not run at one chain. On the two-chain data the scan outputs
  now compare within 5.1 ps, but the scan links' hold is still up to 22 ps
  views-optimistic.
- `reset_length`: the reset cases pass one and two cycles short of the
  stated minimums, so the bench does not show that the minimums are needed.
- The link model does not check a restart, `RUN` cleared out of row order,
  enable changes during a run, or a reset with a pause (runs that did not
  finish in five minutes).
- The stage hash rules of the flow race when two make processes share one
  build folder (seen in R10).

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
| `make eco` | the ECO stage on the routed database, as the flow variant `eco`; its database is the delivered layout that the views, sign-off and `tern_pair` read |
| `make views` | the hand-off views into `build/views`: LEF, netlist, SDC by mode, SPEF and Liberty at SS, TT and FF |
| `make tern_pair pair_final` | synthesis of the test top, and its layout to GDS through the tern_sa views |
| `make model` | the Murphi models of the host crossing and the exchange link (outside CI) |
| `make xcheck scan_shift vt_share clock_tree check_floorplan check_supply` | the own checks: four-state reset run, scan shift through every chain, SLVT share, clock insertion and skew at SS with the extracted SPEF, floorplan and utilization, and supply connections |
| `make flat_timing` | flat timing of tern_pair from both levels' netlists and SPEF, against the timing through the views, and the top's port budgets from the instances' registers, at SS and FF |
| `make images` | the layout pictures under `runs/images` |
| `make -k signoff` | every level to GDS, the full `signoff run` at both levels and the own checks |

`build/` is a link to a folder under `/var/cache` on the development machine
and is never committed; a clean checkout rebuilds everything from the
committed files.
