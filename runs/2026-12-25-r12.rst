==========================================================
Fabric scan chain on fabric_clk, runs R12, E6 and T11
==========================================================

1 Runs
======

R12 is ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 05a595e (RTL b06027d), with ``build/`` linked to a folder of its own
and 8 threads for every tern_sa flow step. It ran from 07:27 to 09:27. One
flow input changed against R11: the functional SDC budgets the scan ports of
chain 15, which holds the fabric flops, on ``fabric_clk`` (section 2).

Before tern_sa's sign-off began, the clone was advanced by pulls to 7d9143b
(the tern_sa bench's case CE-H8, ``make reset_mix``, the interface
specification and the pending list, no flow input). The link model's runs
of section 8 were made afterwards in the main work tree, from the model of
commit 4b0139e. The sign-off runs and
the own checks therefore judged the bench and the Makefile of 7d9143b. No
stage hash changed and nothing stopped.

2 The scan ports of the fabric chain
====================================

In R11 the views and flat timing differed by 12.7 ps (SS) and 10.4 ps (FF)
at the hold of the scan link ``scan_out[15]`` to ``scan_in[15]``, against
10 ps. Chain 15 holds the ``hclk`` flops of the fabric, but its ports were
budgeted on ``core_clk`` with the other chains, so the crossing into the
fabric chain had no hold check and the views kept write_timing_model's
underated hold value against ``hclk`` at ``scan_in[15]``.

``tern_common.sdc`` now sorts the scan ports by chain. The ports of
``$fabric_scan_chain`` (15, set in ``tern_sa_func.sdc``) take half the
``hclk`` period from the fabric flops' mean clock arrival, and the others
half the ``clk`` period as before. A scan port name that is not
``scan_in[N]`` or ``scan_out[N]`` stops the SDC. The listed crossing from
``host_ahb.write_data_pin[12]`` to ``scan_out[15]`` then matched nothing,
which sign-off fails, and was removed. On E5's netlist with the new SDC,
``signoff run --only crossings,sdc,constrained,exceptions`` passed (14, 30,
26 and 3 items) before the run was started; with the entry kept,
``crossings`` failed with "matches no crossing that an earlier entry has not
taken".

3 Synthesis to ECO
==================

Synthesis gave 58,672 cells and 14,762.320860 um2, the same as R11. The
flow's design area after placement was 15,638 um2 (55%). The tree stage
found 8,278 endpoints under the hold margin and placed 11,214 hold buffers
(R11: 11,211). Global routing had no overflow (522,953 um), and the repair
after it found no setup violation and placed 254 hold buffers (R11: 104).
Detailed routing took 30 min 13 s at 24.6 GB peak and ended clean after
seven passes (15,274, 2,000, 1,334, 133, 9, 9, 0), with 411,797 um of wire.
The ECO stage (E6) read:

.. code-block:: text

   worst slack max 42.4
   worst slack min 6.6
   eco: 1 cells added, moved or resized, 2 nets to reroute
   eco: 0 routing violations

and its detailed route ended clean (39, 21, 21, 0). The GDS is 105,813,924
bytes. It was not streamed a second time in this run.

4 Sign-off of tern_sa
=====================

``signoff run signoff/tern_sa.toml -j 8 --out build/signoff/tern_sa
--record`` on the ECO stage's database (about 17 minutes):

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 139 s
   PASS  slack        48 of 48 items passed, 219 s
   PASS  bench        16 of 16 items passed, 480 s
   PASS  clocks       12 of 12 items passed, 574 s
   PASS  sdc          30 of 30 items passed, 574 s
   PASS  ir           2 of 2 items passed, 657 s
   PASS  drc          3 of 3 items passed, 890 s
           note: the deck ran on 62 of the die's 306 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 909 s
   PASS  mutants      2 of 2 items passed, 1018 s
   SIGNOFF PASS tern_sa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable because the clean checkout has no lock folder beside
it; CI compares the lock. The record check wrote the run's figures to
``runs/signoff.csv``. The main figures are given in the following table,
against those of E5.

