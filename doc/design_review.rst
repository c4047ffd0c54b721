=====================
Tern-SA design review
=====================

1 Findings
==========

The plan was reviewed against the statement of work before design work began,
by working concrete cases through it and recomputing its budgets. Each
finding was fixed in the plan, and the Tern-SA macro specification and the
Tern-SA interface specification carry the fixes. The findings are listed in
the following table.

The cover column names the model, testbench run or check that covers each
finding in the design with one chain per instance. Its results are entered
from the runs that make them and are recorded in ``runs/``. The results of
the earlier two-chain design stand in the run records of that configuration.
The host crossing model (``model/host_crossing.m``) is unchanged by the
change to one chain, and the link model (``model/exchange_link.m``) is
rebuilt for it (DR-22).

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
     - ``exchange_link.m``: every beta held by exactly one chain, link
       exchanges only at the parity of the initiator's position, at most one
       exchange per chain per epoch. ``tern_pair_tb +test=ladder``: the betas
       of the two-rung ladder are unchanged as a set by every exchange round.
       The numbers of this case are not reproduced, because energies cannot
       be set from the ports.
   * - DR-3
     - The responder answered at its next step boundary, which moves with
       arbitration waits and start skew, so one problem and seed set could
       give different results.
     - serious
     - Exchanges happen only at epoch boundaries, at fixed step counts.
     - ``exchange_link.m``: both sides decide on identical values taken at
       the same epoch count, modulo 4. ``tern_pair_tb +test=ladder``: one
       problem and seed set run with start skews of 0 and -4,000 cycles, both
       against the model. ``tern_pair_tb +test=shift``: the pairing shift of
       the pause example in the Tern-SA interface specification, section
       6.1.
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
     - ``host_crossing.m``: up to six resets of either domain, no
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
     - ``host_crossing.m``: a transfer taken in the first cycle after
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
     - ``exchange_link.m``: beta ownership through a reset, a ``RUN``
       clear, an enable change and a ``START``, and the initiator can always
       leave its offer. ``tern_pair_tb +test=linkreset`` and ``tern_sa_tb
       +test=linkreset``: one side reset in each phase of the handshake, in
       both roles, the other checked against the model with the exchange
       applied or skipped as its partner committed. ``tern_pair_tb
       +test=restart``: a ``START`` while a link exchange is open.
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
     - floorplan check script: utilization at the first placement of the
       one-chain outline
   * - DR-11
     - With three chains, the third variable store at the south centre left
       2 um or less below the north row at aspect 1.1 and cut the load band.
     - moderate
     - A third chain's stores join the north row, and the outline is derived
       again.
     - does not apply, because one chain is built (Tern-SA macro
       specification, section 3.1)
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
     - ``tern_sa_tb +test=workload``, the ``step_cycles`` figure, a lower
       bound read from outside
   * - DR-14
     - The reset synchronizer's asynchronous second stage has no scan twin in
       ASAP7, so it cannot sit on a chain.
     - minor
     - Both stages stay off the chains, and test mode bypasses them.
     - ``make scan_shift``: all 16 scan chains shift on the placed and the
       delivered database, with both synchronizer stages off the chains

2 Second review
===============

A second review of the plan worked five more cases through it. Each fault
that it showed is listed in the following table with its fix and the test or
run that covers it.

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
     - ``exchange_link.m``: the responder always leaves its wait and a row
       end never waits. ``tern_pair_tb +test=live``: instance 0 never
       started, the west end with its link enabled, and instance 0 paused
       across the responder's boundary, against the model.
   * - DR-16
     - An exchange swapped beta but not the schedule's progress. With start
       betas 4.0 and 5.0 and eight steps of +1.0, the colder chain finished
       its steps first, took 4.0 in a swap and stopped there, while the other
       took 13.0 and still added 8.0, past the format's limit.
     - serious
     - The step index travels with beta over the links and inside the
       instance, and the next threshold is derived from it. The schedule
       settings are equal across a row.
     - ``tern_pair_tb +test=steps``: the case's betas and steps, the beta
       and index of both chains against the model after every epoch, and no
       beta above the largest start beta plus the schedule.
   * - DR-17
     - A fabric reset cleared the request toggle at once, and the toggle and
       the reset flag crossed through separate synchronizers. Arriving a cycle
       apart, they let the core perform the last write again.
     - serious
     - The fabric holds the toggle and the held request for two ``hclk``
       edges of its reset and clears the toggle at the third, while it still
       follows a core seen in reset.
     - ``host_crossing.m`` (latencies chosen per synchronizer): no error
       with the hold, and a replayed write without it in the weakened run.
       ``tern_sa_tb +test=fabricreset``: ``hresetn`` at its minimum after a
       ``START`` write at many phases, no second access.
   * - DR-18
     - The plan gave no minimum reset length, and a core reset of 2 ns let the
       core leave reset before the fabric had realigned, so the last write
       was performed again.
     - serious
     - Minimum lengths derived from the crossing: ``hresetn`` 4 ``hclk``
       cycles, ``rst_n`` 7 (Tern-SA interface specification, section 7.3).
     - ``host_crossing.m``: an error at 3 and 6 cycles in the shortened
       runs.
       ``tern_sa_tb +test=corereset``: ``rst_n`` at exactly its minimum
       after a ``START`` write, at several phases, and case CE-H8.
       ``make reset_mix``: CE-H8 with mixed acknowledge latencies passes at
       the minimum and fails with 6 low ``hclk`` edges.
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

