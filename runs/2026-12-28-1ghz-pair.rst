==================================================================
The 1.0 GHz grade on the repaired RTL: runs K2, E14, E15, T20, T21
==================================================================

1 Runs
======

``make signoff`` builds and signs off both grades. At commit 6a59530 the
pending list held rows for ``tern_pair`` alone, so the 1.0 GHz pair failed
on the same two items as the 900 MHz pair, and the 1.0 GHz instance had
neither committed views nor recorded figures. These runs lay out the
1.0 GHz grade from that commit, as ``make signoff`` does, and sign off both
of its levels. The 900 MHz grade was not laid out again; its figures stay
those of R19, E13 and T19 (``runs/2026-12-26-repair.rst``).

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - Commands (from the project's root, ``build/`` a link to an empty
       folder, seven threads)
     - Result
   * - K2
     - ``make GRADE=1ghz finish``, ``make GRADE=1ghz -j2 eco``, the three
       view SPEF files with ``-j3``, ``make GRADE=1ghz -j4 views``,
       ``make GRADE=1ghz release_grade RELEASE_RUN=K2`` and
       ``make GRADE=1ghz pair_final``, at 6a59530
     - the 1.0 GHz instance routed clean through its ECO, its views,
       release package and pair
   * - E14
     - ``signoff run signoff/tern_sa_1ghz.toml -j 7 --out
       build/signoff/tern_sa_1ghz``
     - SIGNOFF FAIL on ``record`` alone
   * - E15
     - the same with ``--record``, with ``views_1ghz/`` holding K2's views
     - SIGNOFF PASS tern_sa_1ghz
   * - T20
     - ``signoff run signoff/tern_pair_1ghz.toml --only timing -j 4 --out
       build/signoff/t20_timing``, beside E15
     - fails on ``parasitics`` and ``slack``, the items of the tool rows
   * - T21
     - ``signoff run signoff/tern_pair_1ghz.toml -j 7 --out
       build/signoff/tern_pair_1ghz --record``, after E15, with the two new
       rows in ``signoff/pending``
     - SIGNOFF OPEN tern_pair_1ghz, on exactly the two new rows
   * - 
     - ``make -k GRADE=1ghz own_checks`` after T21, and ``make GRADE=1ghz
       images``
     - every own check passes

The three make calls of the view stage and the pair flow ran one after the
other where ``make signoff`` runs them as one make; the targets and their
inputs are the same. A first instance sign-off, started before
``views_1ghz/`` existed, was stopped after seven minutes, once its
``rebuilt`` check had failed on the missing ``views_1ghz/tern_sa.lef``.

2 K2: layout and ECO
====================

K2's flow from synthesis to the GDS stream of the routed database took
68 minutes. Global routing ended with setup +10.2 ps and hold +7.9 ps on
estimated parasitics after hold repair had placed 1,182 hold buffers, and
detailed routing ended with no violation. With the extracted parasitics of
the routed database the ECO read setup +27.3 ps and hold -1.9 ps, and it
repaired hold alone:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   worst slack max 27.3
   worst slack min 5.1
   eco: 7 cells added, moved or resized, 14 nets to reroute
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 routing violations

``repair_design`` found nothing to repair, so K1's slew buffer on a
79-pin net and the DRT-1231 stop that followed it did not arise, and the
route's first attempt ended clean. The picture of the routed instance is
``runs/images/tern_sa_1ghz_final.png``; ``tern_sa_1ghz_placed.png``,
``tern_pair_1ghz_placed.png`` and ``tern_pair_1ghz_final.png`` were written
from K2 by ``make GRADE=1ghz images``.

3 E14 and E15: tern_sa_1ghz
===========================

