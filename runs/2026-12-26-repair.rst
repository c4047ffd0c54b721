==========================================================
Repair of four faults, runs B1, L1, R17, R18, E12 and T18
==========================================================

1 Runs
======

Four faults of the laid-out design were repaired together and laid out once.
B1 runs the benches of both levels on the RTL before the repair (commit
40cb1c3) and after it, with the new tests. L1 runs the link model with the
repaired ``START`` rule. R17 laid out an earlier version of the repair and
was read for the sign-off configuration only, since B1 then found a fault
in that version. R18 is the layout of the repair as committed in 47c1b7f
(``make views`` in a fresh worktree of that commit, seven threads), E12 its
sign-off and T18 the sign-off of its pair.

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