3 Review of the one-chain change
================================

The change to one chain per instance was reviewed in the same way, against
the statement of work and the changed plan, together with the specification
of the two-chain link and floorplan. Three faults were shown, and they are
listed in the following table. The outline arithmetic, the clearance of the
SRAMs above the pin band, the SRAM power, the row ends, the pause order and
the removal of the unread node registers held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-20
     - With one chain, positions 0 and 1 would exchange over the link at
       boundary 0. With instance 1 started at cycle 0 and instance 0 at
       cycle 7,300, within one epoch of 7,728 cycles, instance 1 reached
       boundary 0 at cycle 7,176 with instance 0 not yet live and skipped.
       Instance 0 offered at about cycle 14,988 and was answered from
       instance 1's boundary 2, so epoch 2m of one side was paired with
       epoch 2m + 2 of the other for the rest of the run, and the row no
       longer matched the reference model.
     - serious
     - No link exchange is made at boundary 0 on either side, so the first
       exchanges come at boundary 1 or 2, when every instance started within
       one epoch is live (Tern-SA interface specification, section 6.1).
     - a ``tern_pair_tb`` case with the two starts nearly one epoch apart,
       in both orders, against the reference model. ``exchange_link.m``
       with start skew, where a link exchange at boundary 0 is an error.
   * - DR-21
     - At the one-chain outline of about 179 x 163 um and the bump pitch of
       35.856 x 48.9375 um, the pad rows fall at y 24.5, 73.4 and 122.3 um,
       and the north 32 um has no pad. The tree store, flush with the north
       edge at y 134 to 162 um, held the worst IR node of the two-chain
       design (3.15% in run R3, 1.36% in run R4 after a denser grid) and
       would sit wholly outside the pads.
     - moderate
     - The card's bump grid is stated again for the new outline, so that
       every instance sees the same sites, and the tree store, and if
       possible the variable store, is placed under a pad row (Tern-SA macro
       specification, sections 5 and 6.2).
     - the static IR analysis of sign-off at that alignment, against the
       1.5% share of ``tern_sa``
   * - DR-22
     - The link model held an internal pair and checked that link exchanges
       happen only in odd epochs, which one-chain positions 0 and 1 break in
       normal operation. It never held a chain that answers west in one
       epoch and offers east in the next, nor the position pins. Its results
       (1,230,061 states, the pause-write spacing, CE-X6 and CE-X11) do not
       carry over.
     - moderate
     - The model is rebuilt with three one-chain instances at positions 0, 1
       and 2, the epoch count modulo 4, the position pins and their reset,
       start skew and the pause order. The live rules are restated with "a
       boundary at which the chain is the responder" (Tern-SA interface
       specification, section 6.2).
     - ``make model``, with each new counterexample as a testbench case

4 Results at one chain
======================

The covers of the one-chain design gave the results in the following table.
Each names the run that produced it, recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - No.
     - Result
     - Run
   * - DR-1 to DR-19
     - Every testbench case named above passes in the sign-off bench runs of
       both levels, and the host crossing model finds no error.
     - R12 sign-off of tern_sa and T11 sign-off of tern_pair, ``make
       model``, ``make reset_mix``
   * - DR-20
     - ``tern_pair_tb +test=skew`` starts the instances nearly one epoch
       apart in both orders and matches the reference model. The link
       model with start skew finds no error, and fails with a link exchange
       allowed at boundary 0.
     - T11 sign-off bench, ``make model``
   * - DR-21
     - Static IR drop 1.144% on VDD and 1.024% on VSS against the 1.5%
       share, worst at the tree store under the top pad row, with the 20
       bump sites of the new grid.
     - R12 sign-off (E6)
   * - DR-22
     - The rebuilt model has 957,081 states and no error, and 31 event
       runs at two and three instances find none either, 21 of them split
       runs of a reset with a pause or with ``RUN`` cleared at three
       instances. Every listed fault gives its error.
     - ``make model``, ``make model_events``, ``make model_faults`` (R12)

