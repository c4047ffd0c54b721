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
