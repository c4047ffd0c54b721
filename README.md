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

![tern_sa placed, run R11](runs/images/tern_sa_placed.png)

The picture is the placement density of run R11: the two coupling-store
SRAMs in the north-west and north-east corners, the variable store and the
tree store at the north centre, the two channels between them filled with
logic, and the load and link pin bands at the side edges.
`runs/images/tern_sa_final.png` shows the routed layout of the ECO stage
(E5), and `runs/images/tern_pair_placed.png` and `tern_pair_final.png` the
test top (T10).

**Status: tern_sa is signed off (SIGNOFF PASS); tern_pair is open.** The
instance runs one chain (Tern-SA macro specification, section 3.1), RTL
frozen at b06027d. `make -k -j2 signoff` in a clean checkout (runs R11, E5
and T10, flow inputs of commit 1a3c3d6, sign-off configuration of d58f3aa)
laid out both levels to GDS. tern_sa's `signoff run` ends in **SIGNOFF PASS**
with 27 checks passed. tern_pair's ends in **SIGNOFF OPEN** with 25 checks passed, open only on the two
`tool:` rows of `signoff/pending` (port budgets counted from the clock port
where every register lies in a hardened instance, and the 259 abutted nets
read as unextracted).

## Targets and measured results

The figures come from the sign-off of run E5 (the ECO stage on R11), with
extracted parasitics and 5% OCV, unless the last column says otherwise.
Every figure that rests on the SRAMs' abstract, typical-only views is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, core clock 900 MHz | >= 0 | +44.4 ps SS, +150.5 ps TT, +207.8 ps FF | E5 sign-off |
| Hold, func | >= 0 | +11.7 ps SS, +14.9 ps TT, +10.3 ps FF | E5 sign-off |
| Setup and hold, shift and capture | >= 0 | setup +4.61 ns SS; hold +46.6 ps SS, +10.3 ps FF | E5 sign-off |
| Core clock insertion delay | <= 350 ps | 227.6 ps (sign-off mean arrival at SS); 245.8 ps at SS on the routed database (own script) | E5 |
| Core clock skew | <= 80 ps | 40.1 ps (sign-off figure); 46.2 ps at SS (own script) | E5 |
| Clock slew at the registers | <= 60 ps at TT | 52.0 ps | E5 sign-off |
| Port register skew | 5% or 30 ps of the mean | 22.1 ps at SS | E5 sign-off |
| Outline | 1.0 to 1.2 wide, 52% at start | 179.712 x 163.35 um die, 1.10 wide, 52.0% by synthesis, 58.2% routed | R11, E5 sign-off |
| SLVT share of cells | <= 25% | 18.5% of 71,987 cells | E5, own script |
| Static IR drop | <= 1.5% per rail (tern_sa), 0.5% (tern_pair) | tern_sa 1.144% VDD, 1.024% VSS at the 20 bump sites of the Tern-SA macro specification, section 6.2; tern_pair 0.317% VDD, 0.319% VSS | E5 and T10 sign-off |
| Power | none stated | 36.0 mW at TT on the workload (21.6 mW SRAM, estimate) | E5 sign-off |
| Standard cells | about 50,000 | 58,672 synthesized with the SRAMs, 54,676 logic cells, 71,987 placed cells finished | E5 sign-off |
| Step length | <= 32 cycles | every step held to 32 cycles by an assertion in the chain; 26 cycles read from outside | bench `workload` |
| Flips per chain | >= 28 million per second | 33.7 million per second | bench `workload` |
| RTL coverage | 90% of lines and branches | 97.7% of lines, 97.0% of branches | E5 sign-off |
| Mutants caught | 85% of 30, and 70% of 20 in control logic | tern_sa 93.3% and 90%; tern_pair 86.7% and 95% | E5 and T10 sign-off |
| Scan | 16 chains, no clock mixed | 16 chains, 7,960 flops, all shift on the finished netlist in 586 cycles | E5, own script |
| DRC and LVS | clean | tern_sa drc 0 markers beyond a stock block's (62 of 306 windows), LVS 7 of 7; tern_pair drc 0 (145 of 722 windows), LVS 7 of 7 | E5 and T10 sign-off |
| Port timing of the views | within 10 ps of flat timing | 1,278 of 1,280 instance pins within 10 ps at SS and FF; `scan_out[15]` to `scan_in[15]` hold differs by 12.7 ps at SS and 10.4 ps at FF | T10, `make flat_timing` |

