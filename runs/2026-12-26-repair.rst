==============================================================================
Repair of four faults, runs B1, L1, R17, R18, E12, T18, R19, E13, T19 and M2
==============================================================================

1 Runs
======

Four faults of the laid-out design were repaired together and laid out once.
B1 runs the benches of both levels on the RTL before the repair (commit
40cb1c3) and after it, with the new tests. L1 runs the link model with the
repaired ``START`` rule. R17 laid out an earlier version of the repair and
was read for the sign-off configuration only, since B1 then found a fault
in that version. R18 is the layout of the repair as committed in 47c1b7f
(``make views`` in a fresh worktree of that commit, seven threads), E12 its
sign-off and T18 the sign-off of its pair. R19 repeats R18's ECO stage on
R18's routed database with the ECO script of 6358910, which reads the
parasitics before the constraints; E13 is its sign-off and T19 the sign-off
of its pair.

2 Faults and repairs
====================

``START`` and the link. A ``START`` dropped ``boundary_ready``, which only
cleared ``epoch_valid``, so the roles of the voided boundary stayed open. A
responder kept waiting in ``WEST_WAIT`` and an initiator kept waiting for the
previous acknowledge to fall, both with the held values of the previous run,
and the new run's boundary 0 could not pass the barrier until the old role
ended. ``armed`` and ``xw_out_live`` also carried a request that rose before
the ``START`` into the new run. In a pair restarted after a pause, the epochs
of the two instances then drifted two apart for the rest of the run.
``tern_exchange`` now takes a restart signal from each chain
(``tern_chain``'s ``restart``, from the ``START`` write until the chain has
initialized). While the held boundary is void, a role whose request is not
raised or taken ends at once, and during the restart neither side raises or
takes a request. The responder is disarmed and keeps ``xw_out_live`` low
unless it has taken a request, so that the partner withdraws a request that
was not taken.

The first version (R17) dropped ``xw_out_live`` for the one cycle in which
the chain initializes. A ``START`` with ``RUN`` sets ``RUN`` one or two
cycles earlier, so ``live`` rose, fell for one cycle and rose again. In the
pair bench's ``ends`` run the neighbour raised its request in the first
cycle, withdrew it when ``live`` fell, and instance 0 then waited at its
boundary 1 (``FAIL at 160027.9 ns: ends: instance 0 did not pass boundary 1
near the draw``). The committed version holds ``live`` low from the write.

``ahb_hrdata``. ``tern_host_ahb`` loaded ``read_data_out`` from the core's
``response_data`` at the end of every access that crossed to the core, a
write or an ERROR included, and ``response_data`` has no reset. It now loads
only at the end of an OKAY read.

``STATUS``. ``tern_chain`` went from ``SWEEP`` and ``APPLY`` to ``RUN``
whatever ``RUN`` was, and only then to ``PAUSE``, so a chain started with
``RUN`` 0 showed state 2 for a cycle. Both states now go to ``PAUSE`` once
the chain is quiet when ``RUN`` is 0.

``hresetn``. The shared SDC bounded ``hresetn`` by ``set_max_delay`` and
removed its hold check in every mode. In the functional mode it now takes
the AHB-Lite budget, with setup and hold against ``hclk``, and its crossing
into the core's fabric reset synchronizer keeps a bound of one core period
inside the instance: ``set_max_delay`` of the period plus the budget, since
the input delay counts into the path (checked in OpenSTA on a two-cell
netlist: 1666 ps of input delay against a 1111 ps bound gave -583 ps). The
sign-off configurations give ``hresetn`` its port budget, and the crossing
entry of scheme ``other`` in the functional mode is gone: sign-off takes an
input that the SDC times against a clock as synchronous. The views now give
``hresetn`` setup and hold against ``hclk`` and, against ``clk``, the setup
value of the crossing. On R17's SS view the hold values against ``hclk`` are
-23.1 to -54.2 ps and the setup values 280.2 to 349.8 ps.

