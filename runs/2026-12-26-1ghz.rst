==================================================
The 1.0 GHz grade, runs K0, V1, K1 and R16
==================================================

1 Runs
======

K0 is the first run of the 1.0 GHz grade: release 1.1's RTL and flow with
``core_clk`` at 1.000 ns and no other change, synthesized and placed
through global routing (``make GRADE=1ghz cts`` and the flow's
``do-5_1_grt`` at commit 794de17 with the grade's make files of b018d4d,
seven threads). V1 times release 1.1's pair at 1.000 ns: the netlists,
parasitics and views of the release run R15 (E9 and T14), read by
``make GRADE=1ghz flat_timing`` with the ports session's table by
interface. K1 and R16 are the layouts of both grades with the port drive
and the SRAM clock of sections 3 and 4, run side by side at seven threads
each from commit b018d4d.

2 First run: the frozen RTL at 1.000 ns
=======================================

``make endpoint_classes`` sorts the endpoints of K0's global-route database
by class, with the stage's own estimates and the sign-off modes' functional
SDC (test pins tied). No endpoint is under 0 ps: setup at SS, after the
flow's setup repair, is +10.5 ps at worst, and hold at FF, after the hold
repair of ``hold.tcl``, +1.8 ps. The endpoints under 30 ps of setup are
given in the following table, with the worst path of each class.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Class, setup at SS under 30 ps
     - Count
     - Worst (ps)
     - Worst path
   * - Register to register, chain update unit
     - 14
     - +10.5
     - ``update/list[23]`` to ``update/data_add[21]`` (the weight sum)
   * - Port inputs, exchange link west
     - 3
     - +16.3
     - ``xw_in_energy[20]`` to ``exchange/west_energy[20]``
   * - Register to register, walker
     - 1
     - +25.9
     - ``walker/u[14]`` to ``walker/level2_children[29]``
   * - SRAM inputs, SRAM outputs, port outputs, other units
     - 0
     - 
     - SRAM inputs +90.4 ps at worst (``update/store/memory/ce_in``), SRAM
       outputs +599.6 ps, port outputs +64.8 ps (``xw_out_live``), load
       stream inputs +32.6 ps (``load_out_ready`` to the output register's
       enable)

Hold is repaired at global routing, so the tree stage's database shows the
hold endpoints that the repair had to mend. At FF with placement estimates,
868 endpoints are under 0 ps, in the classes of the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Class, hold at FF under 0 ps (tree stage)
     - Count
     - Worst (ps)
     - Worst path
   * - SRAM inputs
     - 440
     - -69.0
     - ``update/repair_sum[10]`` to ``tree/store/memory/wdata_in[10]``
   * - Port inputs, load stream
     - 128
     - -15.7
     - ``load_in_data[0]`` to ``load/west_data[0]``
   * - Port inputs, exchange link east and west
     - 129
     - -25.9
     - ``xe_in_beta[2]`` to ``exchange/east_beta[2]``
   * - Port inputs, AHB-Lite
     - 48
     - -12.5
     - ``ahb_hwdata[30]`` to ``host_ahb/write_data_pin[30]``
   * - Port inputs, scan
     - 11
     - -31.0
     - ``scan_in[3]`` to a spin register's scan input
   * - Register to register, all units
     - 112
     - -23.1
     - ``update/stored[8]`` to ``update/stored[7]`` (a scan hop)
   * - SRAM outputs, port outputs
     - 0
     -
     -

The causes are these. Setup at 1.000 ns is limited by the weight sum of
the update unit, a register-to-register path that the flow repairs to its
10 ps margin, and by the exchange inputs, whose budget inside the block
falls from 359 to 320 ps. Nothing else is within 30 ps. K0 has 62,360
cells with 21.44% SLVT at global routing, against 62,321 and 21.41% for
release 1.1 at the same stage (R15), so the shorter period cost almost no
repair. The SRAM inputs are the largest hold class, because the SRAM clock
pins hang one buffer below the registers' own gate or leaf: in R15's routed
layout ``make clock_tree`` reads them 19.6 to 79.0 ps after the registers'
mean arrival at SS (section 4). The port inputs fail hold at the tree stage
because a port's hold is counted from the mean register arrival with no
delay outside, so a port register clocked early, with a short path from its
pin, misses.

