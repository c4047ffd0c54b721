=====================
Tern-SA design review
=====================

1 Findings
==========

The plan was reviewed against the statement of work before design work began,
by working concrete cases through it and recomputing its budgets. Each
finding was fixed in the plan, and the Tern-SA macro specification and the
Tern-SA interface specification carry the fixes. The findings are listed in
the following table. The two protocol models of the Tern-SA interface
specification, sections 3.3 and 6.5, have been run with the commands of
``make model`` and found no error. The testbench runs named below pass in
the sign-off bench check (8 runs of ``tern_sa_tb`` and 4 of ``tern_pair_tb``,
commit acb3662). Counterexample CE-X1 has no testbench case yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - After a change of beta only the flipped variable and its neighbors
       were re-weighted. A variable with an energy change of +4 kept its
       weight of 255 from beta 1.0 after beta rose to 2.0, where the weight is
       15, so the chain sampled the wrong distribution.
     - serious
     - Beta changes only at an epoch boundary, and each change is followed by
       a sweep of all 256 words (about 520 cycles). ``EPOCH_LENGTH`` is at
       least 256 to keep the average within budget.
     - ``tern_sa_tb +test=reweight`` (weights and root against the model
       after a schedule step and after an accepted exchange),
       ``tern_sa_tb +test=workload`` (throughput at 256 with exchanges)
   * - DR-2
     - A chain could answer its west neighbor while its own east offer was
       open. With betas 1.0, 1.5 and 2.0 and energies -100, -90 and -80, both
       swaps were accepted and two chains ended at 1.5, losing a temperature.
     - serious
     - Pairs alternate by epoch, even pairs in even epochs and odd pairs in
       odd epochs, so a chain is in at most one exchange per epoch.
     - ``exchange_link.m`` (run): every beta held by exactly one chain, link
       exchanges only in odd epochs, at most one exchange per chain per
       epoch. ``tern_pair_tb +test=ladder``: the set of betas on the ladder
       is unchanged by every exchange round. The numbers of this case are
       not reproduced, because energies cannot be set from the ports.
   * - DR-3
     - The responder answered at its next step boundary, which moves with
       arbitration waits and start skew, so one problem and seed set could
       give different results.
     - serious
     - Exchanges happen only at epoch boundaries, at fixed step counts.
     - ``exchange_link.m`` (run): both sides decide on identical values taken
       at their current boundary. The model does not compare epoch indices.
       ``tern_pair_tb +test=ladder``: one problem and seed set run with start
       skews of 0 and -4,000 cycles, both against the model.
       ``tern_pair_tb +test=shift``: the pairing shift of case CE-X6.
   * - DR-4
     - With ``hsel`` and ``htrans`` registered, a NONSEQ read completed at
       once with stale data and no ERROR could be given. A registered
       ``load_out_ready`` let the output register move on a refused beat.
     - serious
     - The handshake inputs drive their flops' logic directly within their
       budgets. Only the exchange link keeps the strict pin-to-flop rule.
     - ``tern_sa_tb +test=ahb`` (protocol assertions, zero-wait IDLE, wait
       states on core accesses, two-cycle ERROR), ``tern_sa_tb +test=load``
       (random back-pressure, every beat counted at both ends)
   * - DR-5
     - After a write, a core reset alone cleared the acknowledge toggle while
       the request stayed set, so the write ran again. A fabric reset alone
       made the core act on reset address and data.
     - serious
     - A side that sees its peer in reset holds its toggle equal to the
       peer's, so a pending access is dropped with ERROR and the crossing
       restarts clean.
     - ``host_crossing.m`` (run): up to six resets of either domain, no
       access performed twice or invented, every access answered once.
       ``tern_sa_tb +test=resets``: each reset alone at every hclk step of a
       read and a write, checking the response and the registers, with cases
       CE-H1, CE-H2, CE-H5 and CE-H6.
   * - DR-6
     - With ``hresetn`` through a two-stage synchronizer, transfers in the
       first two cycles after release met a slave still in reset that
       answered OKAY.
     - serious
     - ``hresetn`` is used directly as the synchronous fabric reset.
     - ``host_crossing.m`` (run): a transfer taken in the first cycle after
       ``hresetn`` rises is performed once. ``tern_sa_tb +test=resets``: a
       read and a write in the first cycle after each reset ends, with cases
       CE-H3 and CE-H4.
   * - DR-7
     - An open offer to an instance that entered reset was never answered and
       could not be withdrawn, and an idle responder could hand over its reset
       beta.
     - serious
     - A responder keeps ``live`` until it has answered a pending request and
       answers only requests that rose while it was live. An initiator that
       sees ``live`` fall first withdraws and skips.
     - ``exchange_link.m`` (run): beta ownership through a reset, a
       ``RUN`` clear, an enable change and a ``START``, and the initiator can
       always leave its offer. ``tern_pair_tb +test=linkreset`` and
       ``tern_sa_tb +test=linkreset``: one side reset in each phase of the
       handshake, the other checked against the model with the exchange
       applied or skipped as its partner committed, with cases CE-X2 to
       CE-X5. CE-X1 has no case yet.
   * - DR-8
     - The platform's fakeram models OR each write into the old word, so a
       spin going to 0 or a field going from 7 to 3 was stored wrongly.
     - moderate
     - The project has its own behavioral model of each macro, with pins
       checked against the LEF and Liberty.
     - ``tern_sa_tb +test=load``, two different problems loaded in turn and
       a run on the second
   * - DR-9
     - The 48-bit residence counter at 0x1_FFFF_FC00, read low word first with
       a step adding 0x400 between the reads, gave a value 2^32 too high.
     - moderate
     - Reading the low word latches the high half. Spins and energies read as
       one set only while the chain is paused.
     - ``tern_sa_tb +test=ahb``, the latched high half across a 2^32 carry,
       and ``tern_sa_tb +test=pause``, spin readback against the model while
       paused
   * - DR-10
     - The 8,900 flops alone took 3,300 of the 6,000 um2 cell estimate,
       leaving 0.067 um2 for each other cell, less than a BUFx2.
     - moderate
     - The outline is sized from about 7,000 um2 of cells (core near 183 x
       167 um) and derived again from the first synthesis. The trial
       synthesis gave about 11,400 um2 and a core of 207 x 188 um.
     - floorplan check script: 54.2% at placement on a 213 x 194 um core
       (run P2)
   * - DR-11
     - With three chains, the third variable store at the south centre left
       2 um or less below the north row at aspect 1.1 and cut the load band.
     - moderate
     - A third chain's stores join the north row, and the outline is derived
       again.
     - none needed while two chains are built (Tern-SA macro
       specification, section 5.1)
   * - DR-12
     - With acceptance on ``rand < weight``, a 12-bit ``rand`` of 4095
       rejected a swap of weight 4095.
     - minor
     - A weight of 4095 always accepts.
     - reference-model self-test with ``rand`` = 4095 (not committed as a
       run), and the exchange decisions of ``tern_sa_tb +test=workload`` and
       ``+test=linkreset`` against the model
   * - DR-13
     - The step table started neighbor accesses at cycle 9, but the coupling
       list is registered at cycle 10 and usable at 11.
     - minor
     - The flipped variable's word is written in cycles 9 to 10 and the
       twelve neighbor accesses fill cycles 11 to 22.
     - ``tern_sa_tb +test=workload``, the ``step_cycles`` figure (29, a
       lower bound read from outside)
   * - DR-14
     - The reset synchronizer's asynchronous second stage has no scan twin in
       ASAP7, so it cannot sit on a chain.
     - minor
     - Both stages stay off the chains, and test mode bypasses them.
     - ``make scan_shift``: all 16 chains shift on the placed database of
       run P2, with both synchronizer stages off the chains, and on the
       ECO stage's database of runs E2 and E3