5 Findings of the release work
==============================

Preparing release 1.0 (the Tern-SA release notes) turned up the findings in
the following table. None changes the RTL or the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-23
     - The views' port timing was compared with flat timing at SS and FF
       only, so the TT view, which the statement of work also asks to lie
       within 10 ps, was never held to anything.
     - moderate
     - ``make flat_timing`` runs TT beside SS and FF, with the TT cell
       libraries and the SRAMs' views.
     - ``make flat_timing`` in R13: largest difference over the 1,280
       instance pins 4.9 ps SS, 4.1 ps TT, 3.4 ps FF
   * - DR-24
     - ``tern_pair`` and flat timing read ``build/views``, not the files that
       the chip team receives, so a fault in packing the views would reach
       the chip team unseen.
     - moderate
     - ``make release`` packs the views with their headers, and the
       ``tern_pair`` flow, its sign-off and ``make flat_timing`` read the
       packed ones. The committed LEF, Liberty and SDC are held to them by
       sign-off's ``rebuilt`` check.
     - E7 sign-off (``rebuilt``, 7 of 7); T12 and ``make flat_timing`` on
       the packed views
   * - DR-25
     - The three SPEF views are one extraction, because ASAP7 ships one set
       of extraction rules, and differed only in their ``*DATE`` line, so
       no checksum of them could repeat between runs.
     - minor
     - The release SPEF files have an empty ``*DATE`` line, and the
       integration notes and the manifest say that the corners share one
       extraction.
     - ``views/manifest.tsv`` of R13 against that of R12: all 12 checksums
       repeated, the three SPEF files share one
   * - DR-26
     - The drc check runs the deck on a draw of about a fifth of the die's
       windows, so most of each die had never been checked.
     - moderate
     - ``make drc_seeds`` runs five further seeds at each level, and
       ``scripts/drc_windows.py`` counts the distinct windows drawn.
     - ``make drc_seeds``, R13 record, section 7: no marker in 210 of
       tern_sa's 306 windows (ten seeds) and 488 of tern_pair's 722 (five)
   * - DR-27
     - About 16% of the placed cells are hold buffers (11,214 at the tree
       stage of R12), most of them on scan paths between registers of
       different clock gates, because the chains are stitched in placement
       order.
     - minor
     - Stated as a known cost in 1.0. The cause given there was not
       measured and does not hold (DR-28); release 1.1 recovers the
       buffers (DR-29, DR-30).
     - R13 flow log: 11,214 hold buffers at the tree stage and 254 after
       global routing, of 72,133 placed cells

6 Findings of release 1.1
=========================

The work on release 1.1, which recovers the hold buffers of 1.0, turned up
the findings in the following table. None changes the RTL or the
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-28
     - Release 1.0 traced its 11,469 hold buffers to scan chains stitched
       across clock gates, but no run had measured it. On R13's tree stage
       before hold repair, 120 of the 8,278 endpoints under the margin are
       scan hops across branches, while 4,005 are hops within one clock
       leaf that meet hold by 17.2 ps and miss only the 22 ps margin.
     - moderate
     - The cause table of run H1 replaces the stated cause in the README,
       the integration notes (section 10) and DR-27.
     - Run H1 (``runs/2026-12-25-hold-causes.rst``), ``make hold_causes``
   * - DR-29
     - The 22 ps hold margin of the tree stage stood for a 29 ps error of
       the clock wire estimate in R5, which R13 no longer shows (skew
       within 7.6 ps of the routed layout at 99% of the endpoints), so
       7,385 endpoints that met hold were repaired.
     - moderate
     - The tree stage repairs setup only. Hold is repaired after global
       routing to 8 ps, the 99% tail of the global-route estimate, and by
       the ECO to 5 ps on the extracted parasitics.
     - R15 (``make hold_buffers``): 1,681 hold cells over the flow against 11,469; E9 sign-off: hold +5.0 ps at FF in every mode
   * - DR-30
     - The platform's dont-use list bars every ``*xp*`` cell, the HB delay
       cells among them, so hold repair strung BUFx2 cells of 13 ps at FF,
       up to five at an SRAM input.
     - minor
     - The HB delay cells are freed for hold repair alone, after global
       routing and in the ECO (HB4xp67, 34 ps at FF).
     - R15 flow logs and final database: every one of the 1,681 hold cells is an HB4xp67
   * - DR-31
     - The README and the release notes called release 1.0 "tag ``v1.0``",
       but the repository holds no tag.
     - minor
     - Releases are named by commit, and a tag is named only where the
       repository holds it.
     - ``git tag`` on the repository; README and release notes of 1.1
   * - DR-32
     - Flat timing of ``tern_pair`` printed ``Found 506 unannotated
       drivers`` at every corner without saying which, so a net with loads
       and no parasitics could have hidden among them.
     - minor
     - ``scripts/flat_timing.tcl`` lists the drivers and groups them. On
       R13's data they are 366 clock-tree dummy loads with no net and 140
       unused SRAM read bits on nets without loads, and the views session's
       259 are the abutted links. A driver of a loaded net with no
       parasitics fails the check.
     - ``make flat_timing`` in R15: the groups at SS, TT and FF, and no loaded driver without parasitics