A flow fix came with the layout. R17's global placement first stopped in
its timing-driven repair with ``[ERROR RSZ-3006] Failed to insert buffer
before loads for net port_drive_xw_out_ack_net``: the inverter after the
``xw_out_ack`` flop sat 101 um from its port buffer at an overflow of 0.63,
and repair may not buffer ahead of a held buffer. ``port_drive.tcl`` now
holds the output buffers' inner nets through global placement too, and
``regions.tcl`` releases them before repair (``regions.tcl: 293 inner nets
of output port buffers released for repair``).

3 Tests (B1)
============

Each level may list twelve bench runs, and every level lists twelve, so each
new test runs inside an existing run, after that run's own test, and also
alone with ``+test=NAME``. The following table gives the tests and the first
failing line of each on the RTL before the repair. Every run passes on the
repaired RTL (47c1b7f) at both grades: ``bench 16 of 16 items passed`` at
tern_sa, tern_pair, tern_sa_1ghz and tern_pair_1ghz.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Test
     - Inside run
     - Failing line before the repair
   * - tern_sa ``hrdata``
     - ``ahb`` (seed 3)
     - ``FAIL at 17035.3 ns: hrdata, SCHEDULE_PERIOD write after both
       resets: ahb_hrdata 54450001, expected 00000000``
   * - tern_sa ``startpaused``
     - ``pause`` (7)
     - ``FAIL at 94660.6 ns: startpaused, START with RUN = 0, reads 40 clk
       later: states read 1 2 3, expected 1 and then 3``
   * - tern_sa ``restartresponder``
     - ``linkreset`` (8)
     - ``FAIL at 356963.3 ns: restartresponder, silent neighbour, new run:
       FLIPS 256, EPOCHS 0, state 1, expected to wait at boundary 1 with
       FLIPS 512, EPOCHS 1 and state 1``
   * - tern_sa ``restartinitiator``
     - ``linkreset`` (8)
     - ``FAIL at 417947.2 ns: restartinitiator, answer falls in epoch 0:
       offer of energy ffb887, beta 1b80, rand 227, step index 6 made at
       FLIPS 81 of the new run, before its boundary 1``
   * - tern_pair ``restartresponder`` (case of the east instance waiting)
     - ``restart`` (8)
     - ``FAIL at 92329.8 ns: restartresponder, new run: chain 0 EPOCHS 3 in
       instance 0 and 1 in instance 1, expected within one``
   * - tern_pair ``restartinitiator`` (case of the west instance offering)
     - ``restart`` (8)
     - ``FAIL at 141784.9 ns: restartinitiator, new run: chain 0 EPOCHS 1 in
       instance 0 and 3 in instance 1, expected within one``

The pair tests compare energies, betas, best energies, residence and spins
with a fresh run of the same seeds. The following weaknesses were found.

* ``startpaused`` samples ``STATUS`` about every 30 cycles and searches for
  the read delay that lands on the last cycle before the pause. The search
  is exact at 1.111 ns; at 1.0 ns it caught the fault for seeds 3 and 7, but
  another period or latency could let it pass on the faulty RTL.
* The pair tests run without a schedule, so every step index is 0 there. The
  tern_sa restart tests check step indices at the link pins.
* The tern_pair bench cannot see the link between the instances, so the
  raised request of the initiator case is inferred from flips and state.
* The ``hrdata`` watch pauses during each read; a change in a read's last
  cycle is left to the AHB-Lite checker.
* The bench's ``rotate_hclk_by`` sets its shift just after a rising ``hclk``
  edge, which the clock loop has already read, so the rotation is lost. The
  existing callers were not checked.
* The simulated time grew from 1,136 to 1,441 us at tern_sa and from 1,169
  to 1,270 us at tern_pair.

4 Link model (L1)
=================

The model follows the repaired rule and checks one more property, that a
token which a ``START`` has freed is never applied again. L1 ran ``make
model``, ``make model_events`` and ``make model_faults`` with rumur
2025.02.02 beside the layout runs, two runs at a time, so that the times are
1.5 to 2 times those of R12. The interface specification, section 6.5,
gives the figures. Three runs needed more threads than the Makefile gave
them under that load: ``pause_reset2_resuming`` (now on four),
``pause_reset0_before`` (now on eight) and the fault runs (now on eight).

