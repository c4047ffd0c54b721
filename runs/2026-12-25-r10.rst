=====================================================
One-chain full pass, runs R9, R10, E4 and T9
=====================================================

1 Runs
======

R9 took the one-chain RTL (f15c3c1) through synthesis, the floorplan,
placement, the tree and global routing in the development build, and was
stopped at the start of detailed routing so that the whole pass could run
from a clean checkout. R10 is that pass: ``make -k signoff`` in a fresh clone
of commit 95ebfce (RTL b06027d), advanced by pulls to 5f0fac0 before sign-off (benches, Makefile and documents only, no flow input), with ``build/`` linked to a folder of its
own and 8 threads for every flow step. A first clean start from b06027d was
stopped after placement, because its synthesis keep rule, written with braces,
had kept no register, and 18 registers were merged (corrected in 95ebfce).

2 Synthesis to global routing
=============================

Synthesis gave 58,676 cells with the four SRAMs and 14,762.3 um2 of Liberty
area (R9: 58,663 and 14,761.6 um2), 7,653 um2 of it standard cells. R9's
synthesis is the one from which the outline was derived (the Tern-SA macro
specification, section 5.1). After detailed placement the own floorplan
check read:

.. code-block:: text

   PASS  utilization   54.4% (cells 8343 um2, SRAMs 7225 um2, core 177.50 x 161.19 um)
   check_floorplan: all checks passed on build/tern_sa/placed.odb

The tree stage found 8,123 endpoints under the 22 ps hold margin and placed
10,813 hold buffers (R9: 8,325 and 11,221). The own clock tree check on the
tree stage's database, with wires estimated from placement:

.. code-block:: text

   earliest        219.5 ps  exchange/held_beta[0][5]$_DFFE_PP_/CLK
   latest          277.4 ps  chains[0].chain/walker/product_carry[45]$_DFF_P_/CLK
   insertion       254.7 ps  (limit 350)
   skew             57.9 ps  (limit 80)

Global routing had no overflow (22.97% of the resources used, 518,839 um of
wire). Repair after it found no setup violation and 191 hold endpoints, mended
with 234 buffers. ``signoff run --early`` passed on the placed database of
tern_sa (4 checks) and on the synthesized tern_pair (3 checks).

3 Detailed routing and ECO
==========================

Detailed routing (8 threads) took 38 min 2 s at a peak of 25.3 GB and ended
with no violation (15,470 after the first pass, 2,042 after the second,
then 9, 7, 6, 6 and 0), with 408,176 um of wire. The ECO stage (E4) read
the routed database's own extracted parasitics:

.. code-block:: text

   worst slack max 46.1
   worst slack min 3.1
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   worst slack min 8.5
   eco: 1 cells added, moved or resized, 2 nets to reroute

and its detailed route ended with no violation (28 after the first pass).

The own checks on the ECO stage's database, from ``make checks
check_floorplan check_supply`` in the same checkout:

.. code-block:: text

   XCHECK PASS: 472 core-clock samples, 2 reads, every control output known
   SCAN_SHIFT PASS: 16 chains shifted over 586 cycles
   VT_SHARE PASS: SLVT 18.63% of 71676 cells, limit 25.0%
   CLOCK_TREE PASS: insertion 243.6 ps, skew 58.5 ps over 7823 registers
   check_floorplan: all checks passed on build/tern_sa/placed.odb
   check_supply: all checks passed on build/tern_sa/placed.odb

4 A stop in the clean checkout
==============================

