==========================
Tern-SA integration notes
==========================

1 Array
=======

The optimizer card's ASIC holds 32 ``tern_sa`` instances in four rows of
eight. Each instance runs one chain, so a row is a parallel-tempering ladder
of eight rungs and the card runs 32 chains. The instances of a row abut west
to east without a channel, all in the same orientation (R0), so that the east
pins of each instance meet the west pins of the next. The instance outline,
W wide and H tall, is derived in the Tern-SA macro specification, section
5.1, from the first synthesis with one chain. The array sizes follow from it
as given in the following table.

==========================  ==========================  =======================
Item                        Size                        Basis
==========================  ==========================  =======================
Instance                    W x H                       outline of the LEF
Row of eight                8 W x H                     abutted, no channel
Four rows                   8 W x (4 H + 3 channels)    channels of the chip
                                                        team's choice
==========================  ==========================  =======================

The AHB-Lite, clock, reset and test pins sit at the centre of the south edge,
so each row needs routing access from the south. The width of the channel
south of each row is the chip team's choice. No chip-level signal can cross an
instance, because M1 to M7 are obstructed in the abstract and M8 and M9 carry
the supply.

2 Connections within a row
==========================

2.1 Pin band
------------

The load and exchange pins sit in a band on each side edge on M4 and M6, at
the height given in the Tern-SA macro specification, section 5.3. Each west
input has the same offset and layer as the matching east output, so abutted
pins overlap at the common edge and need no routing. The position pins
``xw_in_odd`` and ``xe_out_odd`` pair across the abutment in the same bands,
at identical offsets and layers, like the other link pins. The row netlist
connects ``xe_out_<f>`` of each instance to ``xw_in_<f>`` of its east
neighbor, ``xe_out_odd`` to ``xw_in_odd`` included, ``xw_out_<f>`` to
``xe_in_<f>``, and ``load_out_*`` to ``load_in_*``.

2.2 Exchange link timing
------------------------

Each instance takes at most 35% of the 1,111 ps core clock period between a
link pin and its flop, measured from the mean clock arrival at its registers,
and leaves 65% outside. A link path crosses two instances, so the split is as
given in the following table.

=========================================  ========
Part of the path                           Time
=========================================  ========
Launching instance, flop to pin            389 ps
Receiving instance, pin to flop            389 ps
Setup uncertainty                          30 ps
Left for the difference in clock arrival   303 ps
Period                                     1,111 ps
=========================================  ========

The insertion delay of each instance appears at both ends of the path and
cancels when abutted instances are matched. Each link port has only a buffer
between its pin and its flop, so the shortest link path is short and the hold
margin at FF is small. The chip-level clock tree must therefore keep the
difference in ``clk`` arrival between abutted instances well below that
shortest path, and the chip team's flat timing of a row checks it.
``tern_pair`` checks one abutted pair through the Liberty models.

2.3 Load stream
---------------

The load stream of a row enters the west load port of the west end instance.
Each instance forwards the beats that it does not take, re-registered, on its
east load port. The first armed instance from the west takes the beats, so the
host can arm all eight instances and send their problems one after another
from the west end. At one beat a cycle, eight problems of 1,024 lists take
8,192 beats, or about 9.1 us at 900 MHz, plus a few cycles of forwarding
latency per instance (an estimate from the throughput figures of the Tern-SA
macro specification, section 9).

``load_out_ready`` of the east end instance is tied to 1, so that beats that
no instance takes leave the row instead of stalling it.

2.4 Row ends
------------

The unused link inputs at the row ends are tied to 0, which are
``xw_in_*`` of the west end instance and ``xe_in_*`` of the east end instance.
``xw_in_odd`` of the west end is tied to 0 like ``xw_in_live``, which makes
that instance position 0, and each instance passes the parity on to its east
neighbor. The west end instance sees ``xw_in_live`` low and the east end
instance sees ``xe_in_live`` low, and both skip their link exchanges, whether
their links are enabled or not. ``xe_out_odd`` of the east end instance is
left unconnected. The links between instances are enabled in
matching pairs, the east link of an instance together with the west link of
its east neighbor, and the instances of a row use one ``EPOCH_LENGTH``,
``SCHEDULE_STEPS``, ``BETA_STEP`` and ``SCHEDULE_PERIOD``.

3 Row control
=============

A row gives repeatable results when its instances are started within one
epoch of each other. At ``EPOCH_LENGTH`` = 256 and about 30.2 cycles a flip,
an epoch lasts about 7,700 cycles, or 8.6 us at 900 MHz (an estimate from the
Tern-SA macro specification, section 9), which is far longer than eight host
writes take. The rule holds because no link exchange is made at the first
epoch boundary after ``START``, so every instance started within one epoch
is live before the first exchange. After a reset of the row, ``START`` is
written no sooner than 8 ``hclk`` cycles after the last ``rst_n`` of the row
rises, so that the position parity has settled along the row.

