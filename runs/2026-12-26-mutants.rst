Surviving mutants of both benches, runs M1 to M3, G1 and F1
===========================================================

1 Runs
======

Release 1.1 (62db562, run R15) left the same mutant survivors as 1.0:
4, 8, 106 and 107 at tern_sa and 9, 23, 24, 28 and 94 at tern_pair, in
sign-off's default draw. This work answers them with better tests in each
level's own testbench, or lists them with a measured reason. The design,
the constraints, the flow and the layout are those of release 1.1. The
build folder held R14's databases, whose hand-off files carry the same
checksums as R15's (the GDS is 9440fc5d...), so no layout was rebuilt.

The runs below were made. Each mutant run is
``signoff run signoff/LEVEL.toml --only design,bench,mutants`` with its own
``--out``, at the default draw and with ``--seed 2``.

====  ==========  =================================================================
Run   Commit      What ran
====  ==========  =================================================================
M1    759f22d     the four draws on the benches of release 1.1
M2    84d965c     the four draws on the new benches
M3    ed59de2     tern_pair ``--seed 2`` again, after the bench's class was moved
G1    ed59de2     ``--only design,bench,gatesim,mutants,coverage --record`` at both
                  levels, on the 1.1 layout
F1    4767911     ``make mutant_proofs``, the equivalence proofs of section 4
T15   62db562     a full tern_pair sign-off, to try its two ``tool:`` rows again
====  ==========  =================================================================

2 Figures before and after
==========================

The table gives the share of mutants caught over all modules and in
control logic, against the bars of 85% and 70%. Sign-off counts a mutant
that it proves equivalent, or sets aside by its RAM rule, neither caught
nor drawn, and draws another.

=========  =======  ======================  ======================  =========================
Level      Draw     M1 (759f22d)            M2 and M3               Survivors after
=========  =======  ======================  ======================  =========================
tern_sa    default  93.3% (28 of 30), 90%   100% (30 of 30), 90%    106, 107
tern_sa    seed 2   83.3% (25 of 30), 90%   90% (27 of 30), 100%    21, 25, 30
tern_pair  default  86.7% (26 of 30), 95%   86.7% (26 of 30), 95%   9, 23, 24, 28, 94
tern_pair  seed 2   76.7% (23 of 30), 65%   93.3% (28 of 30), 70%   5, 32, 91, 97, 98, 101, 102, 103
=========  =======  ======================  ======================  =========================

In M1 the second draw misses both bars at tern_pair and the 85% bar at
tern_sa. The sign-off draw stays the default one.

3 Survivors worked through
==========================

Each survivor of M1 was worked through the RTL by hand from its place and
change in ``mutants/mutants.csv``. The case and the behaviour that it
breaks are given below with the section of the Tern-SA interface
specification (interface) or of the Tern-SA macro specification (plan)
that states the behaviour. A caught mutant names the run that fails with
it on in M2, by its ``mutants/runs/NUMBER.log.cmd`` with the new bench,
and the first failing line. Every run passes with no mutant on.

3.1 tern_sa, default draw
-------------------------

``4`` (tern_carry_save.sv:65, weight lane 0, ``b[9]`` stuck at 0 in
``b & c`` of the fourth compressor level). The compressor loses one carry
when its inputs hold ``a[9] = 0`` and ``b[9] = c[9] = 1``, so the product
of energy change and beta comes out 1024 low. A model of the 14-row
reduction shows that this changes a flip weight only for beta up to 0xB3
with energy changes of about 380 to 1,815 (beta 25 and change 1,000 give
25,000 against 23,976, weight 59 against 71). Every earlier run used a
larger beta or smaller changes. The flip weight is stated in plan,
section 1.3. Caught in ``reweight``, which now ends with a problem whose
biases climb from 500 in steps of 4 at ``START_BETA`` 0x0019:
``small beta, first epoch: chain 0 ENERGY at flip 202 expected 17c0, got 17c4``.

``8`` (tern_chain.sv:300, ``state[0]`` stuck at 1 in the SWEEP item's
comparison). REWEIGHT (2) then also matches SWEEP, and the chain leaves
REWEIGHT for RUN while the update unit is still busy, so ``STATUS`` reads
2 (stepping) through the re-weighting sweep, where it reads 1 for about
520 cycles. The state codes are stated in interface, section 4.1. Caught
in ``reweight``, which now reads ``STATUS`` back to back across the
boundary with a schedule step and requires state 1 for at least 256
cycles (one sweep word a cycle, plan, section 3.2):
``state 1 read over 1 cycles, a sweep of 256 words takes at least 256``.

