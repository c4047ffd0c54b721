===================================================
Release 1.0, runs R13, E7 and T12, and drc seeds
===================================================

1 Runs
======

R13 is the release run of Tern-SA release 1.0: ``make -k -j2 signoff
SIGNOFF_FLAGS=--release RELEASE_RUN=R13`` in a fresh clone of commit 0aef31c
(RTL b06027d), with ``build/`` linked to a folder of its own, 8 threads for
every tern_sa flow step and 4 for tern_pair's. The clone's parent folder
held a link to the locked files, so that sign-off's ``lock`` check compared
them instead of reporting it not applicable. It ran from 12:15 to 14:35.
Nothing was pulled into the clone during the run.

Against R12, the run's inputs changed as follows. No flow input of tern_sa
changed.

* The locked limits of tern_sa gained the goal ``die_area_um2`` of at most
  29,400 um2, copied unchanged.
* ``make release`` (``flow/release.mk``, ``scripts/release.py``) packs the
  GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner and SDC by
  mode into ``build/release`` with a manifest. The LEF, Liberty and SDC are
  committed in ``views/`` with a header naming their generator, and
  ``signoff/tern_sa.toml`` names them under ``[[rebuilt]]``.
* The tern_pair flow, its sign-off and ``make flat_timing`` read the
  packed views and GDS instead of ``build/views``.
* ``make flat_timing`` runs TT beside SS and FF.

E7 is tern_sa's sign-off on the ECO stage of R13, and T12 tern_pair's on its
own layout of R13, both with ``--release``.

2 Flow
======

Every stage of tern_sa repeated R12 byte for byte: the databases from the
floorplan to the final one (``2_floorplan.odb`` to ``6_final.odb``) and the
GDS have the same MD5 sums as in R12. The tree stage found 8,278 endpoints
under the hold margin and placed 11,214 hold buffers, and the repair after
global routing found 234 endpoints and placed 254 more:

.. code-block:: text

   [INFO RSZ-0046] Found 8278 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11214 hold buffers.
   [INFO RSZ-0046] Found 234 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 254 hold buffers.

Detailed routing took 42 min 53 s at 25.6 GB peak, longer than R12's 30 min
because five drc runs of section 6 shared the machine, and ended clean after
seven passes (15,274, 2,000, 1,334, 133, 9, 9, 0). The ECO stage read
``worst slack max 42.4`` and ``worst slack min 6.6`` and changed one cell:

.. code-block:: text

   eco: 1 cells added, moved or resized, 2 nets to reroute
   eco: 0 routing violations

The views wrote 1,308 derated setup and hold tables and 309 early
clock-to-output arcs at each corner. The tern_pair layout of T12 is also
byte for byte that of T11 (the same MD5 sums from ``3_place.odb`` to the
GDS): the header lines that the release package adds to the views change
nothing in it.

3 Release package
=================

``make release`` wrote the package and its manifest:

.. code-block:: text

   release: manifest of 12 files written for run R13

Every size and SHA-256 of the manifest equals those of the package built
from R12's database before the release commit, which ``views/manifest.tsv``
held at 0aef31c; the GDS checksum repeated (105,813,924 bytes,
``22031b77...``). The three SPEF files have one checksum, because ASAP7's
single set of extraction rules gives every corner the same parasitics and
the package empties their ``*DATE`` line. The manifest of R13 is committed
in ``views/manifest.tsv`` and its rows are given in the Tern-SA release
notes. ``make images`` on the release build gave pictures byte for byte
equal to the committed ones.

4 Sign-off of tern_sa at the release
====================================

``signoff run signoff/tern_sa.toml -j 8 --out build/signoff/tern_sa
--release`` on the ECO stage's database (17 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        48 of 48 items passed, 490 s
   PASS  drc          3 of 3 items passed, 895 s
           note: the deck ran on 62 of the die's 306 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1004 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tern_sa: 30 passed; not applicable: frozen, antenna, levels, faults

The ``rebuilt`` items held each committed view to the package just built:

.. code-block:: text

   pass views/tern_sa.lef: equals build/release/tern_sa.lef
   pass views/tern_sa_ff.lib: 0 entries differ from build/release/tern_sa_ff.lib
   pass views/tern_sa_ss.lib: 0 entries differ from build/release/tern_sa_ss.lib
   pass views/tern_sa_tt.lib: 0 entries differ from build/release/tern_sa_tt.lib
   pass views/tern_sa_capture.sdc: equals build/release/tern_sa_capture.sdc
   pass views/tern_sa_func.sdc: equals build/release/tern_sa_func.sdc
   pass views/tern_sa_shift.sdc: equals build/release/tern_sa_shift.sdc

