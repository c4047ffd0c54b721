SRAM clock buffers, input tables and unique cell names, runs R5 and T4
======================================================================

1. Changes
----------

R5 rebuilt tern_sa from synthesis with commit bd267ce (RTL 18e5f62
unchanged), and T4 rebuilt tern_pair on R5's views and layout.

- ``cts.tcl``: after the tree, buffers more than 30 um from their loads move
  to the loads' centre (commit 8bbe524, first routed here). Every SRAM
  clock pin gets a BUFx4 at the pin, fed from the gated clock of the
  nearest copy of its gate, in place of R4's extra gate copy for each SRAM.
- ``views.tcl``: the setup and hold values of each input are found at input
  transitions of 10, 40, 80 and 160 ps and written as tables over the
  transition, derated as before.
- ``unique_cells.py``: the finish and ECO stages prefix tern_sa's own GDS
  cells with ``tern_sa_`` (22 via cells in R5), so that the top's merge
  cannot join them with the top's vias of the same name.

2. R5, tree, routing and sign-off
---------------------------------

The tree stage moved ``clkbuf_4_7__f`` 65.2 um to its loads, as in C8, and
placed 8,093 hold buffers (C8: 7,279; the SRAM buffers clock the SRAMs one
buffer after their registers). ``scripts/clock_tree.tcl`` on the tree
database, with wires estimated from placement:

.. code-block:: text

   tree cells    682 buffers and inverters, 1200 clock gates
   insertion       309.6 ps  (limit 350)
   skew             81.5 ps  (limit 80)
   CLOCK_TREE FAIL: skew 81.5 ps

Global routing had no overflow (M2 51.1%, M3 39.4%, M4 35.8%, M5 13.5%,
M6 20.9%, M7 1.4%); repair after it fixed 58 slew violations with 114
buffers and placed 235 hold buffers, and no setup violation remained at the
10 ps margin. Detailed routing took 2 h 13 min on 8 threads and ended with
0 violations (25,857, 2,845 and 1,903 after the first three passes). Its
peak memory was 46.3 GB of the machine's 47 GB, with a 4-job mutants run
beside it, so nothing else should run beside detailed routing.

``signoff run`` (signoff 1.6d, 8 cores, 75 minutes): 25 checks passed,
electrical failed, and rtl and slack stayed open.

=========================  =====================  =====================
Figure                     R4                     R5
=========================  =====================  =====================
Setup, func, SS / TT / FF  +43.3 / +164.2 / +217  +50.9 / +164.0 / +217
Hold, func, SS / TT / FF   +30.7 / +12.5 / -0.71  +27.6 / +9.2 / -3.6
Setup, shift and capture   +4.54 ns               +4.53 ns
Clock slew at TT           42.8 ps                41.7 ps
Mean clock arrival, SS     272.2 ps               274.2 ps
Sign-off skew figure       152.1 ps               66.9 ps
Port register skew, SS     36.3 ps                40.5 ps
Static IR drop             1.36%                  1.36%
Slew and load (SS)         0 over                 14 pins over (321.7 ps)
Power at TT                54.8 mW                54.9 mW
Cells finished             108,425                106,828
Utilization                57.8%                  57.6%
SLVT share (own script)    20.1%                  20.4%
=========================  =====================  =====================

**Hold** misses by 3.6 ps at FF in every mode on 4 endpoints (11.1 ps in
all), all scan paths from ``coupling_store/write_word`` to
``load/store_write_index`` SI. The capture clock comes 54 ps after the
launch clock. Its leaf buffer is fed over a long wire from a tree buffer
that drives 14 loads (63.5 fF):

.. code-block:: text

   14   63.4870  0.0316  0.0248  0.1527 ^ clkbuf_4_3__f_clk_root8913_regs/Y
   10    7.6957  0.0155  0.0573  0.2100 ^ clkbuf_leaf_23_clk_root8913_regs/Y
                 0.0155  0.0005  0.2105 ^ load/store_write_index[3]$_SDFFE_PP0P_/CLK
                                -0.0036   slack (VIOLATED)