=============================  ==================  ==================
Figure                         E5                  E6
=============================  ==================  ==================
Setup slack, func, SS          +44.4 ps            +34.6 ps
Hold slack, func, SS and FF    +11.7, +10.3 ps     +40.9, +7.2 ps
Clock latency, skew            227.6, 40.1 ps      228.4, 42.5 ps
Clock slew at TT               52.0 ps             51.3 ps
Port register skew             22.1 ps             24.4 ps
Static IR drop (worst rail)    1.144%              1.144%
Power, workload at TT          36.0 mW             36.0 mW
Placed cells                   71,987              72,133
drc markers (judged)           0                   0
Mutants, all and control       93.3%, 90%          93.3%, 90%
=============================  ==================  ==================

The worst setup path is the input ``xw_in_beta[15]`` to
``exchange/west_beta[15]``, and the worst hold path at FF
``coupling_store/write_busy`` to the SRAM's ``we_in``. The functional hold at
SS rose from +11.7 to +40.9 ps, with its worst path now from ``scan_in[14]``
to a tree register's ``SI``. The repair after global routing placed 254
hold buffers against R11's 104. The mutant survivors are 4, 8, 106 and 107,
as in R11.

5 tern_pair, T11
================

The tern_pair flow read E6's views and GDS. Its floorplan placed the
instances abutted, with every pin pair meeting:

.. code-block:: text

   floorplan.tcl: 259 abutted pin pairs, 16 nets between the macros routed
   floorplan.tcl: ring 8.640 um, macros at x 8.640 and 188.352, y 8.640, 730 ports placed (4 shared)

Detailed routing ended clean (46, 11, 11, 0) with 9,660 um of wire.
``signoff run signoff/tern_pair.toml`` after tern_sa's run (14 minutes):

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 14 s
           fail SS: 259 of 1756 loaded nets have no or partial parasitics (unrouted or open?): link_ack, ...
   OPEN  slack        25 of 30 items passed, 16 s
           fail output_setup/func/SS: -0.23029 ns (at least 0), instance0/xw_out_ack to xw_out_ack; 129 of 343 endpoints miss
           fail hold/func/SS: -0.20264 ns (at least 0), load_out_ready to instance1/load_out_ready; 361 of 636 endpoints miss
           fail output_setup/func/TT: -0.068225 ns (at least 0), instance0/xw_out_ack to xw_out_ack; 54 of 343 endpoints miss
           fail hold/func/TT: -0.17085 ns (at least 0), load_in_data[81] to instance0/load_in_data[81]; 361 of 636 endpoints miss
           fail hold/func/FF: -0.1624 ns (at least 0), load_in_data[98] to instance0/load_in_data[98]; 361 of 636 endpoints miss
   PASS  ir           2 of 2 items passed, 271 s
   PASS  lvs          7 of 7 items passed, 351 s
   PASS  mutants      2 of 2 items passed, 735 s
   PASS  drc          3 of 3 items passed, 837 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN tern_pair (not signed off): 25 passed; open: parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record

Both open checks are the ``tool:`` rows, tried again with signoff 1.6d on
the new layout. The slack items that fail are port-budget paths, which
sign-off counts from the clock port, since every register of tern_pair lies
in a hardened instance and ``at_mean_arrival`` leaves macros out. The stand-in
of section 6 counts them from the instances' registers and passes. The 259
unextracted nets are those of the abutted pin pairs. The static IR drop is
0.334% on VDD and 0.338% on VSS (limit 0.5%), and the mutants 86.7% and 95%,
with the survivors 9, 23, 24, 28 and 94 as in T10.

6 Own checks and flat timing
============================

``make -k own_checks`` ran in the clean checkout after both sign-off runs:

.. code-block:: text

   XCHECK PASS: 472 core-clock samples, 2 reads, every control output known
   RESET_MIX PASS: rst_n 23.331 ns passes and 17.716 ns fails in 13 seeds each, acknowledge synchronizer at 2 edges rising and 3 falling
   SCAN_SHIFT PASS: 16 chains shifted over 586 cycles
   VT_SHARE PASS: SLVT 18.50% of 72133 cells, limit 25.0%
   CLOCK_TREE PASS: insertion 246.7 ps, skew 47.9 ps over 7823 registers
   PASS  utilization   54.4% (cells 8344 um2, SRAMs 7225 um2, core 177.55 x 161.19 um), limits 48 to 62%
   check_floorplan: all checks passed on build/tern_sa/placed.odb
   check_supply: all checks passed on build/tern_sa/placed.odb