7 Review of the 1.0 GHz speed grade
===================================

The speed grade of the Tern-SA architecture plan, section 12, was reviewed
against the budgets of the new levels' limits before the work began. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-33
     - Release 1.1's pair kept +43.0 ps from its inputs at SS (T14). At
       1.0 GHz an exchange input loses 39 ps and a load input 72 ps of it,
       which leaves an exchange input under the 10 ps by which the views may
       differ from flat timing and can make ``load_out_ready``, which drives
       the output register's enable, miss.
     - serious
     - The pair's inputs and outputs are a class of their own in the first
       run's table, ranked by interface at 1.000 ns, and
       ``tern_pair_1ghz`` meets setup and hold through the 1.0 GHz views on
       every matched path, not only in flat timing.
     - V1 (``runs/2026-12-26-1ghz.rst``, section 3): exchange inputs
       +4.1 ps and ``load_out_ready`` +11.2 ps at SS. ``make GRADE=1ghz
       flat_timing`` on T21, the pair on K2's views
       (``runs/2026-12-28-1ghz-pair.rst``, section 5): all 1,280 instance
       pins within 3.2 ps at SS, 3.4 ps at TT and 3.3 ps at FF of the flat design, and the port budgets met at
       SS, TT and FF, the exchange input ``xw_in_energy[3]`` by +1.4 ps and
       ``load_out_ready`` by +77.0 ps at SS
   * - DR-34
     - The budgets of the plan were stated before the setup uncertainty,
       so a path that used the stated 350 ps of an exchange port failed by
       10 ps at the mean arrival and by 32 ps at a port register 21.8 ps
       off it, and the abutted 700 ps read as a pool shared by both
       instances.
     - moderate
     - The budgets are given after the uncertainty (320 ps exchange,
       620 ps load stream, 1,567 ps AHB-Lite at 1.0 GHz) with the port
       register's offset counted against them, and each instance is held to
       its own half (Tern-SA macro specification, section 5.4).
     - K0's class table (``runs/2026-12-26-1ghz.rst``, section 2) and the
       port drive of the macro specification, section 5.5
   * - DR-35
     - Reaching the SRAMs ahead by adding delay before the registers, with
       the SRAM taps left where they were, would raise the insertion delay
       to 227 + 36 + X ps, over 350 ps once X passes 87 ps, and sign-off's
       clock figures count only one level's registers.
     - moderate
     - The offset is made by a shorter branch to the SRAMs (Tern-SA macro
       specification, section 7), and ``make clock_tree`` reports
       insertion, skew and the SRAM offset at both grades against 350 ps
       and 80 ps.
     - ``make clock_tree`` at SS with extracted parasitics: R16 insertion
       244.3 ps, skew 55.1 ps, SRAM pins 33.5 to 61.7 ps ahead; K1 before
       its ECO 240.6 ps, 54.0 ps, 28.9 to 64.4 ps ahead; K2 241.3 ps,
       52.0 ps, 35.5 to 58.2 ps ahead; on 1.1's R15 the
       check fails (SRAM pins 19.6 to 79.0 ps after the mean)
   * - DR-36
     - The IR analysis of the new grade took the SRAMs' 900 MHz power
       (9 mW), and a flip-rate bar of 28 million accepted 35.7 cycles a
       flip at 1.0 GHz.
     - minor
     - ``tern_sa_1ghz`` takes 3.333, 2.222 and 1.111 mW per SRAM and a bar
       of 31.25 million flips a second, the 32-cycle step at 1.0 GHz.
     - the flip-rate goal of ``tern_sa_1ghz``: the bench at
       ``+period_ns=1.0`` gives 2,150 flips in 57,438 cycles, 37.4 million
       a second (``signoff run --only lock,design,bench``); sign-off's ir
       check on K2 (E15): 1.270% on VDD and 1.139% on VSS