The new fault ``stale_start`` restores the earlier ``START``. It breaks the
new property in ``restart``, ``pair_restart`` and ``pair_restart_p``: in
two of the traces an initiator raises the freed token after the ``START``,
and in the third a responder answers with it. Removing only the disarm and
the drop of ``live`` gives no error in the three runs, because no run holds
two restarts, which is the case that needs them (the pair case above). The
model drops ``live`` for one edge after the ``START``, where the design
holds it low from the write until the chain has initialized, and a request
raised before a ``START`` still holds the new run's boundary 0 until the
partner answers it or lets ``live`` fall.

5 Layout R18 and sign-off E12 and T18
=====================================

R18 ran ``make views`` at 47c1b7f in a worktree of its own, with seven
threads, and ``make release_grade RELEASE_RUN=R18``; E12 is ``signoff run
signoff/tern_sa.toml --record`` and T18 the tern_pair flow and sign-off on
R18's release views, both at 7a2f063 with R18's views in ``views/``. The
flow files of the two commits are equal. Global routing read +58.3 ps of
setup and +3.6 ps of hold, detailed routing ended with no violation, and
the ECO added 13 cells (``eco: 13 cells added, moved or resized, 26 nets to
reroute``, ``eco: 0 routing violations``) and read hold +5.1 ps after its
repair.

E12 fails on one endpoint:

.. code-block:: text

   FAIL  slack        45 of 48 items passed
     fail hold/func/SS: -0.004651 ns (at least 0), scan_in[7] to
       chains[0].chain/update/weight/lanes[0].weight_lane/sum_2[4]$_DFF_P_/SI;
       1 of 17242 endpoints miss
     fail hold/func/TT: -0.000999 ns ... fail hold/func/FF: -0.002477 ns

The scan input's budget counts from the registers' mean clock arrival
(202.6 ps at SS), and this chain head is clocked behind a clone of the
chain's clock gate at 240.5 ps. The input reaches the head through its
BUFx2 port buffer and 13 fF of wire in 52.9 ps after the mean arrival, and
the hold requirement, with the uncertainty, is 57.6 ps. The ECO's hold
repair, which reads the flow's own parasitics with a margin of 5 ps, left
the endpoint without a delay cell. tern_sa is therefore not signed off on
R18; section 6 gives the cause and R19, which mends it.

Every other check of E12 passes: setup +85.5 ps at SS, +194.8 ps at TT and
+239.8 ps at FF, hold in the scan modes +18.5 ps at SS and +5.1 ps at FF,
power 35.79 mW at TT on the workload, IR drop 1.143%, drc 0 markers on its
draw, LVS 7 of 7, crossings 13 of 13 (no longer listing ``hresetn``),
mutants 100% and 95% (survivor 106 as before), coverage 97.9% of lines and
97.0% of branches. The own checks on R18's delivered database:

.. code-block:: text

   SCAN_SHIFT PASS: 16 chains shifted over 586 cycles
   VT_SHARE PASS: SLVT 23.91% of 62053 cells, limit 25.0%
   CLOCK_TREE PASS: insertion 239.0 ps, skew 43.4 ps over 7823 registers,
     SRAM clock pins 30.3 to 56.9 ps ahead
   HOLD_BUFFERS PASS: 1243 hold buffers, limit 3000
   check_floorplan: all checks passed on build/tern_sa/placed.odb
   check_supply: all checks passed on build/tern_sa/placed.odb
   XCHECK PASS: 472 core-clock samples, 2 reads, every control output known
   RESET_MIX PASS: rst_n 23.331 ns passes and 17.716 ns fails in 13 seeds each

``make xcheck`` and ``make reset_mix`` ran on the repaired RTL at 7a2f063 in
the main checkout.

The figures against R16, the layout before the repair, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R16 (E10)
     - R18 (E12)
   * - Setup, func, SS / TT / FF
     - +71.1 / +165.3 / +218.5 ps
     - +85.5 / +194.8 / +239.8 ps
   * - Hold, func, SS / TT / FF
     - +14.6 / +12.1 / +5.7 ps
     - -4.7 / -1.0 / -2.5 ps (one endpoint)
   * - Hold cells over the flow
     - 1,178
     - 1,243
   * - Placed cells, SLVT share
     - 61,773, 21.6%
     - 62,053, 23.9%
   * - Power at TT on the workload
     - 35.54 mW
     - 35.79 mW
   * - Insertion and skew at SS (``make clock_tree``)
     - 244.3, 55.1 ps
     - 239.0, 43.4 ps
   * - SRAM clock pins against the registers' mean at SS
     - 33.5 to 61.7 ps ahead
     - 30.3 to 56.9 ps ahead
   * - Static IR drop
     - 1.141%
     - 1.143%