E14 failed on one check, which compares the run's figures with
``runs/signoff.csv``:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tern_sa_1ghz: run once with --record, and commit it
   SIGNOFF FAIL tern_sa_1ghz (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

E15 repeated it with ``--record``, which wrote the level's 17 figures to
``runs/signoff.csv``, and with ``views_1ghz/`` holding K2's release views
(LEF, Liberty at SS, TT and FF, SDC of the three modes, each file as
``make GRADE=1ghz release_grade`` wrote it, and the manifest written for
run K2):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 62 of the die's 306 windows; --seed draws others
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tern_sa_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

E14's and E15's figures are equal. From E15's ``report.json``:

=====================================  ==========================================================
Figure                                 E15
=====================================  ==========================================================
Setup, func                            +27.6 ps SS (``xw_in_energy[3]``), +124.1 ps TT, +176.3 ps FF
Hold, func                             +12.6 ps SS, +11.8 ps TT, +4.8 ps FF
Setup and hold, shift and capture      setup +4.56 ns SS; hold +23.9 ps SS, +4.8 ps FF
Clock                                  mean arrival 223.6 ps at SS, skew 45.8 ps, slew 45.6 ps at TT,
                                       port register skew 22.4 ps at SS
Cells                                  58,948 synthesized, 54,860 logic, 62,062 placed
Outline                                179.712 x 163.35 um, 29,356 um2, 56.0% routed
Power, TT, workload                    39.8 mW, 0.76 mW of it leakage, 24.0 mW SRAM (estimate)
IR drop                                1.270% VDD, 1.139% VSS
Routing, drc, LVS                      0 violations; 0 markers on 62 of 306 windows; 7 of 7
Bench, coverage, mutants               16 of 16; 97.9% lines, 97.0% branches; 100% and 95%
Flip rate                              37.4 million a second, 25 cycles a step
=====================================  ==========================================================

4 T20 and T21: tern_pair_1ghz
=============================

T20 gives the five slack items and three parasitics items of the issue,
with the same figures:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
     fail SS: 259 of 1756 loaded nets have no or partial parasitics (unrouted or open?): link_ack, ...
   FAIL  slack        25 of 30 items passed
     fail output_setup/func/SS: -0.17655 ns (at least 0), instance0/xw_out_step[1] to xw_out_step[1]; 129 of 343 endpoints miss, by 19.14 ns in all
     fail hold/func/SS: -0.20494 ns (at least 0), load_in_data[2] to instance0/load_in_data[2]; 357 of 638 endpoints miss, by 47.8 ns in all
     fail output_setup/func/TT: -0.049393 ns (at least 0), instance0/xw_out_step[1] to xw_out_step[1]; 129 of 343 endpoints miss, by 3.68 ns in all
     fail hold/func/TT: -0.17123 ns (at least 0), load_in_data[2] to instance0/load_in_data[2]; 363 of 638 endpoints miss, by 42.47 ns in all
     fail hold/func/FF: -0.15493 ns (at least 0), load_in_data[2] to instance0/load_in_data[2]; 363 of 638 endpoints miss, by 40.12 ns in all

These are the two faults of the 900 MHz pair's ``tool:`` rows, at the
1.0 GHz grade:

* The top's port budgets count from the mean clock arrival at registers
  outside macros. All of ``tern_pair_1ghz``'s registers lie in its two
  hardened instances, so they count from the clock port, 223.6 ps (E15's
  mean arrival at SS) ahead of the registers from which the Tern-SA macro
  specification, section 5.4, measures them. Output setup at SS misses by
  176.6 ps at ``xw_out_step[1]``, where the instance's own output check,
  counted from its registers' mean arrival, passes by 164.6 ps in E15, and
  input hold misses by 204.9 ps at ``load_in_data[2]``.
* The 259 nets between the abutted instances have no wire, since their
  pins touch, and the check reads them as unextracted. The pair's
  floorplan script found 259 abutted pin pairs on equal layers and
  offsets (``floorplan.tcl: 259 abutted pin pairs, 16 nets between the
  macros routed``), and routing counts them connected.

``signoff/pending`` now lists them as ``tern_pair_1ghz:slack`` and
``tern_pair_1ghz:parasitics``, ``tool:`` rows with these figures and the
stand-ins' (section 5). A row's key names the configuration's file, so the
rows of ``tern_pair`` do not cover ``tern_pair_1ghz``.

T21, the full sign-off after E15, read the two new rows and wrote the
level's 13 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the deck ran on 145 of the die's 722 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tern_pair_1ghz (not signed off): 26 passed; open: parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

Its slack and parasitics items are T20's. Everything else passes: LVS 7 of
7, IR drop 0.337% on both rails (limit 0.5%), power 79.9 mW at TT on the
load run, mutants 86.7% of 30 and 95% of 20 in control logic, coverage
97.7% of lines and 96.1% of branches, bench 16 of 16 and gatesim 24 of 24.
``levels`` reads E15's PASS.

5 Flat timing, the stand-in for the slack row
=============================================

``make -k GRADE=1ghz own_checks`` ran ``make flat_timing`` on T21's
netlists and SPEF, against K2's release views. An earlier run of the same
target on T20's outputs (``FLAT_PAIR_OUT=build/signoff/t20_timing``) gave
the same lines.

.. code-block:: text

   1280 pins compared, largest difference 3.2 ps, limit 10.0 ps
   FLAT_TIMING PASS SS
   1280 pins compared, largest difference 3.4 ps, limit 10.0 ps
   FLAT_TIMING PASS TT
   1280 pins compared, largest difference 3.3 ps, limit 10.0 ps
   FLAT_TIMING PASS FF
   Worst register-to-register slack at SS: setup 38.1 ps, hold 23.9 ps
   Worst register-to-register slack at TT: setup 299.3 ps, hold 11.9 ps
   Worst register-to-register slack at FF: setup 437.9 ps, hold 4.8 ps

Through the views the timer reads setup -176.6 ps and hold -204.9 ps at SS,
sign-off's figures, and the flat design -176.3 and -204.9 ps: both count
the port budgets from the clock port. The port-budget stage counts them
from the instances' registers, as the specification does, and passes at
every corner. Its worst figure at each corner, by direction:

======  ====================================  ====================================
Corner  Setup, from inputs / to outputs (ps)  Hold, from inputs / to outputs (ps)
======  ====================================  ====================================
SS      +1.4 (``xw_in_energy[3]``) / +143.0   +41.4 (``hresetn1``) / +102.3
TT      +103.7 / +196.1                       +26.3 / +68.3
FF      +161.1 / +224.5                       +16.3 / +48.7
======  ====================================  ====================================

The exchange input ``xw_in_energy[3]`` keeps +1.4 ps at SS, against the
+4.1 ps that V1 read on 1.1's pair at 1.000 ns; it is the path of E15's
worst setup endpoint, +27.6 ps inside the instance against its own
budget. ``load_out_ready`` keeps +77.0 ps at SS (V1: +11.2 ps). These are
the figures of the ``tern_pair_1ghz:slack`` row, and DR-33's cover.

6 Own checks on K2
==================

``make -k GRADE=1ghz own_checks`` ran after T21 and exited 0; an earlier
run of the checks that read the layout alone, beside E15, gave the same
lines.

.. code-block:: text

   SCAN_SHIFT PASS: 16 chains shifted over 586 cycles
   VT_SHARE PASS: SLVT 23.90% of 62062 cells, limit 25.0%
   CLOCK_TREE PASS: insertion 241.3 ps, skew 52.0 ps over 7823 registers, SRAM clock pins 35.5 to 58.2 ps ahead
   check_floorplan: all checks passed on build/tern_sa_1ghz/placed.odb
   check_supply: all checks passed on build/tern_sa_1ghz/placed.odb
   HOLD_BUFFERS PASS: 1189 hold buffers, limit 3000

The hold buffers are 1,182 after global routing and 7 in the ECO.

7 Not run and still open
========================

* The 900 MHz grade was not laid out again, so ``make signoff`` was not
  run as one command, and no fresh clone ran it. Its 1.0 GHz half was run
  as section 1 lists.
* ``make lef_compare`` fails on the committed LEFs of the two grades
  (``LEF_COMPARE FAIL: 30 differences``). SIZE, pins and layers are equal;
  the obstruction of each of the 15 layers reaches 162.599 um in R19's LEF
  and 162.779 um in K2's, of the 163.35 um outline height, since
  ``write_abstract_lef -bloat_occupied_layers`` obstructs the extent of
  each layer's shapes. ``make signoff`` runs the same comparison on the two
  release LEFs, so it fails on it too. The LEF header of
  ``scripts/release.py`` says that the whole outline is obstructed, which
  neither LEF does; the header is part of the committed views of both
  grades and was left unchanged.
* The 1.0 GHz margins are thin: functional hold +4.8 ps at FF in E15, and
  +1.4 ps of input setup at ``xw_in_energy[3]`` at SS in the stand-in.
* drc ran on sign-off's draw of windows: 62 of 306 at ``tern_sa_1ghz``,
  145 of 722 at ``tern_pair_1ghz``.
* ``make drc_seeds``, which draws further windows, was not run on K2.
* The release run of 1.2 has not been made.