3 The pair at 1.000 ns
======================

V1 times release 1.1's pair at 1.000 ns. In flat timing the
register-to-register paths miss setup by 40.0 ps at SS (``flat register-to-
register setup slack is -40.0 ps``), as 1.1's +70.7 ps less the 111 ps of
the shorter period gives. The port budgets, counted from the instances'
registers (the ports session), rank by interface as in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Interface of the pair (V1, SS)
     - Ports
     - Worst setup (ps)
     - Worst port
   * - Exchange link inputs, west end
     - 71
     - +4.1
     - ``xw_in_beta[1]``
   * - Load stream inputs
     - 130
     - +11.2
     - ``load_out_ready``
   * - Exchange link outputs, west end
     - 58
     - +34.5
     - ``xw_out_ack``
   * - Exchange link inputs, east end
     - 58
     - +75.0
     - ``xe_in_ack``
   * - Exchange link outputs, east end
     - 71
     - +166.9
     - ``xe_out_req``
   * - Load stream outputs
     - 130
     - +355.9
     - ``load_out_data[9]``
   * - AHB-Lite, both instances
     - 172
     - +1,306.8
     - ``ahb0_hready``

Hold at FF ranks the load stream inputs first (+23.8 ps at
``load_in_data[1]``), then the exchange inputs (+25.3 ps at
``xw_in_live``, +25.9 ps at ``xe_in_step[15]``). The exchange input keeps
4.1 ps, under the 10 ps by which the views may differ from flat timing, and
the load stream's ``load_out_ready`` 11.2 ps, which is the case of the
Tern-SA design review, DR-33. The budgets after the setup uncertainty are
320 ps for the exchange link and 620 ps for the load stream (DR-34), and the
fixed port drive of section 3 is sized against them.

4 Port drive
============

``flow/scripts/port_drive.tcl`` runs before global placement in both
grades. It puts one ``BUFx4f_ASAP7_75t_L`` on each of the 310 inputs and
one ``BUFx12f_ASAP7_75t_L`` on each of the 293 outputs of the load stream,
the exchange link and AHB-Lite, on the free site nearest the pin, and fixes
it with its pin net held (``ahb_htrans[0]``, which the RTL leaves unread,
has no net and no buffer). The stock legalizer, run with every other cell
locked, had not ended after 15 minutes on 1.1's placement, so the script
places the buffers itself:

.. code-block:: text

   port_drive.tcl: 603 port buffers fixed at their pins (BUFx4f_ASAP7_75t_L in,
     BUFx12f_ASAP7_75t_L out), legalized up to 1.35 um from the pin's site (mean 0.51 um)
   regions.tcl: 36 port buffers moved to their pins, 639 pin nets held

The 36 buffers that ``regions.tcl`` still moves are the flow's own, on the
clock, reset, test and scan ports. On R16's delivered database every one
of the 603 buffers keeps its cell and place (``FIRM``, dont_touch), and
every interface pin net holds the pin and its buffer alone. Of the 310
input buffers, 306 drive one HB4xp67 hold cell, which drives the port's
register, and 4 drive the handshake gates (3 AND4x1, 1 NOR2x1): the input
ports still need hold delay, because their budget lets an input change at
the registers' mean clock arrival.

