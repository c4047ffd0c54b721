Port buffers, side-strip supply and reset views at tern_pair, runs T6 and T7
============================================================================

1. Starting point
-----------------

T5 (``runs/2026-12-24-r7.rst``, section 7) left tern_pair open on its two
``tool:`` rows, and two own checks failing:

- the port-budget stage of ``make flat_timing``, the stand-in for the
  ``tool:`` slack row, missed at SS by 6.2 ps from the top's inputs
  (``xw_in_rand[4]``) and 7.2 ps to its outputs (``xw_out_energy[5]``);
- the views differed from flat timing by more than 10 ps at 28 pin checks
  at SS and 26 at FF.

Both come from the top: tern_pair's port budgets equal tern_sa's own
(Tern-SA macro specification, section 5.4), so the top's port buffer and
its wires must fit in the 29 to 30 ps by which E2 meets the budgets at its
pins.

2. Port buffer drive (trial on T5, then run T6)
-----------------------------------------------

T5's worst output path spends 44.2 ps in the top's ``BUFx2_ASAP7_75t_R``
(``output705``) and its worst input path 29.0 ps in ``input362``. Delays at
SS, read in sta from the platform's INVBUF libraries with a 30 ps input
transition and 4 fF of load:

.. code-block:: text

   BUFx2_ASAP7_75t_R   44.2 ps      BUFx4f_ASAP7_75t_L  28.5 ps
   BUFx2_ASAP7_75t_L   34.5 ps      BUFx6f_ASAP7_75t_L  26.0 ps

The LVT cells were kept, since an SLVT buffer at each of the 726 ports
would make most of tern_pair's own cells SLVT. T5's netlist was edited to
each candidate for all 726 port buffers and timed by the port-budget stage
on T5's SPEF (pin loads of the new masters, wires unchanged):

.. code-block:: text

   BUFx4f_ASAP7_75t_L   inputs +2.4 ps, outputs +7.3 ps setup; hold +48.5 / +90.0 ps
   BUFx6f_ASAP7_75t_L   inputs +3.2 ps, outputs +9.2 ps setup; hold +47.5 / +88.2 ps

Commit fb7aea8 sets ``BUFFER_PORTS_ARGS = -buffer_cell
BUFx6f_ASAP7_75t_L`` in ``flow/tern_pair/config.mk``. Run T6 rebuilt
tern_pair on E2's views: all 726 port buffers are BUFx6f_ASAP7_75t_L in
``6_final.v``, and detailed routing ended with no violation. The
port-budget stage on T6's layout passed at SS: setup +3.3 ps from the
inputs and +7.4 ps to the outputs, hold +46.9 and +87.5 ps.

T6's full ``signoff run`` (``-j 6``) failed on two checks besides the two
``tool:`` rows:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 724 s
           fail drop/VDD: 0.52529 % (at most 0.5), 3.68 mV at input224 (5.724, 37.53)
           fail drop/VSS: 0.53171 % (at most 0.5), 3.72 mV at input214 (5.454, 35.64)
   FAIL  record       13 of 15 items passed, 0 s
           fail cell_area_um2: 108.59, recorded as 55.841 (within 1.12)
           fail power_mw: 109.22, recorded as 0.22192 (within 0.00444)

The record check failed because the figures moved (larger buffers; the
power check now counts each tern_sa with the 54.45 mW of its own run);
T7 records them anew. The drop is the side strips' own: read from
``ir/VDD.voltage.csv``, the worst drop in the west strip in 20 um bands of
height rises from 1.94 mV at the south edge to 3.68 mV at y 20 to 60 um,
where the exchange ports' buffers sit, and falls to 0.22 mV at the north
edge. The strip's rows are fed only from the M8 straps at the south and
north edges, over one M7 pair (x 1.8 to 3.4 um) and two 0.12 um M5 pairs,
since the M9 straps lie over the macros only; the signoff power file gives
the exchange port buffers 0.6 to 2.2 uW each, about twice a BUFx2_R.