After the views were written, ``make -k signoff`` was stopped, and
``make signoff_sa`` and ``make pair_final`` were started as two make
processes side by side, to run tern_sa's sign-off and tern_pair's flow at
the same time. Both evaluated the stage hashes of tern_sa at once, and the
rule that compares a new hash with the old one raced: both printed
"synth: inputs changed" although no input had changed, and one removed the
synthesis results (``clean_synth``) before both were stopped. The hashes
were compared by hand with the stamps of the finished stages and were equal,
the stamps' times were set back, and the synthesis step alone was run again.
It gave the same 58,676 cells and 14,762.320860 um2. The sign-off and the
tern_pair flow were then run by one make with two jobs (``make -j2 -k
signoff_sa pair_final SIGNOFF_FLAGS=--record``). The stage hash rules are
not safe for two make processes in one build folder, and the flow says
nothing to stop it.

5 Sign-off of tern_sa
=====================

``signoff run signoff/tern_sa.toml -j 8 --out build/signoff/tern_sa
--record`` on the ECO stage's database, in the clean checkout (23 minutes):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 283 s
   PASS  clocks       12 of 12 items passed, 606 s
   PASS  ir           2 of 2 items passed, 1006 s
   PASS  gatesim      24 of 24 items passed, 1134 s
   FAIL  drc          3 of 4 items passed, 1180 s
           fail rule/M4.AUX.3: 10 of 'M4 may not bend' at (147.07, 162.10) in tern_sa, (147.29, 162.10) in tern_sa, (102.73, 162.10) in tern_sa and 7 more; stock blocks have none
   PASS  mutants      2 of 2 items passed, 1348 s
   SIGNOFF FAIL tern_sa (not signed off): 26 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable because the clean checkout has no lock folder
beside it; CI compares the lock. The record check wrote the run's 17 main
figures to ``runs/signoff.csv``, which replaces the two-chain figures. The
figures are given in the following table, against those of the two-chain
sign-off (E2).

=============================  ==============  ==============
Figure                         E2, two chains  E4, one chain
=============================  ==============  ==============
Setup slack, func, SS          +29.0 ps        +46.1 ps
Hold slack, func, FF           +12.6 ps        +8.2 ps
Clock latency, skew            270.4, 70.3 ps  225.6, 51.9 ps
Port register skew             43.2 ps         22.0 ps
Static IR drop (worst rail)    1.36%           1.14%
Power, workload at TT          54.5 mW         35.9 mW
Synthesized cells              102,148         58,672
Die area                       42,113 um2      29,347 um2
Mutants (all, control)         96.7%, 100%     93.3%, 90%
=============================  ==============  ==============

The ten drc markers are the corners of five M4-M5 supply vias on the top
M4 supply pin of two SRAMs, each within 4 um of the SRAM's signal-pin edge:
one core-grid via on coupling store 1 (147.07 to 147.29 um) and four
macro-grid vias on the tree store (100.57 to 103.93 um), all at the pin's
top edge, 162.096 um. The other vias on the same pins pass. Which shape the
via's M4 enclosure merges with was not read. A trial ECO script that removed
every supply via within 0.3 um of an SRAM's north edge took 24 vias, among
them ones that pass and that may be the only via of the top VSS pin, so it
was not kept. The cause is to be read in the drc window's GDS before a fix.

6 tern_pair, T9
===============

The tern_pair flow stopped in its floorplan:

.. code-block:: text

   Error: macro_place.tcl, 6 floorplan.tcl: xe_in_ack (M4 188.298 58.848 58.872) does not meet xw_out_ack (M4 188.304 58.848 58.872)

Instance 1 was placed 6 nm east of instance 0's east edge. The tern_sa
outline is 179.658 um wide, which is not a whole multiple of the 8 nm step to
which the macro placement of the top snaps (the two-chain outline, 215.136
um, was). A core of 3,288 sites (177.552 um, die 179.712 um) is a multiple
and keeps 52.0% utilization, but it needs tern_sa rebuilt from the
floorplan. tern_pair was therefore not laid out, and its sign-off, the
views-against-flat comparison (``make flat_timing``) and the two ``tool:``
rows were not run again on the one-chain layout.

7 Not checked
=============

The views of E4 were written but not compared with flat timing. tern_pair
has no layout. The drc markers' cause was not read in the GDS.