The clock-to-output arcs of the 129 exchange outputs in the SS views are
given in the following table, before (release 1.1, ``views/`` at 794de17)
and after (R16, the 900 MHz grade). The output cell's table starts at
5.76 fF, so the views' load index now runs from 5.76 to 368.64 fF where
1.1's ran from 1.44 to 92.16 fF, and the table gives both at the loads they
share.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock-to-output at SS, worst of rise and fall
     - 5.76 fF
     - 11.52 fF
     - 92.16 fF
   * - Release 1.1 (BUFx2 and the flow's own sizing)
     - 339.7 to 486.8 ps
     - 354.5 to 501.8 ps
     - 559.6 to 707.1 ps
   * - R16 (fixed BUFx12f)
     - 339.7 to 408.9 ps
     - 342.9 to 412.3 ps
     - 379.6 to 449.4 ps

The arcs grow by 213 to 234 ps over 1.1's table and by about 40 ps from
5.76 to 92.16 fF now, and the spread across the outputs at one load falls
from 147 ps to 69 ps. The slowest output is ``xw_out_ack`` in both, whose
register sits behind the acknowledge logic, and the fastest
``xe_out_live``. The figures were read from the Liberty tables by a short
script outside the repository.

5 SRAM clock arrival
====================

``flow/scripts/cts.tcl`` hangs each SRAM clock pin on the tree net above
its own leaf that brings it nearest 40 ps ahead of the registers' mean
arrival, through a BUFx8 tap at that net's driver and a BUFx4 at the pin.
The chain gate instance that keeps the RTL's name gives its 16 registers
to a new copy and clocks only the three chain SRAMs. The tree stage of
each grade reported the following offsets at SS with placement estimates.

.. code-block:: text

   R16 (900 MHz)
   cts.tcl: chains\[0\].chain/chain_gate/gate_clone_135 takes the 16 registers of chains\[0\].chain/chain_gate/gate, which clocks only SRAMs
   cts.tcl: .../tree/store/memory/rclk from clk_root8293 through chains\[0\].chain/chain_gate/gate, 36.6 ps ahead of the registers' mean of 255.8 ps (planned 40)
   cts.tcl: .../update/store/memory/clk from clk_root8293 through chains\[0\].chain/chain_gate/gate, 36.6 ps ahead ...
   cts.tcl: coupling_store/store\[0\].sram/memory/clk from clk_root8293 through sram_clock_buffer_4, 44.8 ps ahead ...
   cts.tcl: coupling_store/store\[1\].sram/memory/clk from clk_root8293 through sram_clock_buffer_5, 44.9 ps ahead ...
   cts.tcl: registers' mean arrival 257.4 ps after the SRAM clock pins were hung
   K1 (1.0 GHz)
   cts.tcl: .../tree/store/memory/rclk from clk_root8482 through chains\[0\].chain/chain_gate/gate, 34.9 ps ahead of the registers' mean of 253.5 ps (planned 40)
   cts.tcl: coupling_store/store\[0\].sram/memory/clk from clk_root8482 through sram_clock_buffer_4, 42.6 ps ahead ...
   cts.tcl: coupling_store/store\[1\].sram/memory/clk from clknet_0_clk_root8482 through sram_clock_buffer_5, 37.4 ps ahead ...
   cts.tcl: registers' mean arrival 255.2 ps after the SRAM clock pins were hung

Two earlier versions of the choice, tried on K0's placement outside the
flow, hung the driver straight on a tree net within 90 um and then 120 um
of the pin, chosen by arrival, and left the north-west coupling store
29.2 ps and then 0.5 ps after the mean, because the long wire slowed the
shallow net itself. The taps keep
that wire off the tree, and the registers' mean moved by 1.6 to 1.7 ps.
Global routing then repaired hold at fewer endpoints than in R15 (1,561
endpoints, 1,669 cells):

.. code-block:: text

   R16  [INFO RSZ-0046] Found 1168 endpoints with hold violations.
        [INFO RSZ-0032] Inserted 1172 hold buffers.
   K1   [INFO RSZ-0046] Found 1149 endpoints with hold violations.
        [INFO RSZ-0032] Inserted 1165 hold buffers.