2 Second review
===============

A second review of the plan worked five more cases through it. Each case that
held for the plan is listed in the following table with its fix and the test
or run that covers it. The testbench runs named here pass in the sign-off
bench check (10 runs of ``tern_sa_tb`` and 8 of ``tern_pair_tb``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-15
     - A responder saw nothing of its initiator until a request came, so it
       waited at every odd boundary for a west neighbor that was not
       started, in reset or missing at the west end of a row, and the stall
       spread east along the row.
     - serious
     - The initiator drives ``xe_out_live`` (started with its east link
       enabled, held through pauses and an open handshake), and the
       responder waits only while it sees ``xw_in_live``. Row ends tie the
       link inputs to 0 and skip.
     - ``exchange_link.m`` (run): the responder always leaves its wait, a
       row end never waits, and the previous responder hangs.
       ``tern_pair_tb +test=live``: instance 0 never started, the west end
       with its link enabled, and instance 0 paused across the responder's
       boundary, against the model.
   * - DR-16
     - An exchange swapped beta but not the schedule's progress. With start
       betas 4.0 and 5.0 and eight steps of +1.0, the colder chain finished
       its steps first, took 4.0 in a swap and stopped there, while the other
       took 13.0 and still added 8.0, past the format's limit.
     - serious
     - The step index travels with beta over the links and inside the
       instance, and the next threshold is derived from it. The schedule
       settings are equal across a row.
     - ``tern_pair_tb +test=steps``: the case's betas and steps, each
       chain's beta and index against the model after every epoch, and no
       beta above the largest start beta plus the schedule.
   * - DR-17
     - A fabric reset cleared the request toggle at once, and the toggle and
       the reset flag crossed through separate synchronizers. Arriving a cycle
       apart, they let the core perform the last write again.
     - serious
     - The fabric holds the toggle and the held request for two ``hclk``
       edges of its reset and clears the toggle at the third, while it still
       follows a core seen in reset.
     - ``host_crossing.m`` (run, latencies chosen per synchronizer): no
       error with the hold, a replayed write without it.
       ``tern_sa_tb +test=fabricreset``: ``hresetn`` at its minimum after a
       ``START`` write at many phases, no second access.
   * - DR-18
     - The plan gave no minimum reset length, and a core reset of 2 ns let the
       core leave reset before the fabric had realigned, so the last write
       was performed again.
     - serious
     - Minimum lengths derived from the crossing: ``hresetn`` 4 ``hclk``
       cycles, ``rst_n`` 7 (Tern-SA interface specification, section 7.3).
     - ``host_crossing.m`` (run): an error at 3 and 6 cycles.
       ``tern_sa_tb +test=corereset``: ``rst_n`` at exactly its minimum
       after a ``START`` write, at several phases.
   * - DR-19
     - The core reset was asserted asynchronously into flops that use it as
       a synchronous reset, so link outputs could clear on different edges
       and a running neighbor could take a mixed beta.
     - serious
     - Both stages of the reset synchronizer are plain flops, so assertion
       also reaches every core flop at one timed ``clk`` edge.
     - ``tern_pair_tb +test=initreset``: instance 0 reset at several phases
       with a request pending, every applied beta checked against the row's.
       Setup and hold of the reset paths in the sign-off timing check.