The host pauses the instances of a row from west to east and resumes them
from east to west, each write completing before the next. The initiator of
every pair is its west member, so in that order no initiator meets a paused
responder and the row's result does not depend on the timing of the pause. No
port carries the epoch count and the links pair by parity only, so these
rules are what keeps the pairs of a row on the same epoch (Tern-SA interface
specification, section 6.1).

A core reset of one instance in a running row makes both its neighbors skip
the link exchanges with it until it is started again, and the reset instance
then counts its epochs from 0. The running chains keep the position parity
that they took at ``START``. A core reset during a load also cuts the row's
stream. The row is therefore reset, loaded and started as a whole (Tern-SA
interface specification, section 7.5).

4 Clocks and resets
===================

Each instance takes ``clk`` (900 MHz) and ``hclk`` (300 MHz), which are
asynchronous to each other. The Liberty models give the core clock insertion
delay of the instance, at most 350 ps, so that the chip-level tree can balance
to it. The Liberty models are written for a transition of 50 ps at the
``clk`` and ``hclk`` pins, at every corner; the chip-level tree must deliver
no slower an edge there. In the two-chain design, tern_pair's tree
delivered 43 to 54 ps (run T2).

The resets and their minimum lengths are specified in the Tern-SA interface
specification, section 7, and the following table repeats them for the chip
team.

=============  =============================================  ====================
Reset          Minimum length                                 Release
=============  =============================================  ====================
``rst_n``      7 ``hclk`` cycles (23.3 ns at the functional   asynchronous, with
               clocks), 9 in the scan modes                   ``clk`` running
``hresetn``    4 ``hclk`` cycles, 5 in the scan modes         on ``hclk`` edges,
                                                              both edges
=============  =============================================  ====================

``test_mode`` and ``scan_en`` go to all instances. Each instance has 16 scan
chains, and how they are joined at chip level is the chip team's choice.

5 Power
=======

The M9 straps are the supply pins of the instance, and M8 and M9 carry only
supply. The card's bump grid feeds the M9 straps at its bump sites. The
static IR-drop limit of 2% per rail is split between the levels as given in
the following table, at the 0.63 V of the SS corner.

=========================================  ======  ========
Part of the drop                           Share   Drop
=========================================  ======  ========
Inside the instance, M9 pins to cells      1.5%    9.45 mV
Chip level, bumps to the M9 pins           0.5%    3.15 mV
Total                                      2.0%    12.6 mV
=========================================  ======  ========

The instance is analyzed with the bump grid of the Tern-SA macro
specification, section 6.2: 5 columns by 4 rows of sites over each instance
(35.9424 by 40.8375 um), VDD and VSS alternating. The card must place its
instances on that grid, with each bump column between the two M9 straps of a
pair. A card with another grid needs the analysis to be repeated.

6 Views
=======

The views delivered for each instance are listed in the following table.
They are built by ``make views`` from the routed instance.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Contents
     - Limits
   * - GDS
     - full layout of the signed-off instance
     - ASAP7 layers
   * - LEF
     - abstract with the outline, the signal pins on M4, M5 and M6, the M9
       supply pins and obstructions over the rest of each layer
     - no routing over the instance
   * - Liberty, SS, TT and FF
     - port timing, clock insertion delay and pin capacitance
     - port timing within 10 ps of the instance's own sign-off timing, and
       SRAM timing as stated below
   * - Netlist
     - gate-level Verilog with the SRAMs as instances
     - simulated with the project's own SRAM models
   * - SPEF
     - parasitics of the routed instance
     - for flat timing of a row
   * - SDC
     - one file for each mode (func, shift and capture)
     - clocks and port budgets of the instance

The setup and hold values of each input are tables over the transition at
the input pin, from 10 to 160 ps. They are derated as at sign-off, because a
chip-level derate reaches only the delay arcs of a model. A slower edge than
160 ps at an input is read by extrapolation and must be avoided. The scan
ports carry a functional-mode budget of half the period of their chain's
clock in the views, as the exchange links do, so the scan inputs have
derated hold tables and the scan outputs an early clock-to-output arc. The
specification itself sets no budget on them. Scan chain 15 holds the fabric
flops, so ``scan_in[15]`` and ``scan_out[15]`` are budgeted on ``hclk`` and
the others on ``clk``. Flat timing of a row reads every instance pin within
4.9 ps of the views at SS and 3.4 ps at FF (run T11).

The SRAM timing comes from the platform's abstract views, which have a
typical corner only. It carries a 10% derate at all corners, so any timing
figure that rests on an SRAM path, including those in the SS and FF Liberty
models, is an estimate.