T18 is the tern_pair flow on R18's release views (``make pair_final``) and
its sign-off. Its two ``tool:`` rows stand, tried again with signoff 1.6d:
the 259 abutted nets read as unextracted, and the port budgets counted from
the clock port miss output setup by 160.9 ps at SS (``instance0/xw_out_ack``)
and input hold by 208.4 ps at SS, 174.1 ps at TT and 157.8 ps at FF
(``load_in_data[1]``).

T18 ends ``SIGNOFF FAIL tern_pair (not signed off): 25 passed; failed:
levels; open: parasitics, slack``. ``levels`` fails because it reads E12's
FAIL. Every other check passes: drc 3 of 3, LVS 7 of 7, IR drop 0.304%,
mutants 86.7% and 95% in the default draw. ``make flat_timing`` on R18 and
T18 passes at SS, TT and FF: every one of the 1,280 instance pins agrees
with the views within 3.2, 3.3 and 3.2 ps. Its port-budget figures were
not read in time, so the stand-in figures of the ``tool:`` row of slack
are still T16's.

6 Cause of E12's hold miss, ECO R19 and sign-off E13 and T19
============================================================

The ECO's session was read again on R18's delivered database, with the
ECO's two corners, the flow's constraints and the views' SPEF. Read as the
ECO read them, the constraints came before the parasitics, so the port
budgets' reference register was chosen from clock arrivals without wire
parasitics: ``chains[0].chain/exchange_rand[0]``, clocked at 216.0 ps at
SS, 13.4 ps after sign-off's reference ``chains[0].chain/update/list[97]``
(202.6 ps). The ECO therefore read ``scan_in[7]`` to its chain head at
+8.8 ps (slow) and +6.5 ps (fast), above its 5 ps margin. With the SPEF
read first, the reference was ``chains[0].chain/tree/level3_gate[4].value[13]``
(203.3 ps at SS) and the same path read -4.0 ps and -2.3 ps, against
sign-off's -4.7 ps and -2.5 ps. ``flow/scripts/eco.tcl`` now reads the
SPEF before and after the constraints (6358910), as the views script
already did.

R19 is ``make eco`` at 6358910 in R18's worktree: only the ECO stage's
hash changed, so synthesis to the routed database are R18's. The ECO read
hold -5.7 ps before its repair and +5.1 ps after it, and inserted 14 hold
buffers, one of them an HB4xp67 after the port buffer of ``scan_in[7]``:

.. code-block:: text

   [INFO RSZ-0032] Inserted 14 hold buffers.
   eco: 14 cells added, moved or resized, 28 nets to reroute
   eco: 0 routing violations

Its detailed route took four passes (63, 19, 19 and 0 violations, about 45
minutes at seven threads). The views, ``make release_grade
RELEASE_RUN=R19`` and E13 followed in the same worktree.

E13 ends ``SIGNOFF PASS tern_sa: 29 passed; not applicable: frozen,
antenna, levels, faults, record``. Functional hold is +14.0 ps at SS
(``scan_in[12]`` to its chain head), +10.2 ps at TT and +5.1 ps at FF, and
``scan_in[7]`` to its head reads +165.1 ps at SS. Every other figure equals
E12's: setup +85.5, +194.8 and +239.8 ps, hold in the scan modes +18.5 ps
at SS and +5.1 ps at FF, power 35.79 mW, IR drop 1.143%, clock slew
52.3 ps, skew 38.4 ps, port register skew 15.6 ps, drc 0 markers on its
draw (62 of 306 windows), LVS 7 of 7, mutants 100% and 95%, coverage 97.9%
of lines and 97.0% of branches; placed cells are 62,054. The own checks on
R19's database:

