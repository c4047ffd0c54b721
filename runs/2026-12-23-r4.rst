Clock slew, supply grid and top taps, runs R4, C8 and T3
========================================================

1. R3's misses, read
--------------------

Each diagnosis below was read from R3 (flow 929352a, RTL 18e5f62) and T2
with scratch scripts (not committed) on R3's final database and sign-off
parasitics, unless it names another source.

**Clock slew at the registers** (139 ps at TT against 60, 462 pins). Of
810 clock gate nets, 52 broke the limit. All 52 held 16 registers spread
over 40 to 80 um of half perimeter (worst ``chains[1].chain/tree/level2_gate[10]``,
76 um, 139 ps); no gate net of 15 registers or fewer passed 41 ps. The
gate split of ``flow/scripts/cts.tcl`` counted registers only. Beside
them, the SRAM clock pins sat on register leaves up to 130 um away: only
171 leaves drive registers straight (the rest sit behind gates) and none
lay within 40 um of the north SRAMs. Those wires read up to 202 ps at the
SRAM gate copies.

**RTL comparison** (3,335 registers and 6 SRAM clock inputs differ). The
check's note lists 23 registers of the final netlist with no partner: the
six SRAM gate copies, which ``cts.tcl`` named after the SRAM pin
(``chains__0___chain_chain_gate_gate_chains__0___chain_tree_store_memory_rclk``),
and the re-encoded state machines that the ``[[retimed]]`` entry covers.
The split copies, named ``<gate>_clone_<n>``, all found their partner, and
every register's clock was proved. The differing registers lie behind the
SRAMs' read data.