``make flat_timing`` compared the 1,280 instance pins of tern_pair:

.. code-block:: text

   1280 pins compared, largest difference 4.9 ps, limit 10.0 ps
   Worst register-to-register slack at SS: setup 62.8 ps, hold 46.3 ps
   FLAT_TIMING PASS SS
   Worst setup slack of the top's inputs at SS: 6.4 ps
   Worst setup slack of the top's outputs at SS: 95.1 ps
   Worst hold slack of the top's inputs at SS: 76.1 ps
   Worst hold slack of the top's outputs at SS: 108.5 ps
   FLAT_TIMING PASS SS
   1280 pins compared, largest difference 3.4 ps, limit 10.0 ps
   Worst register-to-register slack at FF: setup 508.3 ps, hold 7.2 ps
   FLAT_TIMING PASS FF
   Worst setup slack of the top's inputs at FF: 189.4 ps
   Worst setup slack of the top's outputs at FF: 229.5 ps
   Worst hold slack of the top's inputs at FF: 21.0 ps
   Worst hold slack of the top's outputs at FF: 50.1 ps
   FLAT_TIMING PASS FF

The largest differences are those that the SDC was tried with on T10's data
(4.9 and 3.4 ps), and the views log no longer reports a scan input that
keeps write_timing_model's hold value. The results of the views against
flat timing are given in the following table.

===========  =====================  =====================
Run          Pins over 10 ps, SS    Pins over 10 ps, FF
===========  =====================  =====================
T7           20                     18
T10          2 (12.7 ps)            2 (10.4 ps)
T11          0 (4.9 ps largest)     0 (3.4 ps largest)
===========  =====================  =====================

The worst setup slack from the top's inputs at SS fell from +16.3 to
+6.4 ps, still passing.

7 Reset length of rst_n
=======================

The tern_sa bench gained case CE-H8 (``+test=staleack``, and inside
``+test=corereset``): a ``SCHEDULE_PERIOD`` write as the only access since
the toggles were aligned, ``rst_n`` falling at 16 positions an eighth of a
``clk`` period apart around the core's execution of the write, and a
4-cycle ``hresetn`` at 4 placements after the fall. After both releases the
register must read 0. With ``TERN_SYNC_LATEST`` alone the case passes even
at 17.716 ns.

The failure needs two changes of ``ack_sync`` with different latencies, a
fall at 3 edges and the next rise at 2. ``tb/tern_sa_sync_mix.sv``, bound
into a second build of the bench by ``make reset_mix``, gives the
acknowledge synchronizer exactly that and prints the latencies it measured
(a continuous force of the stage under Verilator 5.046 kept 3 edges, so it
forces a constant half a nanosecond after each ``hclk`` edge). It cannot be
listed in the sign-off bench, which allows 12 runs and no reference inside
the design. The results, seeds 1 to 13 unless stated:

==============  ==================  ===========  ================================
``rst_n``       Low ``hclk`` edges  Seeds        Result
==============  ==================  ===========  ================================
23.331 ns       7                   1 to 13      pass
19.998 ns       6                   1 to 13      pass
17.77 ns        6                   1, 7, 13     pass
17.76 ns        6                   1, 7, 13     fail
17.716 ns       6                   1 to 13      fail
==============  ==================  ===========  ================================

The failing line of seed 1:

.. code-block:: text

   FAIL at 4884.7 ns: core reset 8/8 clk after the write's second clk edge, hresetn driven at hclk edge 3: SCHEDULE_PERIOD after both releases, not 0 if the held write was performed again (024) expected 0, got 22222

Every failing run fails the same two trials (the fall at step 8, ``hresetn``
driven at ``hclk`` edge 3 or 4). The held write is performed again only when
``rst_n`` rises within one ``clk`` period of the sixth low ``hclk`` edge, so
a pulse of 6 full ``hclk`` periods passes. Both changes at 2 edges, or both
at 3, pass at 17.716 ns. ``make reset_mix`` was seen to fail with the
minimum set to 17.716 ns ("2 of 4 runs not as expected"). The host crossing
model with ``RST_N_EDGES`` at 6 reports its error on another path, in which
the core performs the stale request directly at its release, which the
design's two preparing cycles prevent.

