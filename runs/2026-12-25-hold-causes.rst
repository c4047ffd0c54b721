Hold endpoints of release 1.0 by cause, run H1
==============================================

1 Run
=====

Release 1.0 placed 11,469 hold buffers in tern_sa, 16% of its 72,133
placed cells. R13's flow logs give them by stage:

.. code-block:: text

   4_1_cts.log   [INFO RSZ-0046] Found 8278 endpoints with hold violations.
   4_1_cts.log   [INFO RSZ-0032] Inserted 11214 hold buffers.
   5_1_grt.log   [INFO RSZ-0046] Found 234 endpoints with hold violations.
   5_1_grt.log   [INFO RSZ-0032] Inserted 254 hold buffers.
   6_0_eco.log   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   6_0_eco.log   [INFO RSZ-0032] Inserted 1 hold buffers.

The tree stage and global routing repaired hold to 22 ps above zero
(``HOLD_SLACK_MARGIN``) and the ECO to 5 ps. The release's documents traced
most of the buffers to scan paths stitched across clock gates, but no run
had measured it.

H1 measures it. The tree stage of R13 was run again from R13's placed
database in a checkout of 0aef31c, with ``scripts/hold_causes_cts.tcl`` as
``POST_CTS_TCL``. The hook runs the setup part of the stage's repair as the
flow does and keeps the database before hold repair. Its log repeats
R13's setup lines (``Found 143 endpoints with setup violations``,
``Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT``).

``scripts/hold_causes.tcl`` then read that database in eight sessions, one
for each mode and corner, with wires estimated from placement and clock
wires on M5 as the tree stage estimates them. The mode ``flow`` is the
stage's own view, with both test pins free. The modes ``func``, ``shift``
and ``capture`` tie them as sign-off does. Each session lists every
endpoint whose hold slack lies under the 22 ps margin and splits its slack
as

   slack = data - skew - hold - uncertainty

