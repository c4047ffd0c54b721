======================================================
Release 1.1, runs R14, E8, T13 and the release run R15
======================================================

1 Runs
======

R14 is the first layout of tern_sa with the hold repair of run H1's fix
(``runs/2026-12-25-hold-causes.rst``): the flow of commit b217283, with
``make -k -j2 signoff SIGNOFF_FLAGS=--record RELEASE_RUN=R14`` in the
development build. The stage hashes redid every stage, since
``flow/tern_sa/config.mk`` changed. Synthesis, the floorplan and placement
came out byte for byte as in R13 (``1_2_yosys.v``, ``2_floorplan.odb`` and
``3_place.odb``), so every difference below comes from the tree stage on.
E8 is tern_sa's sign-off on the ECO stage of R14 and T13 tern_pair's on its
layout through R14's views.

R15 is the release run of 1.1: ``make -k -j2 signoff SIGNOFF_FLAGS=--release
RELEASE_RUN=R15`` in a fresh clone of commit 62db562, with ``build/``
linked to a folder of its own and the clone's parent folder holding a link
to the locked files. E9 and T14 are its sign-off runs. It ran from 22:02
to 00:10, beside the own checks of R14, a CI run and the drc seeds of
section 6, each at its own fixed thread count. Nothing was pulled into the
clone during the run.

2 Hold repair by stage
======================

The tree stage repaired setup only, as before (``Found 143 endpoints with
setup violations``, ``Resized 4 instances``). After global routing and the
flow's own setup repair (``No setup violations found``), ``hold.tcl`` found
and repaired the endpoints under 8 ps with HB4xp67 cells:

.. code-block:: text

   [INFO RSZ-0046] Found 1561 endpoints with hold violations.
       final |       0 |    1669 |            0 |    +1.1% |   8.003 |   0.000 | exchange/west_partner_beta[2]$_SDFFE_PN0P_/SI
   [INFO RSZ-0032] Inserted 1669 hold buffers.
   worst slack max 39.4
   worst slack min 7.3

Global routing had no overflow before the repair, and the legalization of
the new cells moved none by more than 11.2 um. Detailed routing took
32 min 46 s (R13: 42 min 53 s) and ended with no violation. The ECO read
the extracted parasitics and repaired the endpoints that routing had moved
under 5 ps:

.. code-block:: text

   worst slack max 71.0
   worst slack min -0.5
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   eco: 12 cells added, moved or resized, 24 nets to reroute
   eco: 0 routing violations

``make hold_buffers`` counts them from the logs:

.. code-block:: text

   stage    repairs  endpoints  buffers  log
   cts            0          0        0  build/tern_sa/logs/asap7/tern_sa/base/4_1_cts.log
   grt            2       1561     1669  build/tern_sa/logs/asap7/tern_sa/base/5_1_grt.log
   eco            1         12       12  build/tern_sa/logs/asap7/tern_sa/eco/6_0_eco.log
   total                  1573     1681
   HOLD_BUFFERS PASS: 1681 hold buffers, limit 3000

Run H1's tables on R14's tree stage (``make hold_causes`` at the 8 ps
margin, the ``flow`` view) put the endpoints under 8 ps at 616 SRAM inputs,
318 input ports, 552 scan hops between copies of one gate, 31 scan hops
across branches and 19 register-to-register paths, and no scan hop within
one leaf. The repair placed about one cell an endpoint.

3 Sign-off
==========

E8 passed every check of tern_sa but ``rebuilt``, which compared R14's
views with the committed views of 1.0 before they were renewed. Once the
views of R14 were copied into ``views/``, ``signoff run --only rebuilt``
passed 7 of 7. T13 failed on its two ``tool:`` rows and on ``levels``,
which reads E8's verdict. Both ``tool:`` rows were tried again with
signoff 1.6d and fail as before:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed
           fail SS: 259 of 1756 loaded nets have no or partial parasitics (unrouted or open?): link_ack, link_east_beta[0], ...
   OPEN  slack        25 of 30 items passed
           fail output_setup/func/SS: -0.24964 ns (at least 0), instance0/xw_out_ack to xw_out_ack
           fail hold/func/SS: -0.20411 ns (at least 0), load_out_ready to instance1/load_out_ready

E9, the sign-off of the release run, gave tern_sa **SIGNOFF PASS** at
``--release``, with every figure equal to E8's:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        48 of 48 items passed, 315 s
   PASS  mutants      2 of 2 items passed, 1281 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tern_sa: 30 passed; not applicable: frozen, antenna, levels, faults

T14 failed at ``--release`` on exactly the items of its two ``tool:`` rows,
with the same figures as T13. Its ``levels`` check passed, since E9 passes, and its ``record`` check passed 15 of 15. Every file of the release
package repeated R14's byte for byte (all 12 checksums of the manifest, the
GDS among them), and so did the databases up to the tree stage and the
final DEF and netlist. The ``.odb`` files from global routing on differ
from R14's in the order of some internal lists only, with the same DEF.

The figures of 1.0 and 1.1 are given in the following table. Both come
from release runs at ``--release`` from a clean checkout.

=======================================  ===========================  ===========================
Figure                                   1.0 (R13, E7)                1.1 (R15, E9)
=======================================  ===========================  ===========================
Hold cells over the flow                 11,469 BUFx2                 1,681 HB4xp67
  at the tree stage                      11,214                       0
  after global routing                   254                          1,669
  in the ECO                             1                            12
Endpoints repaired for hold              8,513                        1,573
Placed cells                             72,133                       62,333
Standard-cell area                       9,351 um2                    8,684 um2
Routed utilization                       58.2%                        55.9%
Wire length                              411,797 um                   385,423 um
Power at TT on the workload              35.99 mW                     35.46 mW
  leakage                                0.740 mW                     0.739 mW
  SRAMs (estimate)                       21.64 mW                     21.64 mW