**Static IR drop** (3.15% VSS, 2.95% VDD at the plan's 24 bump sites). The
worst nodes were the tree stores' supply pins: 22.1 mV at
``chains[1].chain/tree/store/memory`` and 16.6 mV at chain 0's, against
12.8 mV at the worst cell. Each tree store (fakeregfile_64x64, 8.4 by
28 um) draws 6.0 mW in the sign-off power, 11% of the block's 53.2 mW,
and the core grid's M5 straps (5.4 um pitch) crossed it once or twice, so
its current ran along its own 0.1 um M4 stripes. The logic beside it, in
the north-east corner beyond the last bump row, came next.

A scratch analysis rebuilt the grid on R3's placement (``pdngen -ripup``)
and fed it at the sign-off source points with the sign-off cell powers and
layer resistances; unchanged, it read 3.15%, as sign-off did. Variants:

.. list-table::
   :header-rows: 1
   :widths: 50 12 12

   * - Grid
     - VSS (%)
     - VDD (%)
   * - R3's grid
     - 3.15
     - 2.95 (sign-off)
   * - M5 every 1.08 um over the tree stores
     - 1.99
     - ``-``
   * - as above, and M6 every 2.16 um over them
     - 2.03
     - ``-``
   * - tree store M5, M7 at 5.4 um pitch
     - 1.66
     - ``-``
   * - as above, M8 and M9 at 2.0 um
     - 1.47
     - 1.44
   * - as above, M5 at 0.216 and M6 at 0.416 um (R4)
     - 1.36
     - 1.34

**Top n-wells** (1,362 reach no tap at T2, in a column at each instance's
centre). The reported points are the centres of whole-row n-wells inside
the instances, which reach ``TAPCELL_ASAP7_75t_L`` taps in tern_sa's own
run. tern_pair placed its own taps as ``TAPCELL_ASAP7_75t_R``, since its
threshold list began with RVT, and the check counts as taps only cells of
masters that the top's database places. A trial top (T3t below) with LVT
first passed lvs, 7 of 7 items.

**Slew and load at SS** (22 pins over 320 ps, worst
``exchange/xw_out_ack`` D at 365 ps; ``exchange/_4544_`` at 23.05 fF against
23.04). The same nets came out of the flow just inside the limits in R2 and
R3: the extracted wires are longer than the global routes.

2. Changes in R4 (commit 5c4f055)
---------------------------------

- ``cts.tcl``: a gate group of more than 8 registers is split down to
  30 um of half perimeter; an SRAM behind a gate gets a copy of the gate
  named ``<gate>_clone_1001`` on, clocked from the tree net of the nearest
  copy; an SRAM on the free clock joins the clock net of the nearest gate.
- ``pdn.tcl``: M5 straps every 1.08 um over the tree stores, M7 at 5.4 um
  pitch, M8 and M9 at 2.0 um, M5 at 0.216 and M6 at 0.416 um. The VSS
  source points moved onto the wider straps (``scripts/bump_sources.tcl``).
- ``route.tcl``: repair after global routing aims 20% inside the slew limit
  and 10% inside the load limit.
- ``flow/tern_pair/config.mk``: LVT first.

3. R4, tree and global route
----------------------------

R4 started from the floorplan; synthesis was unchanged. The gate split
made 1,206 gates of 307 (R3: 810). CTS took 7.2 minutes in the hook and
inserted 9,387 hold buffers (R3: 10,754). ``scripts/clock_tree.tcl`` on
R4's tree database, with wires estimated from placement:

.. code-block:: text

   tree cells    643 buffers and inverters, 1206 clock gates
   registers     13863
   earliest        265.8 ps  exchange/exchange_beta[22]$_SDFF_PN0_/CLK
   latest          426.9 ps  coupling_store/assembly_high[86]$_SDFF_PN0_/CLK
   insertion       306.2 ps  (limit 350)
   skew            161.1 ps  (limit 80)
   CLOCK_TREE FAIL: skew 161.1 ps

The late registers sat behind 60 gates on the leaves of one tree buffer,
``clkbuf_4_7__f_clk_root8913``, which the tree builder left at
(39.3, 131.2) um, west of the west coupling store, while its leaf buffers
lay in the channel at x = 95 to 103 um, 55 to 102 um away: their inputs
arrived at 287 to 309 ps against 220 to 260 ps elsewhere. The leaf that
took the west coupling store's clock pin (25 fF, as much as 40 flops) read
61 to 73 ps of slew at its gates.

Global routing had no overflow (M2 51.2%, M3 39.5%, M4 36.0%, M5 13.7%,
M6 20.6%, M7 1.3%). Repair after it fixed 68 slew violations with 132
buffers, met setup at +17.1 ps (estimated, with the 10 ps margin) and
placed 548 hold buffers. R4 was routed on, since its tree meets timing
after repair and a restart would have ended the sign-off runs after this
session's landing.

4. C8, tree buffers moved (commit 8bbe524, scratch)
---------------------------------------------------

C8 reran the CTS stage of commit 8bbe524 on R4's placed database, in a
scratch work folder at 4 threads, and stopped there. After the tree, every
tree buffer more than 30 um from the centre of its loads moves there (7 in
C8, ``clkbuf_4_7__f`` by 65.2 um), before the branches are balanced; the
ungated SRAMs get a BUFx4 at their clock pin.

.. code-block:: text

   tree cells    676 buffers and inverters, 1206 clock gates
   registers     13863
   earliest        270.3 ps  exchange/east_partner_energy[9]$_SDFFE_PN0P_/CLK
   latest          351.8 ps  chains[0].chain/walker/u[1]$_DFFE_PP_/CLK
   insertion       309.7 ps  (limit 350)
   skew             81.5 ps  (limit 80)
   CLOCK_TREE FAIL: skew 81.5 ps

CTS placed 7,279 hold buffers. The worst clock gate net read 42 ps of
estimated slew at TT. C8 is the tree for the next full run; it is 1.5 ps
over the skew target.

5. R4, routing and sign-off
---------------------------

Detailed routing took 7,765 s (2 h 9 min) on 8 threads at 36 GB and ended
with 0 violations (26,791, 3,021 and 2,121 after the first three passes).
``signoff run`` (signoff 1.6d, 8 cores, 61 minutes) read:

=========================  =====================  =====================
Figure                     R3                     R4
=========================  =====================  =====================
Setup, func, SS / TT / FF  +20.2 / +134.6 / +201  +43.3 / +164.2 / +217
Hold, func, SS / TT / FF   +30.4 / +12.3 / -0.15  +30.7 / +12.5 / -0.71
Setup, shift and capture   +4.52 ns               +4.54 ns
Clock slew at TT           139 ps (462 pins)      42.8 ps, passed
Mean clock arrival, SS     269.5 ps               272.2 ps
Sign-off skew figure       74.6 ps                152.1 ps
Port register skew, SS     34.2 ps                36.3 ps
Static IR drop VSS / VDD   3.15% / 2.95%          1.36% / 1.33%, passed
Slew and load (SS)         22 pins, 1 net over    0 over (worst 296 ps)
Routing rules              1 marker (M3)          clean
Power at TT                53.2 mW                54.8 mW
Cells finished             108,764                108,425
Utilization                57.6%                  57.8%
SLVT share (own script)    19.9%                  20.1%
=========================  =====================  =====================

The hold miss is the same scan path as in R3, ``host_regs/load_arm`` to
``coupling_store/write_word[0]`` SI, at -0.71 ps on 4 endpoints in every
mode; the ECO stage was not run. The worst slew at SS, 296 ps, is at the
CLK pin of ``coupling_store/low_gate/gate_clone_5``, on the far leaves of
``clkbuf_4_7__f`` that section 3 describes. lvs, drc (0 markers), gatesim,
equiv, coverage (99.1% and 98.1%) and mutants (96.7% and 100%) passed.

The RTL comparison still fails (3,335 registers, 6 SRAM clock inputs). Its
note now names ``chains[0].chain.chain_gate.gate_clone_1001`` to ``_1006``
among the 23 registers with no partner: the SRAM gate copies find none
under the clone name either, while the split copies, which clock
registers, do. The next tree is to clock each gated SRAM from an existing
copy of its gate through a buffer; not yet run.

6. T3 and T3t, tern_pair
------------------------

T3 ran the tern_pair flow of commit 55be110 on R4's views and layout,
then a full ``signoff run`` (6 cores, 61 minutes): 23 checks passed, drc
failed and lvs, parasitics, slack and levels stayed open. drc found 6,916
M4 markers (M4.W.3 6,734, M4.S.1 154, M4.AUX.3 28), all in the west ring at
x = 2.0 to 2.3 um, y = 40 to 66 um, where the load and exchange pins meet
the top's M4 wires; T2 had none, and the via-cell merge below is the likely
cause, not yet checked. Mutants: 86.7% overall and 75% in control logic
(bars 85% and 70%), 9 survivors named in the run's notes. lvs failed on 2 shorts, parasitics stayed
at the 258 abutted nets (the ``tool:`` row), slack failed at the ports
only (output setup -246.4 ps at SS at ``xw_out_live``, input hold -274.4 ps
at SS at ``load_in_valid``, T2: -375 and -261 ps), and levels found no
passing run of tern_sa on this GDS. ir, routing, gatesim, bench, rtl and
equiv passed.

The shorts lie at one supply via stack of the top grid, at (223.8, 1.3)
and (223.6, 1.05) um, on the abutment line in the south ring: VDD to
``clknet_1_0_0_hclk``, ``load_in_data[107]`` and ``xw_out_beta[4]``, and
VSS to three ``load_in_data`` nets. The check reports M4 in the GDS there
that the database lacks. In the database the via VIA45_1_2_58_58 has one
M4 rectangle of 0.104 by 0.024 um; the merged GDS's cell
``VIA_VIA45_1_2_58_58`` has that one, a second of 0.12 by 0.096 um, and its
M5 rectangle twice, so two vias of the same name were joined into one
cell. R4's tern_sa GDS holds a cell of that name with exactly the second
rectangle (0.12 by 0.096 um of M4), brought by its new tree store grid
(M4 to M5); T2 and T3t, on R3's layout,
had none, and passed. The next step is unique via cell names in the
instance GDS before the top's merge; not yet made.

T3t ran the tern_pair flow of commit 07db582 on R3's views and layout in a
scratch folder, and sign-off's lvs, parasitics, slack, clocks and
electrical checks on it. lvs passed (7 of 7 items, no untied well),
clocks and electrical passed, and the results of slack and parasitics
matched T2's: output setup -375.1 ps at SS (xw_out_live), hold -260.7 ps
at SS (load_in_valid), and 258 abutted nets without parasitics, read
again with signoff 1.6d.

7. Flat timing of R3 and T2
---------------------------

``make flat_timing`` ran on R3 and T2 for the first time. The port-budget
stage stopped at a script error (``get_full_name`` on a list), and the
flat sessions timed the instances' clock domain crossings unbounded, since
the tern_pair SDC has no crossings of its own; commit 07db582 mends both.
Rerun at SS:

.. code-block:: text

   Worst slack through the views: setup -375.1 ps, hold -260.7 ps
   Worst slack of the flat design at SS: setup -385.0 ps, hold -267.4 ps
   Worst register-to-register slack at SS: setup 48.0 ps, hold -128.3 ps
   FLAT_TIMING FAIL SS (534 failures)
   Worst setup slack of the top's inputs at SS: 36.7 ps
   Worst setup slack of the top's outputs at SS: -13.3 ps
   Worst hold slack of the top's inputs at SS: 54.5 ps
   Worst hold slack of the top's outputs at SS: 96.3 ps

The -128.3 ps register path was the fabric-to-core synchronizer, before
the crossing bound. Counted from the instances' registers, the top's ports
miss by 13.3 ps at SS, at ``xw_out_live``, whose register drives the port
through an INVx1 (126 ps) and the top's output buffer (44 ps).

The views differed from flat timing by more than 10 ps at 534 pin checks at
SS (212 at FF). Two causes were found, both on R3 and T2 at SS:

- The 258 abutted nets have no top SPEF entry, so the flat session dropped
  the instances' inner wires on them ("258 drivers are partially
  annotated"): ``instance0/load_out_data[0]`` drove 1.4 fF there, against
  the 17.2 fF that the view gives ``instance1/load_in_data[0]`` (its wire
  from the pin to the input buffer), and the flat session read setup
  +71.8 ps and hold -62.6 ps off the views. Commit 55be110 links each such
  net's two pins in a copy of the top SPEF; the differences at that pin
  fell to -7.3 and +3.8 ps, and no driver stays partly annotated.
- The views carried the tree's latency for an ideal clock edge at the pin,
  while T2's top delivered 48 to 54 ps at SS (43 to 48 ps at FF). A
  scratch SS view of R3 written with a 50 ps clock transition brought the
  outputs within 1 ps of flat timing (``xw_out_live`` +0.1 ps,
  ``instance1/load_out_data[0]`` -1.0 ps). ``views.tcl`` now writes every
  view so (commit 55be110).

With both, 565 pin checks still differ by more than 10 ps at SS, nearly
all at inputs (``load_in_data``, ``xw_in_*``, ``scan_in``), where the views
read setup 10 to 16 ps better and hold 8 to 13 ps worse than flat timing.
Not diagnosed; the inputs' setup and hold values in the views are single
figures, which leave out the transition at the pin.

8. Flat timing of R4 and T3
---------------------------

``make flat_timing`` (commit 55be110) on R4's and T3's sign-off netlists
and parasitics, 258 abutted nets linked in each flat session:

.. code-block:: text

   Worst slack through the views: setup -246.4 ps, hold -274.4 ps
   Worst slack of the flat design at SS: setup -246.3 ps, hold -271.1 ps
   Worst register-to-register slack at SS: setup 43.3 ps, hold 30.7 ps
   FLAT_TIMING FAIL SS (588 failures)
   Worst setup slack of the top's inputs at SS: 25.0 ps
   Worst setup slack of the top's outputs at SS: 128.3 ps
   Worst hold slack of the top's inputs at SS: 53.4 ps
   Worst hold slack of the top's outputs at SS: 95.6 ps
   FLAT_TIMING PASS SS
   Worst slack of the flat design at FF: setup 3.0 ps, hold -191.5 ps
   Worst register-to-register slack at FF: setup 440.3 ps, hold -0.7 ps
   FLAT_TIMING FAIL FF (75 failures)
   Worst setup slack of the top's inputs at FF: 195.1 ps
   Worst setup slack of the top's outputs at FF: 247.6 ps
   Worst hold slack of the top's inputs at FF: 20.4 ps
   Worst hold slack of the top's outputs at FF: 40.9 ps
   FLAT_TIMING PASS FF

Counted from the instances' registers, the top's ports meet their budgets
at both corners: the stand-in for the ``tool:`` row tern_pair:slack passes.
The flat register paths equal the instances' own (setup +43.3 ps at SS,
hold -0.7 ps at FF on R4's scan path). The views still differ from flat
timing by more than 10 ps at 588 pin checks at SS and 75 at FF: at SS
mostly the load links (``instance0/load_out_data[0]``: setup -13.6 ps,
hold +9.1 ps) and the scan links between the instances (up to -53.8 ps
setup at ``scan_out[5]``). The 10 ps comparison fails.