3. A second M7 pair in each side strip (run T7)
-----------------------------------------------

Commit fb7aea8 adds to ``flow/tern_pair/pdn.tcl`` one more M7 pair 3.6 um
inside each side edge of the core (x 4.4 to 6.0 um in the west strip, read
from the database), which meets the strip's M6 straps. Run T7 rebuilt
tern_pair with it and with the views of section 4; detailed routing ended
with no violation.

T7's full ``signoff run`` (``-j 6 --record``, 33 minutes) ended open on
the two ``tool:`` rows only:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 22 s
   OPEN  slack        24 of 30 items passed, 22 s
           fail output_setup/func/SS: -0.36815 ns (at least 0), instance0/xw_out_energy[5] to xw_out_energy[5]; 128 of 342 endpoints miss, by 27.41 ns in all
           fail hold/func/SS: -0.27924 ns (at least 0), load_in_valid to instance0/load_in_valid; 360 of 634 endpoints miss, by 60.67 ns in all
   PASS  electrical   19 of 19 items passed, 23 s
   PASS  ir           2 of 2 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 1694 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN tern_pair (not signed off): 26 passed; open: parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

The drop is now 0.381% on VDD (2.67 mV at ``input224``) and 0.383% on
VSS (2.68 mV at ``input214``), against 0.525% and 0.532% in T6. The
slack items that fail are the six port-budget items of the func mode
(output setup and input hold at SS, TT and FF: -368.1 and -279.2 ps at
SS, -176.9 and -222.2 ps at TT, -67.4 and -200.0 ps at FF), which the
``tool:`` row describes; shift and capture pass (setup +4.37 ns, hold
+141.1 ps at SS and +60.8 ps at FF). Power reads 109.2 mW at TT, of which
108.9 mW are the two instances at the figure of their own run and 0.28 mW
the top's cells. The deck ran on 198 of the die's 990 windows with no
marker in a judged rule. The figures were written to
``runs/signoff.csv``.

4. Reset inputs in the views
----------------------------

T5's comparison read the views' setup slack at ``rst_n`` 224.5 ps and at
``hresetn`` 58.9 ps above flat timing at SS, the views being optimistic.
Both inputs are bounded by ``set_max_delay -ignore_clock_latency``
(``constraints/tern_common.sdc``), which counts no clock latency, while
``views.tcl`` took the capturing register's latency off each setup value.
Probed in sta on E2's sign-off netlist and SPEF at SS, the end at
``reset_sync/reset_stage1`` is a path-delay end whose required time is the
bound less the setup time (1,111.0 - 12.3 ps), with 226.4 ps of clock
delay that the bound ignores.

Commit fb7aea8 gives the inputs that the SDC lists as reset ports setup
values without that latency, and stops if such an input reaches a check
that is not a path-delay end. The new SS view differs from E2's in two
tables: ``rst_n`` +224.6 ps and ``hresetn`` +58.9 ps on each of the four
input transitions. The flat comparison of section 5 then reads both
within 0.2 ps.

5. The flat comparison by paths
-------------------------------

The comparison took the slack through an instance pin as the vertex
slack of its loads. A probe on T6 in the flat session showed that this is
no bound: at ``instance0/input263/A``, the only load of
``instance0/load_out_ready``, the vertex hold slack read 353.7 ps at SS,
while the worst path through it
(``instance1/load/load_in_ready`` to ``instance0/load/load_out_data[124]``)
has 314.0 ps. In the views session the two agreed (323.4 ps). Commit
fb7aea8 times each pin by its worst path (``find_timing_paths -through``
over all path groups). The flat session then searches 1,280 pins in 446 s
at SS (the views session in 3 s), and ``make flat_timing`` runs the two
corners side by side.

On T6 with the views of section 4, at SS (``make flat_timing_SS``):

