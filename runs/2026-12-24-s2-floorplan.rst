======================================================
One-chain synthesis and floorplan comparison, S2 to P5
======================================================

1 Synthesis
===========

Run S2 synthesized the frozen RTL (18e5f62) at ``CHAINS`` = 1, with the two
ladder position ports added as a pin register and its registered inverse,
through the ORFS synthesis step and the settings of
``flow/tern_sa/config.mk`` (4 threads). The link pairing of the one-chain
change was not yet in this RTL, so the figures stand for the size and the
floorplan only. The top-level lines of the yosys statistics:

.. code-block:: text

      55545 1.43E+04 cells
      2 5.5E+03   fakeram7_256x256
      1 1.38E+03   fakeram_256x128
      1  229.324   fakeregfile_64x64
   Chip area for top module '\tern_sa': 14258.596440
     of which used for sequential elements: 2350.004400 (16.48%)

The count is 55,536 cells with the four SRAMs, 1.11 times the estimate of
50,000 (S1 read 50,004 on the RTL of 2026-12-22, before the timing changes
of runs R1 to R3). The standard cells take 14,258.6 - 7,109.0 = 7,149.6 um2
of Liberty area, the SRAMs' Liberty area being 7,109.0 um2.

2 Outline
=========

At 52% starting utilization the cells and the SRAMs' LEF area (7,224.6 um2)
need a core of 14,374.2 / 0.52 = 27,643 um2. At an aspect ratio of 1.1 that
is 158.5 um by 174.4 um, which the placement grid (0.054 um sites, 0.27 um
rows) makes 3,230 sites by 587 rows: a core of 174.42 x 158.49 um, 52.0%
utilization and 1.10 wide, inside a margin of 1.08 um (die 176.58 x
160.65 um). The SRAMs then end 74.5 um above the core's south edge, 4.5 um
above the keep-out that ends 10 um above the pin band.

The arrangements below were placed on a first outline of 173.664 x 157.95 um
(52.4% by this count, which had taken the SRAMs at their Liberty area), 0.8%
smaller in area. The outline was then corrected before any further run.

3 Arrangements at global placement
==================================

Both arrangements of the plan were floorplanned and globally placed from
S2's netlist, side by side at 4 threads each, with the scan flops swapped
in and stitched, the clock gates of the RTL and the power grid:

* P4 (``TERN_FLOORPLAN=corners``): coupling stores in the north-west and
  north-east corners with their pins facing inward, the variable store (R0)
  and the tree store (MY) side by side at the north centre, with a channel
  of 39.0 um on each side.
* P5 (``TERN_FLOORPLAN=centre``): coupling stores around a 40 um channel at
  the north centre, the variable store in the north-west corner and the tree
  store midway between it and coupling store 0.

``scripts/placement_report.tcl`` timed each global placement at SS with
the functional SDC (test pins tied, 5% derates, 30 ps setup uncertainty,
ideal clocks, wires estimated from placement) and ran a global route with
the layer adjustments of the flow. The results are given in the following
table.

=====================  =============  =============
Figure                 P4 corners     P5 centre
=====================  =============  =============
Setup WNS at SS        +89.6 ps       +98.8 ps
Setup TNS at SS        0              0
Global route wire      407,011 um     422,414 um
Overflow               0              0
Usage M2 / M3 / M4     40.4 / 31.7 /  42.3 / 32.8 /
                       25.5%          29.2%
Usage M5 / M6          8.0 / 18.1%    9.0 / 16.3%
Total usage            19.17%         20.08%
=====================  =============  =============

The worst path of both is inside the update unit, from the coupling list
register to a field adder (``update/list[43]`` to ``update/data_add[47]``
in P4, 963.4 ps of data arrival), and no SRAM lies on it, so the 9 ps
between the two arrangements comes from placement noise of the same path
rather than from the SRAMs' places. The corners arrangement needs 3.6% less
wire and 3.7 points less M4, where the SRAM pins are, and it puts both of
the chain's stores at the centre, under the centre column of the card's
bumps (section 6 of the macro specification). It is kept
(``TERN_FLOORPLAN = corners`` in the flow settings).

The density maps at global placement (``scripts/layout_image.tcl``,
``VIEW=placed``) are ``runs/images/tern_sa_s2_corners_placed.png`` and
``runs/images/tern_sa_s2_centre_placed.png``. In both the channels fill
with logic, the soft blockages at the channel mouths stay thin, and the
load and link pin bands show as a narrow column of cells at each side edge.

4 Not checked
=============

The comparison used ideal clocks and placement estimates at one corner.
Hold, the clock tree and detailed routing were not compared.