## What is closed and what is open

Closed: the specification at one chain (`doc/`), the reference model, both
protocol models (the link model rebuilt for three one-chain instances, with
event runs for restarts, enable changes, `RUN` cleared out of order and a
reset during a pause), the RTL with the ladder position ports, the
testbenches of both levels, the outline and floorplan derived from synthesis
with the arrangement chosen at global placement (runs P4 and P5), the flow
of both levels to GDS and views from a clean checkout, and the sign-off of
tern_sa.

Open (each row of `signoff/pending`):
- `tern_pair:slack` (`tool:`): sign-off counts tern_pair's port budgets
  from the clock port, because every register lies in a hardened instance,
  about 270 ps ahead of the registers from which the specification counts
  them. Output setup misses by 203.5 ps and input hold by 201.6 ps at SS.
  The stand-in, the port-budget stage of `make flat_timing`, counts from the
  instances' registers and passes at SS and FF (worst +16.3 ps, input setup
  at SS).
- `tern_pair:parasitics` (`tool:`): the 259 nets between the abutted
  instances have no wire, because their pins touch, and the check reads
  them as unextracted. The tern_pair floorplan script stops unless every
  abutted pin pair meets, and flat timing links them in its SPEF.
- `flat_timing`: the views and flat timing differ by 12.7 ps (SS) and
  10.4 ps (FF) at the hold of the scan link `scan_out[15]` to `scan_in[15]`,
  against 10 ps. That chain holds the fabric flops, and its scan ports are
  budgeted on `core_clk`, so the views keep write_timing_model's underated
  hold value against `hclk` there. The fix is a budget on `fabric_clk` for
  those two ports in the functional SDC. Tried on T10's data with views
  written from it, every pin came within 4.9 ps and `make flat_timing`
  passed, but it changes the flow's SDC and lands with the next layout run.
- `reset_length`: `hresetn` is shown to fail one cycle short of its
  minimum; `rst_n` passes one and two `hclk` cycles short in the bench,
  because the failing case of the model needs a mix of synchronizer
  latencies that the bench's single latency setting cannot give.

Also open, outside the pending list: the link model holds a reset with a
pause at three instances only as runs split by the instance and the window
of the reset, without the reset of instance 0 before the pause (it did not
finish in five minutes), and a reset with a host write at three instances
only for `RUN` cleared with the reset at instance 1. Restarts, enable
changes and several such events in one run are not held, and rule X9 is not
exercised. The stage hash rules are not safe for two make processes in one
build folder, so a build folder takes one make at a time (`-j2` is safe).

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
| `make model_events` | 25 further runs of the link model with host writes outside the row rule and resets during a pause (outside CI, about an hour on one thread) |
| `make model_faults` | each listed run with its deliberate fault, which must give an error (outside CI) |
| `make xcheck scan_shift vt_share clock_tree check_floorplan check_supply` | the own checks: four-state reset run, scan shift through every chain, SLVT share, clock insertion and skew at SS with the extracted SPEF, floorplan and utilization, and supply connections |
| `make flat_timing` | flat timing of tern_pair from both levels' netlists and SPEF, against the timing through the views, and the top's port budgets from the instances' registers, at SS and FF |
| `make images` | the layout pictures under `runs/images` |
| `make -k signoff` | every level to GDS, the full `signoff run` at both levels and then the own checks; `-j2` runs tern_sa's sign-off beside tern_pair's flow |

`build/` is a link to a folder under `/var/cache` on the development machine
and is never committed; a clean checkout rebuilds everything from the
committed files.