.. code-block:: text

   instance0/load_out_ready     signal       264.6     270.1    +5.5     323.4     314.0    -9.4  ok
   instance0/rst_n              signal      1053.4    1053.5    +0.1      none      none          ok
   instance0/hresetn            signal      1246.5    1246.6    +0.1      none      none          ok
   instance0/scan_out[5]        signal       476.2     472.9    -3.3     422.1     400.0   -22.2  FAIL
   instance0/scan_out[8]        signal       594.9     592.7    -2.2     310.5     297.3   -13.1  FAIL
   instance1/scan_out[0]        signal        10.2     300.8  +290.7      none      none          FAIL
   1276 pins compared, largest difference 291.8 ps, limit 10.0 ps

What is left at SS: the scan links ``scan_out[5]`` and ``scan_out[8]``
between the instances, whose hold the views give 22.2 and 13.1 ps more
than flat timing (not read further), and instance1's 16 ``scan_out`` pins
to the top's outputs. Those outputs are bounded by ``set_max_delay
-ignore_clock_latency`` in every mode, and flat timing starts them at the
launching register's clock pin, while the views' clock-to-output arc
carries tern_sa's inner clock latency (262.7 to 291.9 ps); an arc that
left the latency out would be wrong for the same pins as the scan link
between the instances, which is timed between registers. The views are
pessimistic there by the latency, and the comparison fails on them.

``make flat_timing`` on T7 (E2's netlist and SPEF, T7's netlist and SPEF,
the views of section 4; 9 minutes, the corners side by side, each flat
session 386 to 411 s of path searches):

.. code-block:: text

   SS  1276 pins compared, 1256 within 10 ps, largest difference 291.8 ps
       fail: scan links scan_out[5] and scan_out[8] (hold 22.2 and 13.1 ps, views optimistic)
       fail: instance1 scan_out[0] to [15] to the top's outputs (setup 67.2 to 291.8 ps, views pessimistic)
       flat design: setup -370.4 ps, hold -281.4 ps (port budgets from the ideal edge)
       register to register: setup +29.0 ps, hold +43.5 ps
       port budgets from the instances' registers: PASS, setup +3.3 / +7.4 ps, hold +46.9 / +87.5 ps
   FF  1276 pins compared, 1258 within 10 ps, largest difference 191.5 ps
       fail: scan link scan_out[5] (hold 14.8 ps, views optimistic)
       fail: instance1 scan_out[0] to [15] (setup 44.4 to 191.5 ps, views pessimistic)
       flat design: setup -68.2 ps, hold -200.9 ps
       register to register: setup +464.2 ps, hold +13.0 ps
       port budgets from the instances' registers: PASS, setup +188.8 / +177.8 ps, hold +13.4 / +38.3 ps

So the comparison still fails at both corners; the port-budget stage, the
stand-in for the ``tool:`` slack row, passes at both.

The scan links were read further on T7 at SS, link 0 in both sessions.
The views launch ``instance0/scan_out[0]`` 476.4 ps after the instance's
clock pin (the early arc, derated by the top); flat timing reaches the
same pin 462 ps after it, so the views' early clock-to-output is about
14 ps late there. At the capturing side, the hold values of the 16
``scan_in`` pins are write_timing_model's own, without derates, because
tern_sa's functional constraints bound the scan inputs by
``set_max_delay`` alone and time no hold path from them (``views.tcl``
says so in its log). A trial of ``views.tcl`` that found those values
with a zero minimum input delay on each reached register's clock raised
them by 6 to 14 ps at SS (``scan_in[0]``: 220.8 against 213.6 ps at a
40 ps transition), and the comparison then failed at every scan link, by
10.8 to 17.0 ps at SS, since the early clock-to-output error was no longer
offset. That trial did not land; both errors are open.

6. Own checks on the delivered layout
-------------------------------------

``make scan_shift``, ``vt_share`` and ``clock_tree`` read the placed or
the tree stage's database by default. Commit fb7aea8 points them at the
ECO stage's database, the clock tree with the SS SPEF view. On E2:

