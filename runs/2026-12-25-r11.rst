==========================================================
One-chain pass at 3,288 sites, runs R11, E5 and T10
==========================================================

1 Runs
======

R11 is ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 1a3c3d6 (RTL b06027d), with ``build/`` linked to a folder of its own
and 8 threads for every tern_sa flow step. Three inputs changed against R10,
each for a finding of R10 and T9:

* The core is 3,288 sites wide (177.552 um, die 179.712 x 163.35 um), a
  multiple of the 8 nm step at which tern_pair places its instances. T9 had
  stopped in its floorplan with the abutted pins 6 nm apart.
* The SRAM supply vias have one row of cuts and 72 nm of M4, inside the
  SRAMs' 96 nm M4 stripes. R6 to R10 had widened them to 120 nm, so every one
  of the 3,800 vias stood 24 nm out of its stripe, and E4's drc counted the
  10 on the outermost stripes as M4.AUX.3 (section 2).
* The scan ports of tern_sa have a functional budget of half the core period
  (section 5).

The clone was advanced by pulls to d58f3aa during the run (benches,
documents, the Makefile, the sign-off configuration and the pending list,
no flow input). Two stops are described in section 4.

2 The M4.AUX.3 markers of E4
============================

The drc window of E4 that holds the tree store's top stripe shows the
stripe from the SRAM's LEF pin (sign-off draws a black box as its pins) and
a via whose M4 is 24 nm taller:

.. code-block:: text

   M4 (96.105,162;104.273,162.096)        stripe, SRAM LEF pin
   M4 (100.569,162;100.689,162.12)        via VIA45_1_2_58_58, M4 widened
   V4 (100.588,162.048;100.612,162.072)   its two cuts
   V4 (100.646,162.048;100.67,162.072)

The merged M4 bends at the via's top corners. ``pdn_vias.tcl`` had widened
every such via from 96 to 120 nm, because at tern_pair the SRAMs inside
tern_sa's GDS are empty and a 96 nm M4 stands alone there, which M4.W.3
forbids (T4). All 3,800 vias on the SRAM stripes left their stripe. Sign-off
counted only the 10 on the outermost stripes, because it takes a marker
inside the box of a black box's pins on the same layer as the abstract's
own, and it ran the deck on 62 of 306 windows.

The grids now connect M4 to M5 with one row of cuts (``-max_rows 1``), and
``pdn_vias.tcl`` narrows each via's M4 to 72 nm, three times the minimum
width, which encloses the 24 nm cuts by 24 nm above and below. It then checks
that every M4-M5 via that touches an SRAM stripe lies inside it. On E4's
floorplan database the check stops with "0 M4-M5 vias on SRAM stripes lie
inside them, 3800 do not". On R11's it reads:

.. code-block:: text

   pdn_vias: via4_5_216_96_1_1_250_58 M4 96 -> 72 database units tall
   pdn_vias: VIA45_1_2_58_58 M4 96 -> 72 database units tall
   pdn_vias: 3800 M4-M5 vias on SRAM stripes lie inside them, 0 do not

The core-grid vias on the SRAMs have half as many cuts as before.

3 Synthesis to ECO
==================

Synthesis gave 58,676 cells and 14,762.320860 um2, the same as R10. The
flow's design area after placement was 15,638 um2 (54.6% of the core). The
tree stage found 8,277 endpoints under the 22 ps hold margin and placed
11,211 hold buffers (R10: 10,813), some of them for the scan inputs' new
hold paths. Global routing had no overflow (23.12% of the resources, 522,696
um), and the repair after it found no setup violation and placed 104 hold
buffers. Detailed routing took 53 min 19 s at 25.6 GB (R10: 38 min) and
ended clean after eight passes (15,724, 2,029, 1,541, 99, 6, 4, 4, 0), with
411,276 um of wire. The ECO stage (E5) read:

.. code-block:: text

   worst slack max 51.3
   worst slack min 5.1
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 1 cells added, moved or resized, 2 nets to reroute