Setup, func, SS / TT / FF                +34.6 / +142.6 / +203.4 ps   +70.7 / +169.8 / +221.0 ps
Hold, func, SS / TT / FF                 +40.9 / +25.2 / +7.2 ps      +12.0 / +12.1 / +5.0 ps
Setup, shift and capture, SS / FF        +4.601 / +4.766 ns           +4.612 / +4.768 ns
Hold, shift and capture, SS / FF         +46.3 / +7.2 ps              +21.0 / +5.0 ps
Insertion delay, SS (sign-off / own)     228.4 / 246.7 ps             227.0 / 245.2 ps
Skew, SS (sign-off / own)                42.5 / 47.9 ps               41.1 / 47.4 ps
Clock slew at the registers, TT          51.3 ps                      52.2 ps
Port register skew, SS                   24.4 ps                      21.8 ps
Static IR drop, VDD / VSS                1.144% / 1.024%              1.141% / 1.023%
SLVT share of cells                      18.5%                        21.4%
Die area                                 29,356 um2                   29,356 um2
=======================================  ===========================  ===========================

The hold slack at FF fell from 7.2 to 5.0 ps, because the ECO now repairs
to 5 ps what 1.0 had overrepaired to 22 ps. Sign-off's 10 ps hold
uncertainty and 5% OCV stand in every mode. Setup gained 36.1 ps at SS. The worst
setup paths of the two runs were not compared in full, so the share of
the removed buffers in that gain is not measured. The SLVT share
rose from 18.5% to 21.4% because the RVT buffers left; the count of SLVT
cells is almost unchanged.

4 Own checks
============

Every own check passed after E8 and T13, and again after E9 and T14 with
the same figures. The lines of R15 are the following.

.. code-block:: text

   XCHECK PASS: 472 core-clock samples, 2 reads, every control output known
   RESET_MIX PASS: rst_n 23.331 ns passes and 17.716 ns fails in 13 seeds each, acknowledge synchronizer at 2 edges rising and 3 falling
   PASS  utilization              54.4% (cells 8344 um2, SRAMs 7225 um2, core 177.55 x 161.19 um), limits 48 to 62%
   PASS  scan chains              16 of 16 chains, 7960 flops: one clock each, synchronizers off
   SCAN_SHIFT PASS: 16 chains shifted over 586 cycles
   VT_SHARE PASS: SLVT 21.41% of 62333 cells, limit 25.0%
   CLOCK_TREE PASS: insertion 245.2 ps, skew 47.4 ps over 7823 registers
   HOLD_BUFFERS PASS: 1681 hold buffers, limit 3000
   1280 pins compared, largest difference 5.3 ps, limit 10.0 ps       (SS; TT 4.3 ps, FF 3.5 ps)
   Worst register-to-register slack at FF: setup 512.8 ps, hold 5.0 ps
   Worst setup slack of the top's inputs at SS: 43.0 ps
   Worst hold slack of the top's inputs at FF: 23.8 ps

The flat timing of ``tern_pair`` names its unannotated drivers since
e47fb63. The flat and ports sessions list 506 at every corner, 366
clock-tree dummy loads whose output has no net and 140 unused SRAM read
bits whose nets have no load. The views session lists the 259 abutted
links, whose pins touch. No driver of a loaded net lacks parasitics.

5 Views
=======

``scripts/liberty_diff.py`` compared the views of 1.1 with those of 1.0.
Every one of the 3,790 arcs of each corner is in both, with the same
indices, and no pin changed direction. The largest change of each kind is
given in the following table.

============  ==========  ==========  ==========  ==========================================================
Kind          SS          TT          FF          Largest arc
============  ==========  ==========  ==========  ==========================================================
any           +126.1      +86.0       +60.6       ``scan_in[11]`` setup against ``clk``, fall, at 160 ps
delay         +70.0       +41.1       +31.8       ``xw_out_beta[2]`` (SS), the early arc of ``xw_out_live``
transition    +2.4        +1.7        +1.3        ``xw_out_live`` fall transition
constraint    +126.1      +86.0       +60.6       ``scan_in[11]`` setup, as above
capacitance   -7.25       -7.25       -7.25       ``load_in_data[121]``, 10.09 to 2.84 fF at SS
============  ==========  ==========  ==========  ==========================================================

``scan_in[11]`` gained setup time, because its path to the first flop of
chain 11 holds one HB4xp67 where 1.0 had two BUFx2. The path of
``load_in_data[121]`` holds one HB4xp67 where 1.0 had three BUFx2, and its
pin capacitance fell. The exchange outputs are later at the table's largest
loads. On ``xw_out_beta[2]`` the register drives the output inverter
directly, where 1.0 had a BUFx4f between them; the cause of the 70 ps at
11.5 fF was not traced further. E9's port budgets and flat timing of T14
pass with these views.

6 Not run
=========

The drc check runs on a draw of windows. On R14's layout, sign-off's draw
and five further seeds of ``make drc_seeds_tern_sa`` drew 184 of tern_sa's
306 windows with no marker (``scripts/drc_windows.py``); tern_pair was
checked on sign-off's draw of 145 of its 722 windows only. The mutant
survivors are those of 1.0 (4, 8, 106 and 107 at tern_sa; 9, 23, 24, 28 and
94 at tern_pair), and the testbench was locked for this job, so no test was
added for them. The SRAM figures rest on typical-only abstracts and are
estimates, the power of the SRAMs among them. No routed layout of 1.1
without the ECO was signed off.