.. code-block:: text

   SCAN_SHIFT PASS: 16 chains shifted over 586 cycles
   VT_SHARE PASS: SLVT 23.91% of 62054 cells, limit 25.0%
   CLOCK_TREE PASS: insertion 239.0 ps, skew 43.4 ps over 7823 registers,
     SRAM clock pins 30.3 to 56.9 ps ahead
   HOLD_BUFFERS PASS: 1244 hold buffers, limit 3000
   check_floorplan: all checks passed on build/tern_sa/placed.odb
   check_supply: all checks passed on build/tern_sa/placed.odb

T19 is the tern_pair flow on R19's release views (``make pair_final``) and
its sign-off, in the same worktree. It ends ``SIGNOFF OPEN tern_pair (not
signed off): 26 passed; open: parasitics, slack``: ``levels`` now passes on
E13, and the two ``tool:`` rows stand, tried again with signoff 1.6d. The
port budgets counted from the clock port miss output setup by 160.9 ps at
SS (``instance0/xw_out_ack``) and input hold by 208.4 ps at SS, 174.1 ps at
TT and 157.8 ps at FF (``load_in_data[1]``), as in T18, and the 259 abutted
nets read as unextracted. drc passes on 145 of 722 windows, LVS 7 of 7, IR
drop 0.304%, mutants 86.7% and 95% in the default draw.

``make flat_timing`` on R19 and T19 passes at SS, TT and FF: every one of
the 1,280 instance pins agrees with the views within 3.2, 3.3 and 3.2 ps,
and the register-to-register paths of the flat design read setup +85.5 ps
at SS and hold +5.1 ps at FF. Its port-budget stage, the stand-in of the
``tool:`` row of slack, counts from the instances' registers:

.. code-block:: text

   corner  setup, inputs  setup, outputs  hold, inputs  hold, outputs
   SS      +68.1 ps       +155.9 ps       +64.7 ps      +106.4 ps
   TT      +174.7 ps      +219.9 ps       +36.1 ps      +72.9 ps
   FF      +224.3 ps      +255.9 ps       +18.9 ps      +52.1 ps

The worst of them are ``load_out_ready`` (setup of an input at SS),
``xw_out_ack`` (setup of an output) and ``load_in_data[1]`` (hold of an
input). T18's flat timing left no report of this stage, so the row gave T16's
figures until T19.

7 Mutants of the repaired RTL, run M2
=====================================

M2 ran sign-off's mutant check in the draw of ``--seed 2`` at both levels
(``signoff run ... --only mutants --seed 2 -j 4``) and ``make
mutant_proofs`` on the repaired RTL, whose files are those of 47c1b7f, in
R19's worktree. The default draw is E13's and T19's.

==========  =======  ============  ======================================
Level       Draw     Caught        Survivors
==========  =======  ============  ======================================
tern_sa     default  100%, 95%     106
tern_sa     seed 2   90%, 100%     21, 25, 30
tern_pair   default  86.7%, 95%    9, 23, 24, 27, 94
tern_pair   seed 2   93.3%, 70%    5, 33, 91, 97, 98, 101, 102, 103
==========  =======  ============  ======================================

The figures equal those of the testbench before the repair (the mutant
record, section 2). Two survivors changed number because the repair moved
their lines: tern_pair 27 of the default draw is the former 28 (the
constant 10 in ``10*candidate``, tern_coupling_store.sv:125), and 33 of
``--seed 2`` is the former 32 (instance0's ``east_closing`` stuck at 0, now
tern_exchange.sv:437). tern_sa's default draw no longer leaves 107.

``make mutant_proofs`` (four proofs side by side) ended ``MUTANT PROOFS
FAIL: 1 unexpected verdicts``. Twenty of the 21 verdicts were as expected,
with the three open proofs timed out. ``exchange_internal``, the proof of
the former tern_sa survivor 107 (``grant_internal`` inverted in
``decide_start``), timed out at 1,202 s where it passed in 464 s before
the repair. Run alone, it passed (``exchange_internal: PASS in 1138 s``),
within its 1,200 s limit. The proof is left as it is and listed. With scorr in
place of pdr, scorr kept 1,730 latches, as on ``exchange_west_tag``, and the
attempt was stopped.