and its detailed route ended clean (78, 25, 25, 0).

The GDS was streamed a second time from R11's routed database in a scratch
folder and compared with the first: the two files are byte for byte equal
(105,499,238 bytes). The dates that made R7 and R8 differ are zero since
commit bdc1615, and nothing else varied.

4 Stops
=======

Under ``-j2``, ``make flat_timing`` ran at the start, before either level
had a layout, and failed, since the own checks had no order against the
sign-off runs. The ECO stage then stopped: its final report and its GDS
stream were one ORFS call with two targets, which ran side by side, and the
stream found no DEF yet. The report had finished, so the stream, the cell
renaming and the stage's stamp were run by hand, with the same commands as
the recipe, and ``make -k -j2 signoff`` was started again; no stage hash
changed. Both are fixed (commits c7d055f and fa57314): each sign-off run
records its exit status so that tern_pair's run follows tern_sa's and the
own checks follow both, and the ECO stage calls the report and the stream
one after the other.

The first full sign-off of tern_sa then failed two checks, both from the new
scan budgets: ``sdc`` (no port entry gives the scan ports a budget) and
``crossings`` (the fabric chain's last flop, ``host_ahb.write_data_pin[12]``
on ``fabric_clk``, to ``scan_out[15]``, budgeted on ``core_clk``). Its
tern_pair run was stopped, the configuration got port entries for the scan
ports and a listed crossing (commit d58f3aa), ``--only sdc,crossings`` passed
(30 and 15 items), and the sign-off runs were started again.

5 Sign-off of tern_sa
=====================

``signoff run signoff/tern_sa.toml -j 8 --out build/signoff/tern_sa
--record`` on the ECO stage's database, in the clean checkout at d58f3aa
(22 minutes):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 205 s
   PASS  crossings    15 of 15 items passed, 268 s
   PASS  bench        16 of 16 items passed, 402 s
   PASS  clocks       12 of 12 items passed, 781 s
   PASS  sdc          30 of 30 items passed, 782 s
   PASS  ir           2 of 2 items passed, 836 s
   PASS  drc          3 of 3 items passed, 1148 s
           note: the deck ran on 62 of the die's 306 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1172 s
   PASS  mutants      2 of 2 items passed, 1310 s
   SIGNOFF PASS tern_sa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable because the clean checkout has no lock folder beside
it; CI compares the lock. The record check wrote the run's figures to
``runs/signoff.csv``. The main figures are given in the following table,
against those of E4.

=============================  ==================  ==================
Figure                         E4, 3,287 sites     E5, 3,288 sites
=============================  ==================  ==================
Setup slack, func, SS          +46.1 ps            +44.4 ps
Hold slack, func, SS and FF    +48.0, +8.2 ps      +11.7, +10.3 ps
Clock latency, skew            225.6, 51.9 ps      227.6, 40.1 ps
Clock slew at TT               45.4 ps             52.0 ps
Port register skew             22.0 ps             22.1 ps
Static IR drop (worst rail)    1.14%               1.144%
Power, workload at TT          35.9 mW             36.0 mW
Placed cells                   71,676              71,987
drc markers (judged)           10 (M4.AUX.3)       0
=============================  ==================  ==================