8 Link model
============

The verifier is now built on one thread with unpacked states, no scalarset
schedules and ``cc -O3``. ``make model`` took 30 s for the link model (77 s
before on one thread), with the same 957,081 states and 1,919,880 rules,
and 1 s for the host crossing (199,500 states). The model gained a reset
position of its own and a window of host progress in which the reset can
happen, so that a reset with a pause or with ``RUN`` cleared at three
instances runs as splits (Tern-SA interface specification, section 6.5).
With the window at its default the ten earlier runs reach their earlier
state counts.

``make -k -j2 model_events`` ran the first 26 runs in the main work tree while
the layout records were written, two at a time, each on one thread. Every
run ended with no error. The longest were:

.. code-block:: text

   pause_reset0_pausing    6468327 states, 14828175 rules fired in 257s
   pause_reset1_before     5156215 states, 11086865 rules fired in 254s
   pause_reset2_before     4201158 states, 9169278 rules fired in 224s

Five splits were then added and run the same way: ``RUN`` cleared with a
reset of instance 0 or 2, before and after the write (110 s to 167 s, no
error), and ``pause_reset0_before``, which a trial on one thread had left at
6.69 million states when the limit stopped it. On four threads it ended with
no error:

.. code-block:: text

   rumur --threads 4 --deadlock-detection stuck --pack-state off --scalarset-schedules off --set-capacity 1073741824 build/model/exchange_link_pause_reset0_before.m ...
   6695234 states, 14423065 rules fired in 169s.

``make model_faults`` ran the 25 pairs then listed. All but one gave their
error, and the target failed on that one:

.. code-block:: text

   exchange_link_pause_reset0_after_keep_wait: no error reported (exit 0)
   make: *** [Makefile:107: model_faults] Error 1

A responder stuck in its wait after a reset of instance 0 leaves it once
instance 0 is started again, and the liveness check asks only for some
continuation that leaves the wait. The model gained an assertion that a
responder leaves its wait at the edge after it sees ``xw_in_live`` at 0,
which adds no state. ``make model`` then gave the same 957,081 states in
31 s with no error, and the fault failed:

.. code-block:: text

   Assertion failed: .../exchange_link_pause_reset0_after_keep_wait.m:608.5-80: responder waits with xw_in_live at 0
   274894 states, 531044 rules fired in 9s.

Its trace holds the reset of instance 0 after the resume writes. All 31
event runs were made again with the assertion, beside a CI run. They
reached the same states with no error, except that ``pause_reset0_pausing``
(257 s in the first pass) passed the limit. The five largest splits now
run on four threads, 98 s to 200 s. ``make model_faults`` with 29 pairs,
``keep_wait`` and ``keep_offer`` added on the runs that reset instance 0
and 2, then passed:

.. code-block:: text

   exchange_link_pause_reset0_before_keep_wait:	...: responder waits with xw_in_live at 0,	28610 states, 56634 rules fired in 0s.
   exchange_link_stop_reset0_after_keep_wait:	...: responder waits with xw_in_live at 0,	121801 states, 282776 rules fired in 4s.
   exchange_link_pause_reset2_after_keep_offer:	liveness property "initiator leaves its offer" violated:,	2835754 states, 6041677 rules fired in 202s.
   exchange_link_stop_reset2_after_keep_offer:	liveness property "initiator leaves its offer" violated:,	2766686 states, 6636094 rules fired in 241s.

The split argument was checked by reasoning only, since no unsplit run
finishes.

9 Not checked
=============

The drc deck ran on 62 of tern_sa's 306 windows and 145 of tern_pair's 722.
The GDS was not streamed twice in this run. ``.ci/run`` passed on a fresh
clone of 398c998 with an empty HOME in 13 min 11 s. The gate-level runs of the
sign-off do not include the mixed-latency build, and no run combines it
with mutants or coverage.