``106`` (tern_update.sv:142, reset value of ``receiving`` inverted).
``receiving`` is read only in the condition that clears ``init_mode`` and
``rebuilding``. The same reset clears both, and only ``sweep_start`` sets
them, which also loads ``receiving``. From reset to the first
``sweep_start`` both are 0 in either design, and after it the designs are
equal, so no output can change. No test can catch it. Proved equivalent
in section 4.

``107`` (tern_exchange.sv:214, ``grant_internal`` inverted in
``decide_start``). With one chain no internal decision is ever granted, so
the decision unit starts every cycle with the internal tag. Its data path
loads every cycle anyway, and an internal result is dropped because
``internal_started`` never sets. Proved equivalent in section 4.

3.2 tern_sa, second draw
------------------------

``15`` (tern_load.sv:110, ``count_next == 2'd1 && !skid_ready`` stuck at 0).
Ready then rises only once the skid buffer is empty, so after each east
stall ``load_in_ready`` rises a cycle late and ``load_out_valid`` is low on
some edges where ``load_out_ready`` is high while beats wait. Interface,
section 5.1, states that the skid buffer lets ``load_in_ready`` come from a
flop and still take one beat a cycle. The new check reads this as one beat
for every cycle in which the east side takes one, which the section does
not state for a stalling east side in so many words. Caught in ``load``,
which now sends 400 beats with no gaps against a 40% east stall:
``load: east ready edges without a beat while the input was full expected 0, got 23``
(the bench prints the count in hexadecimal, 35).

``21`` (tern_sram_variable.sv:14, ``write_enable`` stuck at 1 at the SRAM
pin). Every read also writes the last pipeline word into the address read.
The SRAM model returns the old word on a write cycle, so the read data stay
right, and every read leads to a full rewrite of the same word from those
data (walker leaf read, then the repair write; sweep or neighbour read,
then the update write) before anything reads that word again. A core reset
in mid-step can leave a wrong word, but the chain must then be started
again, and the initial sweep writes all 256 words without reading them.
Listed survivor: argued from the RTL, not proved, and no test can see it.

``25`` (tern_host_regs.sv:252, bit 45 of the latched flip count stuck at
0). The 48-bit count is cleared by START and only counts up, and no
register presets it (interface, section 4.2). Bit 45 needs 2^45 flips, at
least 26 cycles of 1.111 ns each, which is 1.0 x 10^6 s (11.8 days),
against 1.14 ms of simulated time in all twelve runs together. Listed
survivor: out of reach.

``29`` (tern_exchange.sv:436, ``!east_live`` stuck at 0 in
``east_pending``). With the east link enabled and ``xe_in_live`` low at a
boundary where the instance initiates east, the pending exchange is never
dropped and the epoch never ends, so the chain stops at its boundary 2.
Interface, sections 6.2 and 6.4, state that an initiator skips a partner
that is not live. Caught in ``hosterr``, which now enables both links with
neither neighbour live: ``chain 0 did not reach 1100 flips`` and
``EPOCHS after 1100 flips at both row ends expected 4, got 2``.

``30`` (tern_exchange.sv:264, ``decide_done_tag == TAG_WEST`` stuck at 1
in ``west_result``). With one chain a west and an east decision never meet
in the decision pipeline, since the turns alternate by epoch and an epoch
ends only after its decision, and no internal decision exists. A proof of
section 4 decided it once, by scorr and pdr in yosys-abc in about 21
minutes on an earlier form of the miter, but inside ``make mutant_proofs``
pdr does not finish in its 30 minutes, so the entry stays open. Listed
survivor: equivalent by that single run and by the argument, not by the
committed target.

``97`` (tern_update.sv:222, ``sweep_word != 8'd255`` stuck at 0 in
``more_after``). No sweep burst continues, so each sweep read waits for the
previous write and a boundary with a re-weighting sweep grows from about
541 to 1,567 cycles, with every weight still right. Plan, section 9,
gives about 560 cycles to an epoch's boundary work in the throughput
budget. Caught in ``reweight``, by the same boundary timing with a limit of
700 cycles:
``1567 cycles between stepping reads, expected at most 700``.

``110`` (tern_exchange.sv:349, ``west_swap`` stuck at 1 inside
``if (east_swap)``). Every boundary without a swap tells the chain to swap
to its own beta and step index, and the residence unit then rebuilds its
threshold as (index + 1) x ``SCHEDULE_PERIOD``. That equals the running
sum only while the period is unchanged. Interface, section 4.3, lets a
period written during a pause apply from the next boundary, and plan,
section 1.8, rebuilds the threshold only after an accepted exchange.
Caught in ``pause``, which now writes a new ``SCHEDULE_PERIOD`` while
paused: ``after a new SCHEDULE_PERIOD: chain 0 BETA at flip 1842 expected 1800, got 1600``.

3.3 tern_pair, default draw
---------------------------

``9`` (tern_host_ahb.sv:172, ``reset_seen_twice`` of instance0 stuck at 1).
A fabric reset then clears the request toggle at its first low edge, not
its third. ``hresetn`` leaves a fabric register at an ``hclk`` edge, so
the first low edge comes a full ``hclk`` period (three ``clk`` cycles)
after the pin falls. The core sees the reset two to three ``clk`` edges
after the fall and the falling toggle at least two edges after that first
low edge, so at least two cycles later with any mix of two- and three-edge
synchronizers, and it keeps the acknowledge aligned meanwhile. No access
is replayed, and after the four low edges of the shortest reset both
toggles are 0 as in the original (interface, section 3.2). Listed
survivor: argued from the RTL, not proved.

``23`` (tern_sram_variable.sv:14, ``chip_enable`` of instance0's variable
store stuck at 1). The SRAM then also reads in idle cycles, where its
model leaves the read port undefined, so the design must never use those
data. The leaf weights are taken two cycles after a leaf read, the energy
change only with a flip and the repair inputs only while valid. The
non-interference proof of section 4 (read data after an idle cycle free and
different in two copies) is undecided at 1,200 s. Listed survivor: argued
from the RTL, not proved.

``24`` (tern_exchange.sv:430, instance0's ``east_closing`` inverted). Only
instance0's ``xe_out_live`` toward instance1 changes, in the cycles after
the acknowledge, and instance1's west responder reads it again only when it
waits for a request. The proof of section 4 at the scope of the two
exchange units joined finds a difference, but only when instance1 starts
a new epoch with a west turn within three cycles of its acknowledge. In the
pair an epoch runs for its steps before its boundary, and a START clears
the epoch count to the first epoch, which takes no role, so the case cannot
arise. Listed survivor: not observable at the pair's ports by that
argument, which is not proved.

``28`` (tern_coupling_store.sv:125, the constant 10 in ``10*candidate``
changed). With one chain ``candidate`` is always 0. Proved equivalent in
section 4.

``94`` (tern_chain.sv:381, instance0's ``exchange_rand`` loads every
cycle). ``boundary_ready`` follows ``schedule`` by one cycle, so
``barrier_met`` rises in the cycle after ``schedule``, and the exchange
unit takes ``held_rand`` at its end from the value loaded at the
``schedule`` edge, the same in both designs. A later barrier needs a START
that voided the epoch, and that barrier is the new chain's boundary 0,
which takes no role. Listed survivor: argued from the RTL, not proved.

3.4 tern_pair, second draw
--------------------------

``2`` (tern_exchange_decide.sv:149, instance0 reads partial product 3 in
place of 1). With a beta difference of 16 only partial product 1 is
nonzero, so the mutant's magnitude is 0 and its weight 4095. Every earlier
beta difference had equal nibbles 1 and 3 or energies too far apart to
matter. The decision rule is interface, section 6.3. Caught in ``ends``,
which now makes instance0 answer a west request 16 above its beta and
1,000 below its energy with rand 4000 (weight 273, rejected):
``ends, west request near the draw: instance 0 against its model alone: chain 0 BETA expected 000004cd, got 000004dd``.

``5`` (tern_coupling_store.sv:67, bit 32 of the cleared high half of the
assembly). Only the last word of a load with an odd count changes, at slot
1's index bit 1 of that list, whose coupling is 0, and tern_update reads a
slot's index only when its coupling is nonzero. A non-interference proof
on tern_update, with the index bits of slots without coupling free in two
copies, did not decide: scorr kept 2,309 of 2,405 latches, and a bounded
check stopped on an assertion at its third step that was not traced, most
likely from a start state that reset never gives. It is not committed.
Listed survivor: argued from the RTL, not proved.

``10`` (tern_exp_table.sv:12, instance1's decision table index bit 1
inverted). Caught in ``ends``, where instance1's east offer is answered
with a product that puts the decision on table entry 16 (2,895 accepts rand
2,804) against entry 18 (2,772 rejects):
``ends: instance 1 BETA after the east decision near the draw expected a00, got a01``.

``19`` (tern_reset_sync.sv:36, instance0's ``rst_n`` inverted in the test
mode path). In test mode the core takes ``rst_n`` directly (interface,
section 7.1), and the mutant holds instance0's core in reset while the pin
is high. Capture mode (``test_mode`` 1, ``scan_en`` 0) is a timed
functional mode (plan, section 2.3). Caught in ``shift``, which now runs
in capture mode:
``pair load stream did not drain in 21480 cycles: 1023 to send, 0 expected at the output``.

``23`` (tern_sa.sv:322, instance1's ``chain_status[1]`` stuck at 0 for
``chain_started``). A stepping chain then reads as not started, and the
pair's ``xe_out_live`` falls while instance1 steps. Interface, section 6.2,
holds live high while the east link is enabled and the chain is started.
Caught in ``ladder``, which now holds ``xe_out_live`` for 200 cycles once
instance1 has made 64 flips:
``xe_out_live of instance 1 started with its east link on: cycles with the pin not at 1 expected 0, got c8``.

``29`` (tern_carry_save.sv:65, instance0's weight lane 3, ``a[5]`` inverted
in ``a & b``). Every start beta of the bench had zero low bits, so bit 5 of
every row was 0. A model of the reduction found ``START_BETA`` 0x04CD, at
which energy changes of 5, 10, 13, 15, 25 and 30 give another weight.
Caught in ``ends``, which now starts instance0 at that beta:
``west answer energy, epoch 1 expected ff057d, got fef55b``.

``32`` (tern_exchange.sv:430, instance0's ``east_closing`` stuck at 0). As
``24`` of the default draw. Listed survivor.

``91`` (tern_host_ahb.sv:174, instance1's ``reset_seen_twice`` ignores the
pin). After a fabric reset of four or more low edges both toggles stay
level at their old value, since the core aligns the acknowledge while it
sees the reset, and the crossing then works alike for either polarity. The
one difference is at exactly three low edges, below the minimum of four
``hclk`` cycles (interface, section 7.3), so a test of it would fail on the
clean design too. Listed survivor: argued from the RTL, not proved.

``97`` (tern_chain.sv:85, instance1's chain clock gate held open). The
chain clock then never stops, which changes an output only if a chain
register that loads without a condition is read while the gate would be
closed. Every unit is quiet when the gate closes, and the walker's node
register loads only in its phases, but the proof of section 4 is
undecided at 1,200 s. Listed survivor: argued from the RTL, not proved.

``98`` (tern_coupling_store.sv:123, a constant of the grant's range check).
In sign-off's reading the changed constant is the lower bound of the check
on ``grant[candidate]``, and ``candidate`` is never negative. Proved
equivalent in section 4.

``101`` (tern_host_crossing.sv:76, instance1's ``access_write`` inverted).
The inverted output also feeds the register's own hold path, so a value
captured in one cycle reads inverted in the next, is loaded inverted, and
reads right again in the cycle after. The access executes exactly two
cycles after its capture, and every use of ``access_write`` is qualified by
``access_valid``. Proved equivalent in section 4, with ``response_data``
compared once the first read after reset has written it, since it has no
reset and the fabric takes it only after a read.

``102`` (tern_exchange.sv:451, instance0's ``xe_out_req`` inverted inside
``if (east_ack)``). In sign-off's netlist this is the EAST_DECIDE arm, so
the internal request toggles every cycle of the eight-cycle decision and
ends low. Instance1 has just left its acknowledge state with nothing
pending, and its next responder boundary lies hundreds of steps away, so
the pulses stay on the internal link. The proof of section 4 at the scope
of the two exchange units finds a difference only when instance1 opens a
new west turn within a few cycles of its acknowledge, as for ``24``.
Listed survivor: not observable at the pair's ports by the argument of
``24``, which is not proved.

``103`` (tern_host_crossing.sv:77, instance1's ``access_write_data`` loads
every cycle). The fabric holds the request's data from its toggle until
the acknowledge (interface, section 3.2), and every use is qualified by
``access_valid``, so the executed data are the same. At the crossing's
scope, with that rule of the fabric as an assumption, the proof of
section 4 finds a difference: the acknowledge synchronizer, started from
any state, shows the core a request toggle that the fabric never raised.
From reset the synchronizer carries the fabric's own toggle, but the proof
over both host units and both clocks that would rule this out was not made.
Listed survivor: argued from the RTL, not proved.

``106`` (tern_load.sv:84, instance1's ``east_free`` without
``!east_valid``). The first forwarded beat then stays in the skid buffer
while ``load_out_ready`` is low, and ``load_out_valid`` stays low.
Interface, section 5.1, defines the handshake but does not say outright
that a sender raises valid without waiting for ready. The new check rests
on that usual rule of a valid/ready stream. Caught in ``regs``, which now
stalls the east end while eight beats reach the unarmed pair:
``load_out_valid with forwarded beats held by the stalled east end expected 1, got 0``.

4 Equivalence proofs
====================

``make mutant_proofs`` (``scripts/mutant_proofs/``) decides survivors that
no test reaches. Each proof copies ``rtl/`` twice into ``build/proofs``,
applies a patch that makes the mutant's change in one copy, reads both with
``read_slang``, flattens them and joins them in a miter that compares every
output. The SRAMs become ports: their pins are compared when used and their
read data is a free input shared by both copies. Clock gates become enables,
every flop starts from one arbitrary state shared by the copies, and reset
is asserted in the first cycle and free after it. The engine is abc pdr
under sby, or scorr in yosys-abc and then pdr, where an invariant is stated
with the outputs so that scorr proves both by induction. Each setup was run
once on a change that does reach an output, and each of those runs fails.
The table gives F1, the whole target on 4767911, which ended with
``MUTANT PROOFS PASS`` after 30 minutes: every entry that must pass passed,
every entry that must fail failed, and the three open ones timed out.

=========================  ====================  ===========  =======  =========================================
Proof                      Scope                 Mutant       Result   Time
=========================  ====================  ===========  =======  =========================================
update_receiving           tern_update           sa 106       pass     13 s, scorr, invariant on ``receiving``
exchange_internal          tern_exchange         sa 107       pass     464 s
store_read_word            tern_coupling_store   pair 28      pass     14 s
store_grant                tern_coupling_store   pair 98      pass     14 s
crossing_write_inverted    tern_host_crossing    pair 101     pass     1 s
exchange_west_tag          tern_exchange         sa 30        open     timed out at 1,807 s, scorr keeps 1,730 of 1,736 latches
update_idle_read           tern_update           pair 23      open     timed out at 1,202 s
chain_gate_open            tern_chain            pair 97      open     timed out at 1,202 s
link_closing_inverted      two tern_exchange     pair 24      differs  28 s
link_closing_cleared       two tern_exchange     pair 32      differs  20 s
exchange_request_toggled   two tern_exchange     pair 102     differs  19 s
crossing_capture_held      tern_host_crossing    pair 103     differs  1 s
=========================  ====================  ===========  =======  =========================================

``update_receiving`` states that every register but ``receiving`` is equal
in both copies and that ``receiving`` differs only while ``init_mode`` and
``rebuilding`` are 0 in both. Without that invariant scorr left 2,222 of
2,406 latches and pdr did not finish in 600 s. ``crossing_write_inverted``
compares ``access_write`` and ``access_write_data`` only in cycles with
``access_valid``, the only cycles in which the register file reads them,
and ``response_data`` once a read after reset has written it.

The four proofs that differ are expected to, at their scope. At the scope
of the two exchange units instance1 may open a new epoch with a west turn
within three cycles of its acknowledge, because its epoch count and start
are free inputs there. At the crossing's scope the acknowledge
synchronizer starts from any state and can show the core a request toggle
that the fabric never raised. Neither case can arise from reset at the
level by the arguments of section 3, which are not proved. The ten setup
checks of the target change the reset value of ``init_mode``,
``write_now`` (twice), ``xe_out_energy`` (twice), ``write_store``,
``east_open``, ``start``, the read data and the write data, and each of
them fails as it must.

5 Bench time, coverage and gate-level runs
==========================================

G1 ran ``signoff run signoff/LEVEL.toml --only
design,bench,gatesim,mutants,coverage --record`` at both levels on
ed59de2, against the synthesized netlist and the ECO stage's netlist of the
1.1 layout. The table gives its results next to R15's sign-off (E9, T14).

=========  ==============================  ==============================  ==============================
Level      Check                           R15 (62db562)                   G1 (ed59de2)
=========  ==============================  ==============================  ==============================
tern_sa    bench                           16 of 16                        16 of 16
tern_sa    gatesim, both netlists          24 of 24                        24 of 24
tern_sa    line coverage                   97.698% (1,146 of 1,173)        97.698% (1,146 of 1,173)
tern_sa    branch coverage                 97.004% (518 of 534)            97.004% (518 of 534)
tern_sa    mutants, default draw           93.3% and 90%                   100% and 90%
tern_pair  bench                           16 of 16                        16 of 16
tern_pair  gatesim, both netlists          24 of 24                        24 of 24
tern_pair  line coverage                   97.698% (1,146 of 1,173)        97.698% (1,146 of 1,173)
tern_pair  branch coverage                 96.255% (514 of 534)            96.442% (515 of 534)
tern_pair  mutants, default draw           86.7% and 95%                   86.7% and 95%
=========  ==============================  ==============================  ==============================

Every gate-level run passes from three random starts and from all ones on
both netlists. ``--record`` wrote tern_sa's three bench figures to
``runs/signoff.csv`` with their values unchanged (57,430 workload cycles,
2,150 flips, 26 cycles a step), because the workload run is unchanged and
still gives the activity for power. At tern_pair these checks give no
figure, so its ``record`` check stopped with ``the checks that ran gave no
figure``. G2 ran the same five checks there again on ed59de2 without
``--record``, and all five pass (SIGNOFF PARTIAL).

Sign-off's ``rtl_simulation_s`` sums the wall time of a bench's twelve
runs. The table gives it with the simulated time of the twelve runs. The
new benches were measured by ``--only design,bench -j 1`` on ed59de2, one
run at a time on an otherwise quiet machine (load about 1). M1's runs of
the old benches ran with three other sign-off runs beside them, so their
wall times are high, and the simulated time is the better comparison.

=========  =============================  =============================
Level      Benches of 1.1 (M1)            New benches (ed59de2, -j 1)
=========  =============================  =============================
tern_sa    8.45 s, 1,079 us simulated     7.94 s, 1,136 us simulated
tern_pair  15.98 s, 1,101 us simulated    12.57 s, 1,122 us simulated
=========  =============================  =============================

Both stay well under the 40 s that the bench check advises.

The tern_pair bench's new exchange partner is a class. Declared inside the
bench module, it kept Verilator from inlining the module, and the bench's
long test process escaped the build's handling of long functions, so the
bench check took 1,224 s in M2 against 70 s once the class stood outside
the module (ed59de2). M2's tern_pair runs used the first form and M3
repeated the second draw with the second.

6 Open
======

The survivors that remain after M2 and M3 are listed below with the
strength of their reason.

=========  =======  ======  =================================================
Level      Draw     Number  Reason
=========  =======  ======  =================================================
tern_sa    default  106     proved equivalent (F1)
tern_sa    default  107     proved equivalent (F1)
tern_sa    seed 2   21      argued from the RTL, not proved
tern_sa    seed 2   25      out of reach, 2^45 flips
tern_sa    seed 2   30      argued, proved once outside the target, open in F1
tern_pair  default  9       argued from the RTL, not proved
tern_pair  default  23      argued from the RTL, proof undecided
tern_pair  default  24      argued from the RTL, differs at the scope of the two exchange units only
tern_pair  default  28      proved equivalent (F1)
tern_pair  default  94      argued from the RTL, not proved
tern_pair  seed 2   5       argued from the RTL, proof undecided and not committed
tern_pair  seed 2   32      as 24
tern_pair  seed 2   91      argued from the RTL, needs a reset one cycle under the minimum
tern_pair  seed 2   97      argued from the RTL, proof undecided
tern_pair  seed 2   98      proved equivalent (F1)
tern_pair  seed 2   101     proved equivalent (F1)
tern_pair  seed 2   102     as 24
tern_pair  seed 2   103     argued from the RTL, differs at the crossing's scope only
=========  =======  ======  =================================================

Further weaknesses of the new checks:

- The gapless load check of tern_sa and the stalled east end of tern_pair
  rest on readings of interface, section 5.1, that the section does not
  state in so many words.
- The 700-cycle limit on a boundary with a re-weighting sweep is a margin
  on the plan's figure of about 560 cycles, not a stated bound.
- The decisions near the draw of tern_pair's ``ends`` run are built for its
  seed 15. With another seed the bench fails if no pair of table entries
  lies on either side of the drawn rand, and says so.
- The second draw of tern_pair catches 14 of 20 in control logic, exactly
  its bar of 70%.
- No test was found to fail on the clean design, so no fault of the design
  is reported.