where data is the data arrival after the launching clock edge at the
register (for a port, after the port's own arrival), skew is the capture
clock arrival less the launch arrival less the common-path credit, hold is
the library's hold time and the uncertainty is the SDC's 10 ps. A scan hop
is an endpoint on an SDFH ``SI`` pin driven by another scan flop. It lies
within one leaf when both flops hang on one clock net after the tree,
within one branch when their nets come from copies of one clock gate (or
both from the free-running clock), and across branches otherwise, as
``flow/scripts/scan.tcl`` stitched them. ``scripts/hold_causes.py`` made the
tables below. Figures are in picoseconds, and the shortfall is the margin
less the slack.

2 Endpoints under the margin
============================

The table gives each class in each mode and corner, with the mean of each
term.

=======  ======  =================  ============  ==========  =========  ====  =====  ====  ===========  ======
Mode     Corner  Kind               Under margin  Under 0 ps  Shortfall  Skew  Data   Hold  Uncertainty  Margin
=======  ======  =================  ============  ==========  =========  ====  =====  ====  ===========  ======
capture  ff      scan_same_leaf     4005          0           4.8        0.2   33.3   5.9   10.0         22.0
capture  ff      scan_same_branch   2643          137         10.1       7.8   35.3   5.6   10.0         22.0
capture  ff      scan_cross_branch  120           1           10.6       10.2  37.6   5.9   10.0         22.0
capture  ff      functional         528           1           4.2        11.7  45.2   5.6   10.0         22.0
capture  ff      sram               662           439         41.3       36.0  76.7   50.0  10.0         22.0
capture  ss      scan_same_branch   191           9           8.8        31.5  63.8   9.1   10.0         22.0
capture  ss      scan_cross_branch  4             0           4.1        28.3  69.2   13.1  10.0         22.0
capture  ss      sram               374           226         25.3       61.7  118.5  50.0  10.0         22.0
flow     ff      scan_same_leaf     4005          0           4.8        0.2   33.3   5.9   10.0         22.0
flow     ff      scan_same_branch   2643          137         10.1       7.8   35.3   5.6   10.0         22.0
flow     ff      scan_cross_branch  120           1           10.6       10.2  37.6   5.9   10.0         22.0
flow     ff      functional         528           1           4.2        11.7  45.2   5.6   10.0         22.0
flow     ff      sram               662           439         41.3       36.0  76.7   50.0  10.0         22.0
flow     ff      port               320           315         43.1       21.9  15.7   4.8   10.0         22.0
flow     ss      scan_same_branch   191           9           8.8        31.5  63.8   9.1   10.0         22.0
flow     ss      scan_cross_branch  4             0           4.1        28.3  69.2   13.1  10.0         22.0
flow     ss      sram               374           226         25.3       61.7  118.5  50.0  10.0         22.0
flow     ss      port               319           273         35.4       29.0  30.0   4.3   10.0         22.0
func     ff      scan_same_leaf     4005          0           4.8        0.2   33.3   5.9   10.0         22.0
func     ff      scan_same_branch   2643          137         10.1       7.8   35.3   5.6   10.0         22.0
func     ff      scan_cross_branch  120           1           10.6       10.2  37.6   5.9   10.0         22.0
func     ff      functional         528           1           4.2        11.7  45.2   5.6   10.0         22.0
func     ff      sram               662           439         41.3       36.0  76.7   50.0  10.0         22.0
func     ff      port               320           315         43.1       21.9  15.7   4.8   10.0         22.0
func     ss      scan_same_branch   191           9           8.8        31.5  63.8   9.1   10.0         22.0
func     ss      scan_cross_branch  4             0           4.1        28.3  69.2   13.1  10.0         22.0
func     ss      sram               374           226         25.3       61.7  118.5  50.0  10.0         22.0
func     ss      port               319           273         35.4       29.0  30.0   4.3   10.0         22.0
shift    ff      scan_same_leaf     544           0           4.0        0.1   33.1   5.0   10.0         22.0
shift    ff      scan_same_branch   977           22          7.3        5.5   35.2   4.9   10.0         22.0
shift    ff      functional         36            0           3.2        2.5   36.8   5.5   10.0         22.0
shift    ff      sram               7             0           2.7        19.3  98.6   50.0  10.0         22.0
shift    ss      scan_same_branch   36            0           8.9        31.8  61.5   6.7   10.0         22.0
=======  ======  =================  ============  ==========  =========  ====  =====  ====  ===========  ======

Each endpoint counts once below, at its worst mode and corner.

=================  ============  ==========  =================  ===================
Kind               Under margin  Under 0 ps  Shortfall to 0 ps  Shortfall to margin
=================  ============  ==========  =================  ===================
scan_same_leaf     4005          0           0                  19394
scan_same_branch   2643          137         860                26808
scan_cross_branch  120           1           2                  1269
functional         528           1           1                  2194
sram               662           439         14229              27354
port               320           315         6813               13818
all                8278          893
=================  ============  ==========  =================  ===================

The 8,278 endpoints of the ``flow`` view at FF are exactly the count of
R13's log. The ``func`` mode at FF lists the same set, because the SDFH
hold check at ``SI`` does not depend on ``SE``.

3 Causes
========

**The margin.** 4,005 endpoints are scan hops within one leaf, and none of
them misses 0 ps. A hop from ``QN`` to the next flop's ``SI`` has 33.3 ps of
data delay at FF, the hold time at ``SI`` is 5.9 ps and the uncertainty
10 ps, so the hop meets hold with 17.2 ps to spare and no skew. It falls
4.8 ps short of the 22 ps margin only:

.. code-block:: text

   Endpoint: chains[0].chain/tree/level2_gate[1].value[14]$_DFF_P_
     34.48  179.35 v chains[0].chain/tree/level2_gate[1].value[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.21  179.55 v chains[0].chain/tree/level2_gate[1].value[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
            179.55   data arrival time
      7.35  167.60 ^ chains[0].chain/tree/level2_gate[1].value[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     10.00  177.60   clock uncertainty
    -21.96  155.63   clock reconvergence pessimism
      6.86  162.50   library hold time
             17.06   slack (MET)

Another 2,643 hops join flops on two copies of one clock gate. Their
7.8 ps of skew leaves 11.9 ps of slack on average, and 137 of them miss
0 ps. Hops across branches are only 120, one of them under 0 ps, so the
stitching by whole branches did its work and the cause that 1.0 stated
does not hold. The scan hops make 6,768 of the 8,278 endpoints and 138 of
the 893 that miss 0 ps.

**SRAM inputs.** 662 endpoints are SRAM input pins, and 439 of them miss
0 ps, by 32 ps on average. The SRAM views give every input a hold time of
50 ps, and the SRAM clock arrives 36 ps after its launching registers at
FF, through one BUFx4 at the SRAM pin behind the tree net or clock gate
that the registers hang on:

.. code-block:: text

      0.54  138.83 ^ coupling_store/assembly_high[89]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     33.42  172.25 ^ coupling_store/assembly_high[89]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     14.12  186.37 v coupling_store/_1952_/Y (INVx2_ASAP7_75t_R)
      1.15  187.52 v coupling_store/store[1].sram/memory/wd_in[217] (fakeram7_256x256)
     34.55  170.05 ^ sram_clock_buffer_5/Y (BUFx4_ASAP7_75t_SL)
      1.05  171.10 ^ coupling_store/store[1].sram/memory/clk (fakeram7_256x256)
     50.00  213.18   library hold time
            -25.66   slack (VIOLATED)

**Ports.** 320 endpoints start at an input port, and 315 miss 0 ps. The
budget lets an input change at the mean clock arrival with no delay
(``-min 0``), while the port registers hang on their own subtree and are
clocked 22 ps after the mean at FF:

.. code-block:: text

      0.96  141.50 ^ chains[0].chain/walker/variable[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.00  141.50 v input external delay
     13.77  158.41 v input2613/Y (BUFx2_ASAP7_75t_L)
      1.04  159.45 v load/west_data[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     24.98  163.99 ^ clkbuf_leaf_7_clk_root9158_regs/Y (BUFx12_ASAP7_75t_SL)
      0.70  164.69 ^ load/west_data[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            -19.87   slack (VIOLATED)

**Functional paths.** 528 register-to-register endpoints, one of them
under 0 ps.

The 22 ps margin therefore made 7,385 of the 8,278 endpoints. The SRAM
inputs and the input ports hold nearly all of the real shortfall (21,042
of the 21,905 ps under 0 ps). Each BUFx2 that the repair chose adds about
13 ps at FF, so an SRAM input took up to five of them.

4 Estimates against the routed layout
=====================================

The 22 ps margin was set after R5, where the routed capture clock wire
was 29 ps slower than its tree-stage estimate. Two comparisons on R13 show
how far the estimates now lie from the extracted layout (E7's sign-off
parasitics, at FF in the ``flow`` view). The first compares the tree-stage
estimate above with the routed database. The repairs changed the data
paths in between, so only the skew compares.

====================  ====  ====  ====  ====  ====  =====
Routed less estimate  Mean  1%    5%    50%   95%   Least
====================  ====  ====  ====  ====  ====  =====
hold slack            19.1  6.9   10.2  14.6  53.1  -8.3
clock skew            0.3   -7.6  -3.1  0.1   3.4   -18.5
data delay            19.7  9.2   11.6  15.1  54.2  -23.2
====================  ====  ====  ====  ====  ====  =====

Endpoints compared: 7340.

The second compares R13's global-route database, with its routes made
again by the stage's settings and estimated as the stage does, with the
routed database. The cells are the same in both, so every term compares.

====================  ====  ====  ====  ====  ====  =====
Routed less estimate  Mean  1%    5%    50%   95%   Least
====================  ====  ====  ====  ====  ====  =====
hold slack            -1.0  -7.6  -3.5  -1.0  1.9   -19.3
clock skew            -0.3  -7.5  -3.7  -0.1  1.6   -18.1
data delay            -1.4  -5.3  -3.0  -1.4  -0.0  -26.9
====================  ====  ====  ====  ====  ====  =====

Endpoints compared: 9693.

Both estimates come within 7.6 ps of the routed skew at 99% of the
endpoints, so the 29 ps error of R5 is no longer seen. The routed hold
slack lies 1.0 ps under the global-route estimate on average, and within
7.6 ps under it at 99% of the endpoints.

5 Fix
=====

Each class is fixed at the stage where its figures are known.

* The tree stage repairs setup only. Hold is repaired after global routing
  to 8 ps, which covers the 7.6 ps tail above, and on the routed database
  by the ECO to 5 ps, as before.
* The repair uses the HB delay cells, which the platform bars with every
  ``*xp*`` cell. HB4xp67 adds 34 ps at FF in 0.102 um2 against BUFx2's
  13 ps in 0.073 um2, so an SRAM input or a port needs one cell where it
  needed up to five.
* The chain order stays, since hops across branches are 1.4% of the
  endpoints.
* The SRAM clock stays one buffer behind its registers. Moving it ahead
  would cost the SRAM input paths the same setup, and the clock pin of a
  gated SRAM must stay on the gate that keeps the RTL's name for the
  equivalence check.

Run R14 carries these changes.

6 Not run
=========

The tables rest on wires estimated from placement, as the stage's own
repair saw them, not on a routed layout without hold buffers, which was not
built. The SRAM views are typical-only abstracts, so the SRAM terms are
estimates. The classes were read from the tables and from the path reports
quoted; no other path was read in full.