and the goals:

.. code-block:: text

   pass bench_max_step_cycles: 26 (at most 32)
   pass chain_flip_rate_mhz: 33.697 (at least 28)
   pass die_area_um2: 29356 (at most 29400)

Every figure of the report equals E6's except the simulator's run time. The
mutants count by the design's own bench, as at any run of this
configuration, which lists no other: 93.3% and 90%, with the survivors 4, 8,
106 and 107. The pending list holds no tern_sa row.

5 tern_pair at the release
==========================

``signoff run signoff/tern_pair.toml -j 8 --out build/signoff/tern_pair
--release`` after tern_sa's run:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 19 s
           fail SS: 259 of 1756 loaded nets have no or partial parasitics (unrouted or open?): link_ack, ... [open: tool: ...]
           fail TT: 259 of 1756 loaded nets ... [open: tool: ...]
           fail FF: 259 of 1756 loaded nets ... [open: tool: ...]
   FAIL  slack        25 of 30 items passed, 19 s
           fail output_setup/func/SS: -0.23029 ns (at least 0), instance0/xw_out_ack to xw_out_ack; 129 of 343 endpoints miss [open: tool: ...]
           fail hold/func/SS: -0.20264 ns (at least 0), load_out_ready to instance1/load_out_ready; 361 of 636 endpoints miss [open: tool: ...]
           fail output_setup/func/TT: -0.068225 ns (at least 0), instance0/xw_out_ack to xw_out_ack; 54 of 343 endpoints miss [open: tool: ...]
           fail hold/func/TT: -0.17085 ns (at least 0), load_in_data[81] to instance0/load_in_data[81]; 361 of 636 endpoints miss [open: tool: ...]
           fail hold/func/FF: -0.1624 ns (at least 0), load_in_data[98] to instance0/load_in_data[98]; 361 of 636 endpoints miss [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 495 s
   PASS  mutants      2 of 2 items passed, 996 s
   PASS  drc          3 of 3 items passed, 1093 s
           note: the deck ran on 145 of the die's 722 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL tern_pair (not signed off): 27 passed; failed: parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults

Every failing item is one of the two ``tool:`` rows of ``signoff/pending``
(``tern_pair:parasitics`` and ``tern_pair:slack``), which the release bars
do not let stand, and no other check or item fails. The figures are those of
T11. ``make signoff`` therefore ended with ``signoff tern_sa: exit 0``,
``signoff tern_pair: exit 1`` and make's error 2.

6 Own checks and flat timing
============================

The own checks ran after both sign-off runs:

.. code-block:: text

   XCHECK PASS: 472 core-clock samples, 2 reads, every control output known
   RESET_MIX PASS: rst_n 23.331 ns passes and 17.716 ns fails in 13 seeds each, acknowledge synchronizer at 2 edges rising and 3 falling
   SCAN_SHIFT PASS: 16 chains shifted over 586 cycles
   VT_SHARE PASS: SLVT 18.50% of 72133 cells, limit 25.0%
   CLOCK_TREE PASS: insertion 246.7 ps, skew 47.9 ps over 7823 registers
   check_floorplan: all checks passed on build/tern_sa/placed.odb
   check_supply: all checks passed on build/tern_sa/placed.odb

``make flat_timing`` compared the 1,280 instance pins of tern_pair through
the release views with flat timing of both netlists at three corners:

.. code-block:: text

   1280 pins compared, largest difference 4.9 ps, limit 10.0 ps
   Worst register-to-register slack at SS: setup 62.8 ps, hold 46.3 ps
   FLAT_TIMING PASS SS
   1280 pins compared, largest difference 4.1 ps, limit 10.0 ps
   Worst register-to-register slack at TT: setup 366.6 ps, hold 25.2 ps
   FLAT_TIMING PASS TT
   1280 pins compared, largest difference 3.4 ps, limit 10.0 ps
   Worst register-to-register slack at FF: setup 508.3 ps, hold 7.2 ps
   FLAT_TIMING PASS FF

The port-budget stage, the stand-in for ``tern_pair:slack``, counted from
the instances' registers:

===========  ===============  ================  ==============  ===============
Corner       Setup, inputs    Setup, outputs    Hold, inputs    Hold, outputs
===========  ===============  ================  ==============  ===============
SS           +6.4 ps          +95.1 ps          +76.1 ps        +108.5 ps
TT           +122.6 ps        +182.9 ps         +43.7 ps        +72.8 ps
FF           +189.4 ps        +229.5 ps         +21.0 ps        +50.1 ps
===========  ===============  ================  ==============  ===============

TT was compared for the first time; the same comparison on T11's data
before the release commit gave the same 4.1 ps.

7 drc on further seeds
======================

The drc check runs the deck on a draw of the die's windows that favours
windows with more signal wire. Five further seeds at each level ran beside
the release run, each into its own folder, as ``make drc_seeds`` runs them
(``signoff run signoff/NAME.toml --only drc --seed N --out
build/signoff/drc_NAME_seedN -j 4``, N from 1 to 5), on the GDS of R12 and
T11, which section 2 shows to be byte for byte those of R13 and T12. Each
ended in ``PASS  drc  3 of 3 items passed`` with no marker, in 549 to 758 s
for tern_sa and 20 to 22 minutes for tern_pair. ``scripts/drc_windows.py``
read the window files of each run with the default-seed run of the same
GDS:

.. code-block:: text

   tern_sa: 62 windows, 62 not drawn before, drc pass, 0 markers
   drc_tern_sa_seed1: 62 windows, 40 not drawn before, drc pass, 0 markers
   drc_tern_sa_seed2: 62 windows, 27 not drawn before, drc pass, 0 markers
   drc_tern_sa_seed3: 62 windows, 25 not drawn before, drc pass, 0 markers
   drc_tern_sa_seed4: 62 windows, 22 not drawn before, drc pass, 0 markers
   drc_tern_sa_seed5: 62 windows, 9 not drawn before, drc pass, 0 markers
   distinct windows in all: 185 of the die's 306 (60.5%)

   tern_pair: 145 windows, 145 not drawn before, drc pass, 0 markers
   drc_tern_pair_seed1: 145 windows, 106 not drawn before, drc pass, 0 markers
   drc_tern_pair_seed2: 145 windows, 83 not drawn before, drc pass, 0 markers
   drc_tern_pair_seed3: 145 windows, 57 not drawn before, drc pass, 0 markers
   drc_tern_pair_seed4: 145 windows, 54 not drawn before, drc pass, 0 markers
   drc_tern_pair_seed5: 145 windows, 43 not drawn before, drc pass, 0 markers
   distinct windows in all: 488 of the die's 722 (67.6%)

After the release run, ``make drc_seeds_tern_sa DRC_SEEDS="6 7 8 9 10"
DRC_THREADS=8`` ran five more seeds on the release build itself (about six
minutes each, no marker), and the script then read all eleven runs of
tern_sa:

.. code-block:: text

   rel/build/signoff/drc_tern_sa_seed6: 62 windows, 5 not drawn before, drc pass, 0 markers
   rel/build/signoff/drc_tern_sa_seed7: 62 windows, 6 not drawn before, drc pass, 0 markers
   rel/build/signoff/drc_tern_sa_seed8: 62 windows, 2 not drawn before, drc pass, 0 markers
   rel/build/signoff/drc_tern_sa_seed9: 62 windows, 5 not drawn before, drc pass, 0 markers
   rel/build/signoff/drc_tern_sa_seed10: 62 windows, 7 not drawn before, drc pass, 0 markers
   distinct windows in all: 210 of the die's 306 (68.6%)

No run found a marker, and the whole die is not claimed at either level:
tern_sa's runs drew 210 of its 306 windows and tern_pair's 488 of 722. Of
tern_sa's 96 windows not drawn, 58 lie at least half over an SRAM, whose
layout is a black box of LEF pins, 20 on the die's edge, and the other 18
beside the SRAMs' south and inner edges, where there is little signal wire
for the draw to favour. The SRAM shares were computed from the SRAMs'
placed outlines in the ECO database and are not an output of the script.

``scripts/drc_windows.py`` finds each window as the square of the die's
10 um grid that holds the centres of most of its small shapes. Earlier
versions, which located the window from its layers' bounding boxes, found
no window in one file at tern_sa's west edge and mapped two windows of one
tern_pair run to one square, because each window file also holds the
nearest tap cell; the script reports such a clash and fails, and the
version above gave none. It was seen to fail on a run folder without
window files and on two runs with different counts of the die's windows.

8 Not checked
=============

The windows of section 7 not drawn were not checked at either level, and
tern_pair had no seed beyond the fifth (a run of five more was started on
the release build and stopped before its first seed ended). The link model
was not run again (its results stand in R12). ``.ci/run`` passed on a fresh
clone of ee261bf, the commit that first recorded this run, with an empty
HOME in 16 min 7 s. The gate-level runs of the sign-off do not include the
mixed-latency build of ``make reset_mix``.