The flow's own repair met hold with its 15 ps margin on the tree's
estimated wires. The leaf's 57 ps (against 28 ps at the launch leaf) comes
from the routed clock wire, which the estimate on M5 read shorter.

**Slew** is 321.7 ps at SS (limit 320 ps) at 14 input pins and 332.8 ps at
FF at 31, all loads of one net in ``chains[0].chain/tree``. Repair after
global routing aims 20% inside the limit; the routed net came out slower.
Not yet read further.

**RTL comparison** still fails: 3,334 of 14,089 registers and the 6 SRAM
clock inputs. The registers of the final netlist without a partner are now
exactly the four gate copies that feed the SRAM buffers
(``chains[0].chain.chain_gate.gate_clone_112`` and ``_122``,
``chains[1].chain.chain_gate.gate_clone_130`` and ``_131``), besides the
re-encoded state machines of the ``[[retimed]]`` entry. Copies that clock
only registers are proved as enables, while a copy that reaches an SRAM
clock pin must be matched by name and finds none. Commit 0f4dab4 feeds each gated SRAM from the gate instance that keeps the
RTL's name, placed near its SRAMs (C9 below); not yet routed.

The ECO stage (``make eco``, run E1) was started on R5 after sign-off, with
the views' SPEF. Its timing before repair agreed with sign-off (setup
+50.9 ps, hold -3.6 ps). ``repair_design`` added 1 buffer and the hold
repair, aiming at the flow's 15 ps margin, 419 hold buffers, after which it
read hold +15.0 ps. Detailed routing of the 836 changed nets then held
38.9 GB at 30% of its first pass, with the tern_pair sign-off beside it, and
E1 was stopped with 1 GB of memory left. The ECO must run alone on this
machine; it was not finished, and R5 stays as signed off.

Own checks on R5: ``scan_shift`` passed (16 chains, 988 cycles) on its
second run; the first ended at once with an empty simulation log and no
exit status shown, and the script now prints the simulator's exit status.
``vt_share`` passed (20.4%), ``xcheck`` passed.

3. T4, tern_pair
----------------

T4 ran the tern_pair flow of commit bd267ce on R5's views and GDS. Its
detailed route ended clean and the merge found no orphan cell.
``signoff run`` (6 cores, 58 minutes) ended FAIL with 23 checks passed:
lvs passed its 7 layout items and failed only because its pending row was
still listed, so the two shorts of T3 came from the via cell merge, and the
row is removed. The port slack stays a
``tool:`` row (output setup -301.9 ps at ``xw_out_live``, input hold
-276.3 ps at ``load_in_valid``, at SS), as do the 258 abutted nets without
parasitics. drc found 3,408 M4.W.3 markers (an M4 shape whose vertical
width is an even multiple of the minimum) in the 198 of 990 windows that
it ran on, worst at (188.2, 180.1) um, inside instance0 over the chain 1
tree store; T3's west ring markers are gone. A listing of R5's GDS shows
two via cells of tern_sa's supply grid with M4 0.096 um tall, four times
the 0.024 um minimum:

.. code-block:: text

   tern_sa_VIA_VIA45_1_2_58_58             M4 0.12 x 0.096 um
   tern_sa_VIA_via4_5_216_96_2_1_250_58    M4 0.216 x 0.096 um

R5's GDS places the first 4,052 times and the second 592 times, all in
the north half (y = 110.7 to 194.4 um), where the SRAM and tree store grids
connect M4 to M5. They are the likely source. R5's own drc passed, but it ran on 88 of 440 windows, so
the same shapes inside tern_sa were not judged there. The grid's via rows
are not yet changed.

4. Flat timing of R5 and T4
---------------------------

``make flat_timing`` on R5's and T4's sign-off netlists and parasitics:

.. code-block:: text

   1276 pins compared, largest difference 309.4 ps, limit 10.0 ps
   Worst register-to-register slack at SS: setup 50.9 ps, hold 30.1 ps
   FLAT_TIMING FAIL SS (104 failures)
   Worst setup slack of the top's inputs at SS: 23.0 ps
   Worst setup slack of the top's outputs at SS: 73.9 ps
   Worst hold slack of the top's inputs at SS: 50.8 ps
   Worst hold slack of the top's outputs at SS: 88.9 ps
   FLAT_TIMING PASS SS
   1276 pins compared, largest difference 203.2 ps, limit 10.0 ps
   Worst register-to-register slack at FF: setup 485.8 ps, hold -3.6 ps
   FLAT_TIMING FAIL FF (45 failures)

With the input tables, 102 pin checks differ by more than 10 ps at SS
(T3: 588). The largest are the reset pins (``rst_n`` setup 232 ps,
``hresetn`` 59 ps) and the scan links (``scan_out`` and ``scan_in``, hold up to 50 ps); 21 load data inputs
remain 10 to 16 ps off. Not yet diagnosed. The port budgets, counted from
the instances' registers, pass at SS.

5. tern_pair mutants
--------------------

Two bench runs were added to answer T3's nine survivors. ``waits`` plays a
live west initiator for instance 0 and pauses the row while instance 0
waits at its boundary (Tern-SA interface specification, sections 6.2, 6.4
and 8). ``regs`` checks reset values, the floor of ``EPOCH_LENGTH`` and the
refusal of configuration writes while ``RUN`` is 1 (sections 4.1, 4.3 and
8). The mutants check on tern_pair now catches 28 of 30 and 18 of 20 in
control logic (T3: 26 and 15). The four survivors left:

========  ===============================================  ===================================
Survivor  Mutant                                           Reason no test catches it
========  ===============================================  ===================================
9         ``host_ahb.reset_seen_twice`` stuck at 1         ``hresetn`` comes from an ``hclk``
                                                           register, so the core always sees
                                                           the reset before the toggle falls;
                                                           both end at 0
23        ``exchange.east_closing`` condition inverted     changes only instance 0's
                                                           ``xe_out_live`` while the
                                                           acknowledge is high, which
                                                           instance 1 does not read then
91        ``update.issue`` stuck at 1 in ``held_valid``    repeats each write-back a cycle
                                                           later with the same word, so one
                                                           more cycle a step, inside the
                                                           32-cycle bound
107       ``multiply_count`` bit 4 stuck at 1              equivalent: the count still stops
                                                           after 16 increments
========  ===============================================  ===================================

The runs took 45 s together under load, over the 40 s that the bench check
advises.

6. C9, SRAMs on the named gate (scratch)
----------------------------------------

C9 reran the CTS stage of the next ``cts.tcl`` on R5's placed database in a
scratch work folder at 4 threads. For each chain, the copy of
``chain_gate/gate`` nearest to the chain's three SRAM clock pins takes the
gate's name (``gate_clone_114`` in chain 0, ``gate_clone_130`` in chain 1),
and the three SRAM buffers hang on its gated clock, 22.7 to 28.1 um from
it (R5: 18.2 to 28.1 um from the nearest copies). The tree is otherwise
R5's: insertion 309.6 ps, skew 81.5 ps, and 8,226 hold buffers (R5: 8,093).
Sign-off's rtl check on C9's tree database (``--only rtl``, 586 s) now
passes the SRAM inputs (macros) and finds a partner for every gate copy.
3,335 registers still differ. The RTL registers without a partner are those
that synthesis merged or removed (``weight_lane.sum_2`` and ``field_1``,
``walker.product_sum``, ``update.energy_1``, ``residence_unit.divisor3``,
``initialize``, 99 in all), and the differing registers lie behind them and
behind the two re-encoded state machines. The SRAM gate copies were
therefore not the cause of the register differences. The next step is to
keep register names through synthesis, or to list what synthesis merged
under ``[[retimed]]`` with its reason.