.. code-block:: text

   database      build/tern_sa/results/asap7/tern_sa/eco/6_final.odb
   parasitics    SPEF build/views/tern_sa_ss.spef
   tree cells    592 buffers and inverters, 1198 clock gates
   registers     13877
   earliest        242.6 ps  load/load_out_data[4]$_DFFE_PP_/CLK
   latest          319.3 ps  chains[0].chain/spins/group[1].spin[0]$_SDFF_PP0_/CLK
   insertion       290.5 ps  (limit 350)
   skew             76.7 ps  (limit 80)
   CLOCK_TREE PASS: insertion 290.5 ps, skew 76.7 ps over 13877 registers

The tree stage's database of R7 read 82.6 ps with wires estimated from
placement (``runs/2026-12-24-r7.rst``, section 2); sign-off reads 70.3 ps
as its skew figure on E2.

7. Rebuild from a clean checkout (runs R8, E3, T8)
--------------------------------------------------

``make signoff`` ran from a fresh clone of commit ea45f34 into an empty
build folder of its own, at 8 threads for tern_sa and 4 for tern_pair,
beside the runs above. The clone was advanced to fb7aea8 while tern_sa's
detailed routing ran, and to 02b91b2 (records only, among them
``runs/signoff.csv``) while tern_sa's sign-off ran; neither commit
changes a file that a tern_sa stage before the views reads. The running
make kept ea45f34's makefiles, so its own checks ran as ea45f34 defines
them; ``make -k own_checks`` was run again afterwards in the same checkout
at 02b91b2.

Stage times (the machine also ran T6, T7 and their checks): synthesis
3 min, global placement 6 min, tree 7 min, global routing 30 min (16 in
R7), detailed routing 59 min (38.7 GB peak) with no violation left, the
ECO stage with its parasitics, report and GDS 38 min, views 21 min, and
about 30 min for each sign-off run; about 3 h 57 min from the start of
synthesis to the end of tern_pair's sign-off, read from the logs' times.

The rebuild repeats the earlier runs exactly: its hand-off netlist, LEF
and SS Liberty view equal E2's byte for byte, and tern_pair's netlist
equals T7's. The GDS files of both levels differ from E2's and T7's in
1,392 and more bytes; which records differ was not read.

.. code-block:: text

   SIGNOFF PASS tern_sa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=54.45 period_ns=1.111 setup_slack_ns=0.028959 hold_slack_ns=0.01255 ...
   SIGNOFF OPEN tern_pair (not signed off): 27 passed; open: parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults

tern_sa's record check passed against E2's figures, and tern_pair's
against T7's. The own checks, as ea45f34 defines them, on the placed and
tree databases:

.. code-block:: text

   XCHECK PASS: 472 core-clock samples, 2 reads, every control output known
   SCAN_SHIFT PASS: 16 chains shifted over 989 cycles
   VT_SHARE PASS: SLVT 21.45% of 97250 cells, limit 25.0%
   CLOCK_TREE FAIL: skew 82.6 ps

and, with ``make -k own_checks`` at 02b91b2, on the ECO stage's database:

.. code-block:: text

   XCHECK PASS: 472 core-clock samples, 2 reads, every control output known
   SCAN_SHIFT PASS: 16 chains shifted over 989 cycles
   VT_SHARE PASS: SLVT 18.58% of 115344 cells, limit 25.0%
   CLOCK_TREE PASS: insertion 290.5 ps, skew 76.7 ps over 13877 registers
   check_floorplan: all checks passed on build/tern_sa/placed.odb   (utilization 55.0%)
   check_supply: all checks passed on build/tern_sa/placed.odb
   FLAT_TIMING FAIL SS (22 failures)     port budgets: FLAT_TIMING PASS SS
   FLAT_TIMING FAIL FF (20 failures)     port budgets: FLAT_TIMING PASS FF

The flat timing figures equal T7's (section 5). So both levels have GDS
from ``make signoff``, tern_sa signs off, and tern_pair's full run fails
only on the two ``tool:`` rows of ``signoff/pending``; the own
comparison of views and flat timing fails as section 5 describes.