The functional hold at SS fell from +48.0 to +11.7 ps because the scan
inputs now have a hold path (``scan_in[13]`` to a tree register's ``SI``);
the flow repaired those paths to its margin at FF. The worst IR node is the
tree store at (100.216, 148.224) um on both rails, with half the cuts on the
core grid's SRAM vias.

The scan ports' budget is an addition of the implementation: the
specification budgets no scan port, and the configuration's port entries
for ``scan_in*`` and ``scan_out*`` (half the period, functional mode) only
tighten its ``*`` entry. With the budget the views carry derated hold
tables at 15 of the 16 scan inputs and an early arc at every scan output.
``scan_in[15]``, whose chain holds the fabric flops, keeps
write_timing_model's hold value against ``hclk``, since its budget is on
``core_clk`` and the crossing into the fabric chain has no hold check.

6 tern_pair, T10
================

The tern_pair flow read E5's views and GDS. Its floorplan placed the
instances abutted, with every pin pair meeting:

.. code-block:: text

   floorplan.tcl: 259 abutted pin pairs, 16 nets between the macros routed
   floorplan.tcl: ring 8.640 um, macros at x 8.640 and 188.352, y 8.640, 730 ports placed (4 shared)

Detailed routing ended clean (46, 11, 11, 0) with 9,659 um of wire.
``signoff run signoff/tern_pair.toml`` after tern_sa's run (32 minutes):

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 27 s
           fail SS: 259 of 1756 loaded nets have no or partial parasitics (unrouted or open?): link_ack, ...
   OPEN  slack        25 of 30 items passed, 28 s
           fail output_setup/func/SS: -0.20346 ns (at least 0), instance0/xw_out_live to xw_out_live; 129 of 343 endpoints miss
           fail hold/func/SS: -0.20156 ns (at least 0), load_out_ready to instance1/load_out_ready; 361 of 636 endpoints miss
           fail hold/func/FF: -0.15716 ns (at least 0), load_in_data[99] to instance0/load_in_data[99]; 361 of 636 endpoints miss
   PASS  ir           2 of 2 items passed, 387 s
   PASS  lvs          7 of 7 items passed, 520 s
   PASS  mutants      2 of 2 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 1338 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN tern_pair (not signed off): 25 passed; open: parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record

Both open checks are the ``tool:`` rows, tried again with signoff 1.6d.
The slack items that fail are port-budget paths, which sign-off counts
from the clock port, since every register of tern_pair lies in a hardened
instance, and ``at_mean_arrival`` leaves macros out. Every path between the
instances passes (setup +327.8 ps at SS, hold +80.2 ps at FF in the scan
modes). The 259 unextracted nets are those of the abutted pin pairs. The
static IR drop is 0.317% on VDD and 0.319% on VSS (limit 0.5%), and the
mutants 86.7% and 95%, with the same survivors (9, 23, 24, 28 and 94) as the
earlier run with the ``ends`` case.

7 Own checks and flat timing
============================

``make -k own_checks`` in the clean checkout after both runs:

.. code-block:: text

   XCHECK PASS: 472 core-clock samples, 2 reads, every control output known
   SCAN_SHIFT PASS: 16 chains shifted over 586 cycles
   VT_SHARE PASS: SLVT 18.54% of 71987 cells, limit 25.0%
   CLOCK_TREE PASS: insertion 245.8 ps, skew 46.2 ps over 7823 registers
   PASS  utilization   54.4% (cells 8344 um2, SRAMs 7225 um2, core 177.55 x 161.19 um), limits 48 to 62%
   check_floorplan: all checks passed on build/tern_sa/placed.odb
   check_supply: all checks passed on build/tern_sa/placed.odb

``make flat_timing`` compared 1,280 instance pins:

.. code-block:: text

   1280 pins compared, largest difference 12.7 ps, limit 10.0 ps
   FAIL: instance0/scan_out[15]: hold differs by 12.7 ps
   FAIL: instance1/scan_in[15]: hold differs by 12.7 ps
   Worst register-to-register slack at SS: setup 59.3 ps, hold 46.6 ps
   FLAT_TIMING FAIL SS (2 failures)
   Worst setup slack of the top's inputs at SS: 16.3 ps
   Worst hold slack of the top's inputs at SS: 75.3 ps
   FLAT_TIMING PASS SS
   1280 pins compared, largest difference 10.4 ps, limit 10.0 ps
   Worst register-to-register slack at FF: setup 511.2 ps, hold 10.3 ps
   FLAT_TIMING FAIL FF (2 failures)
   Worst hold slack of the top's inputs at FF: 23.1 ps
   FLAT_TIMING PASS FF

The scan budgets took the pin checks that miss from 20 at SS and 18 at FF
(T7) to 2 at each corner. The two left are the link of the fabric scan
chain, whose ports are budgeted on ``core_clk`` while its flops run on
``hclk``, so the views keep write_timing_model's hold value at
``scan_in[15]``. A budget on ``fabric_clk`` for those two ports is the fix,
and it changes the flow's SDC.

The fix was tried on T10's data without a new layout. In a scratch clone
the functional SDC gave the ports of chain 15 their budget on
``fabric_clk``, the SS and FF Liberty views were written from E5's database
and SPEF with it, and ``make flat_timing`` compared them with the same flat
netlists and parasitics:

.. code-block:: text

   1280 pins compared, largest difference 4.9 ps, limit 10.0 ps
   FLAT_TIMING PASS SS
   1280 pins compared, largest difference 3.4 ps, limit 10.0 ps
   FLAT_TIMING PASS FF

The change to ``tern_common.sdc`` replaces the one budget of the scan ports
by two:

.. code-block:: tcl

   set scan_ports [dict create core_in {} core_out {} fabric_in {} fabric_out {}]
   foreach port [concat [get_ports -filter "direction == input" scan_in*] [get_ports scan_out*]] {
     regexp {^scan_(in|out)\[(\d+)\]$} [get_full_name $port] -> side chain
     set domain [expr {$chain == $fabric_scan_chain ? "fabric" : "core"}]
     dict lappend scan_ports ${domain}_$side $port
   }
   set_port_budget $core_outside   $core_period   $scan_port_share \
     [dict get $scan_ports core_in] [dict get $scan_ports core_out]
   set_port_budget $fabric_outside $fabric_period $scan_port_share \
     [dict get $scan_ports fabric_in] [dict get $scan_ports fabric_out]

with ``set fabric_scan_chain 15`` in ``tern_sa_func.sdc``. It is not
committed, because the SDC is an input of every flow stage and the
delivered layout would no longer follow from the committed files. It lands
with the next layout run, together with the removal of the crossing entry
for ``scan_out[15]``.

The flat session used to fail on the whole design's slack, which includes
the top's port budgets counted from the ideal clock edge (-203.2 ps of
output setup at SS), the same paths as the ``tool:`` row. It now judges the
paths from registers to registers and to the SRAM inputs, and reports the
port paths, which the ports session judges from the instances' registers
(commit 1dc3b2b). The first run of ``own_checks`` under the old
rule failed on those paths as well as on the two pins. A copy of the script
with 40 ps more hold uncertainty in the flat session alone was run once at
FF, and the new rule failed as it should:

.. code-block:: text

   Worst register-to-register slack at FF: setup 511.2 ps, hold -19.7 ps
   FAIL: flat register-to-register hold slack is -19.7 ps

8 Benches and models
====================

The reset threshold runs of the tern_sa bench (``+fabric_reset_cycles=N``
with ``+test=fabricreset``, ``+core_reset_ns=T`` with ``+test=corereset``,
13 seeds each, built as sign-off builds them, with ``TERN_SYNC_LATEST``)
gave the results in the following table.

===========  ================  =================  ====================
Reset        At the minimum    One cycle short    Threshold
===========  ================  =================  ====================
``hresetn``  4 cycles: pass    3 cycles: fail     fails at 3 only
``rst_n``    23.331 ns: pass   19.998 ns: pass    15.55 ns pass, 15.54 ns fail
===========  ================  =================  ====================

``make model`` gave 199,500 states for the host crossing and 957,081 for
the link, no error. ``make model_events`` ran the ten event runs of the
link model with no error, the longest 234 s (``pause``) and 218 s
(``enable``) beside the sign-off runs.

9 Not checked
=============

The drc deck ran on 62 of tern_sa's 306 windows and 145 of tern_pair's 722.
The two scan link pins of section 7 stay open.
