===============================
Tern-SA interface specification
===============================

1 Ports
=======

The ports of ``tern_sa`` are grouped by interface, and their names are fixed.
The exchange fields pair up across an abutment, so ``xe_out_<f>`` of one
instance meets ``xw_in_<f>`` of its east neighbor and ``xw_out_<f>`` meets
``xe_in_<f>``. The function behind the ports is specified in the Tern-SA macro
specification, section 1.

1.1 Load stream
---------------

The load stream enters on the west edge and leaves on the east edge, as listed
in the following table. Both sides are on ``clk``.

===================  =====  =====  ==============================================
Port                 Dir    Bits   Description
===================  =====  =====  ==============================================
``load_in_valid``    in     1      beat valid
``load_in_data``     in     128    coupling list (section 5.2)
``load_in_ready``    out    1      beat accepted when high with valid
``load_out_valid``   out    1      forwarded beat valid
``load_out_data``    out    128    forwarded coupling list
``load_out_ready``   in     1      east neighbor accepts the beat
===================  =====  =====  ==============================================

1.2 Exchange link
-----------------

The west link carries the responder's side of the handshake and the east
link the initiator's side, as listed in the following table. Both are on
``clk``. The chain uses the west link at the boundaries at which it is the
responder and the east link at those at which it is the initiator (section
6.1).

=====================  =====  =====  ============================================
Port                   Dir    Bits   Description
=====================  =====  =====  ============================================
``xw_in_req``          in     1      request from the west initiator
``xw_in_energy``       in     24     initiator's energy, signed
``xw_in_beta``         in     16     initiator's beta
``xw_in_rand``         in     12     initiator's random number
``xw_in_step``         in     16     initiator's schedule step index
``xw_in_live``         in     1      west initiator live (section 6.2)
``xw_in_odd``          in     1      1 when this instance sits at an odd
                                     position of its row
``xw_out_live``        out    1      responder ready to answer (section 6.2)
``xw_out_ack``         out    1      answer to the request
``xw_out_energy``      out    24     responder's energy, signed
``xw_out_beta``        out    16     responder's beta
``xw_out_step``        out    16     responder's schedule step index
``xe_out_req``         out    1      request to the east responder
``xe_out_energy``      out    24     initiator's energy, signed
``xe_out_beta``        out    16     initiator's beta
``xe_out_rand``        out    12     initiator's random number
``xe_out_step``        out    16     initiator's schedule step index
``xe_out_live``        out    1      initiator live (section 6.2)
``xe_out_odd``         out    1      1 when the east neighbor sits at an odd
                                     position
``xe_in_live``         in     1      east responder live
``xe_in_ack``          in     1      answer from the east responder
``xe_in_energy``       in     24     responder's energy, signed
``xe_in_beta``         in     16     responder's beta
``xe_in_step``         in     16     responder's schedule step index
=====================  =====  =====  ============================================

``xw_in_odd`` enters a pin register like every link input, and ``xe_out_odd``
comes from a flop that holds the inverse of that register. The pin register
has no reset, and the output flop is cleared by the core reset. The
integrator ties ``xw_in_odd`` to 0 at the row's west end, so the position
parity settles two ``clk`` cycles per instance after the row leaves reset, 16
cycles for a row of eight. The chain copies the pin register at ``START`` and
keeps the copy for the run, so a neighbor's reset, which clears
``xe_out_odd`` for a while, never changes the pairing of a running chain
(section 7.5). The rule for a ``START`` soon after a reset is given in section
7.4.

1.3 AHB-Lite
------------

The AHB-Lite slave sits on the south edge on ``hclk``. Its ports are listed in
the following table. There are no ``hburst``, ``hprot`` or ``hmastlock`` ports.

=====================  =====  =====  ============================================
Port                   Dir    Bits   Description
=====================  =====  =====  ============================================
``ahb_hsel``           in     1      slave select
``ahb_haddr``          in     12     byte address in the 4 KB window
``ahb_htrans``         in     2      transfer type
``ahb_hwrite``         in     1      write when high
``ahb_hsize``          in     3      transfer size, only 3'b010 is legal
``ahb_hwdata``         in     32     write data
``ahb_hready``         in     1      previous transfer complete on the bus
``ahb_hreadyout``      out    1      transfer done
``ahb_hresp``          out    1      0 OKAY, 1 ERROR
``ahb_hrdata``         out    32     read data
=====================  =====  =====  ============================================

1.4 Clocks, resets, test and supply
-----------------------------------

The remaining signal ports sit at the centre of the south edge, as listed in
the following table.

=================  =====  =====  ================================================
Port               Dir    Bits   Description
=================  =====  =====  ================================================
``clk``            in     1      core clock (``core_clk``)
``rst_n``          in     1      core reset, active low
``hclk``           in     1      fabric clock (``fabric_clk``)
``hresetn``        in     1      fabric reset, active low, synchronous to hclk
``test_mode``      in     1      test mode, bypasses the reset synchronizer
``scan_en``        in     1      scan shift enable
``scan_in``        in     16     scan chain inputs
``scan_out``       out    16     scan chain outputs
=================  =====  =====  ================================================

The supply pins ``VDD`` and ``VSS`` are the M9 straps.

1.5 Test top
------------

``tern_pair`` holds instance 0 on the west and instance 1 on the east. Its
ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - Connection
   * - ``ahb0_*``, ``ahb1_*``
     - the AHB-Lite ports of instance 0 and instance 1 (``ahb0_hsel`` and so
       on)
   * - ``load_in_*``
     - west load ports of instance 0
   * - ``load_out_*``
     - east load ports of instance 1
   * - ``xw_*``
     - west exchange ports of instance 0, with ``xw_in_odd``, which sets the
       position of instance 0
   * - ``xe_*``
     - east exchange ports of instance 1, with ``xe_out_odd``
   * - ``clk``, ``hclk``
     - both instances
   * - ``rst0_n``, ``hresetn0``, ``rst1_n``, ``hresetn1``
     - the resets of each instance, kept apart so that one instance can be
       reset alone
   * - ``test_mode``, ``scan_en``
     - both instances
   * - ``scan_in``, ``scan_out``
     - 16 scan chains, scan chain ``i`` of instance 0 followed by scan chain
       ``i`` of instance 1

Inside the pair, the east load and exchange ports of instance 0 meet the west
ports of instance 1 by abutment, ``xe_out_odd`` to ``xw_in_odd`` included.
The two instances form a ladder of two rungs. With ``xw_in_odd`` at 0 they sit
at positions 0 and 1 and exchange over the abutted link at the even
boundaries from boundary 2 on, and with it at 1 they sit at positions 1 and 2
and exchange at the odd boundaries. At every other boundary after the first,
each instance faces one of the top's link ports.

2 Port timing
=============

Port budgets are the share of the clock period taken outside the instance, and
they are measured from the mean clock arrival at the registers. They are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 52

   * - Interface
     - Clock
     - Input and output delay
     - Registers at the pins
   * - Exchange link
     - ``clk``
     - 65%
     - every input, ``xw_in_odd`` included, goes straight into a flop and
       every output comes straight from a flop, with only a buffer between
       flop and pin
   * - Load stream
     - ``clk``
     - 35%
     - ``load_in_valid`` and ``load_in_data`` are registered, and
       ``load_in_ready`` comes from the skid buffer's flop. The outputs come
       from the output register. ``load_out_ready`` drives the output
       register's enable directly.
   * - AHB-Lite
     - ``hclk``
     - 50%
     - ``ahb_haddr``, ``ahb_hwrite``, ``ahb_hsize`` and ``ahb_hwdata`` are
       registered, and the outputs come from flops. ``ahb_hsel``,
       ``ahb_htrans`` and ``ahb_hready`` are decoded into the ``ahb_hreadyout``
       and ``ahb_hresp`` flops. ``hresetn`` takes this budget too, with
       setup and hold against ``hclk``, and is the fabric flops' synchronous
       reset. Its one path into the core, to the fabric reset synchronizer,
       is bounded to one ``clk`` period inside the instance.
   * - Scan
     - both
     - set in the SDC of each test mode
     -

The handshake inputs are not registered, because a registered ready or select
answers a cycle late. The time left inside the instance for each budget is
derived in the Tern-SA macro specification, section 5.4.

3 Host interface
================

3.1 Transfers and responses
---------------------------

A transfer is taken at an ``hclk`` edge at which ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are all 1 (NONSEQ or SEQ). SEQ transfers are handled like
NONSEQ. A taken transfer ends with one of the responses in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - ``ahb_hsel`` low, or IDLE or BUSY
     - OKAY with no wait state
   * - ``ahb_hsize`` other than 3'b010, or ``ahb_haddr[1:0]`` other than 0
     - one wait state, then ERROR, and nothing crosses to the core
   * - Fabric side sees the core in reset in the cycle after the transfer is
       taken
     - one wait state, then ERROR, and nothing crosses to the core
   * - Core enters reset while the access is pending
     - wait states, then ERROR or OKAY as given in section 7.2
   * - Write refused by the core (section 4.3)
     - wait states, then ERROR, and no register changes
   * - Any other transfer
     - wait states, then OKAY, with the read data on ``ahb_hrdata`` in the
       last cycle of a read

During a wait state ``ahb_hreadyout`` is 0 and ``ahb_hresp`` is 0. An ERROR
takes two cycles, the first with ``ahb_hreadyout`` 0 and ``ahb_hresp`` 1 and
the second with both 1. The single wait state before an ERROR for size,
alignment or a core in reset comes from the registered address and size.

The number of wait states of an access that crosses to the core depends on the
phase of the two clocks and on the realignment of the toggles after a reset
(section 3.2), so a testbench must accept any number. Each such access has at
least one wait state. A unit simulation of the host modules at 900 and 300 MHz
gave 6 wait states for a register access.

``ahb_hrdata`` is 0 after a fabric reset and otherwise holds the data of the
last read, also through writes and ERROR responses. It changes only at the
end of an access that crossed to the core, in its last cycle or in the first
cycle of its ERROR response, and it carries the read data in the last cycle
of an OKAY read. From the
first ``hclk`` edge at which ``hresetn`` is low, ``ahb_hreadyout`` is 1,
``ahb_hresp`` is 0 and no transfer is taken.

3.2 Clock crossing
------------------

The registers live in the core domain, so a fabric reset alone never disturbs
a run. Each access crosses by a toggle handshake. The fabric side
(``tern_host_ahb``) holds the address, the write flag and the write data
stable and toggles ``req_toggle``. The core side performs the access, holds the
read data and the outcome (``status_okay``) stable and toggles ``ack_toggle``.
Each side sees the other's toggle and reset only through a two-flop
synchronizer (``req_sync``, ``ack_sync``, and the two reset flags).

The fabric side of the crossing has the three states listed in the following
table. The RTL adds a decode cycle after the transfer is taken and the two
ERROR cycles, which do not take part in the crossing.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - State
     - ``ahb_hreadyout``
     - Meaning and exit
   * - ``FABRIC_IDLE``
     - 1
     - No transfer is open. A transfer that crosses moves to
       ``FABRIC_HOLD``.
   * - ``FABRIC_HOLD``
     - 0
     - The transfer is taken but no request is sent. The request is sent
       when ``ack_sync`` equals ``req_toggle`` and the core is not seen in
       reset, and the state moves to ``FABRIC_WAIT``. A core seen in reset
       ends the transfer with ERROR.
   * - ``FABRIC_WAIT``
     - 0
     - The request is sent. When ``ack_sync`` equals ``req_toggle`` again,
       the transfer ends with the core's status (OKAY with the read data, or
       ERROR). A core seen in reset ends the transfer with ERROR.

The crossing obeys the following rules.

#. The fabric sends a request only while ``ack_sync`` equals ``req_toggle``,
   and loads the held request in the same cycle. After a reset of either
   side the toggles can differ for a few cycles, and the transfer then waits
   in ``FABRIC_HOLD`` with wait states.
#. The fabric reads ``ack_sync`` only in ``FABRIC_WAIT``. A change in
   ``FABRIC_IDLE`` or ``FABRIC_HOLD`` is ignored.
#. While the fabric sees the core in reset, ``req_toggle`` follows
   ``ack_sync`` in every cycle, and a transfer in ``FABRIC_HOLD`` or
   ``FABRIC_WAIT`` ends with ERROR. This takes priority over an acknowledge
   seen in the same cycle.
#. The core performs an access in the one ``clk`` cycle in which it sees
   ``req_sync`` differ from ``ack_toggle`` while it does not see the fabric in
   reset. The register effect, ``status_okay`` and ``ack_toggle`` change at
   the same edge, so there is no state in which an access is half done. The
   two preparing cycles before it change no register.
#. While the core sees the fabric in reset, ``ack_toggle`` follows
   ``req_sync`` in every cycle, nothing is performed, and the status and read
   data keep their values. An access performed before the core saw the
   fabric reset stays performed, once, and gets no response.
#. ``hresetn`` sets the state to ``FABRIC_IDLE`` at the first ``hclk`` edge at
   which it is low. ``req_toggle`` keeps its value at that edge and the next,
   unless the core is seen in reset, when it follows ``ack_sync`` as in rule
   3, and it is set to 0 at the third edge, which wins over rule 3. The core sees the fabric reset within 3
   ``clk`` cycles, while the two ``hclk`` cycles of the hold are 6 ``clk``
   cycles at the functional clocks, so the core never sees the toggle move
   before it sees the reset. ``rst_n`` sets ``ack_toggle`` to 0 and
   ``status_okay`` to ERROR. The held request, the held read data and the four
   synchronizers have no reset, so neither reset can change data that the
   other side may be sampling.

Because ``status_okay`` resets to ERROR, an acknowledge made by a core reset
itself (``ack_toggle`` falling to 0 under an open request) is answered with
ERROR, which is correct because that access was not performed. A core reset
that arrives while the fabric takes a real response can change only the
status, so that response is OKAY or ERROR and its read data is unchanged.

The crossing is correct only under three timing conditions, which the reset
lengths and the clock ratio of section 7.3 meet:

* The core sees a change of ``hresetn`` before any toggle change that it
  causes, and sees ``hresetn`` rise before the first new request. This needs
  ``hresetn`` to reach the fabric flops without a synchronizer, the hold of
  rule 6 and a ``clk`` period of at most one third of the ``hclk`` period.
* ``rst_n`` is held until the fabric has seen the core in reset, has aligned
  ``req_toggle`` to 0, and the core sees that value on ``req_sync``.
* ``hresetn`` is held until the core has seen it, ``req_sync`` shows 0 and
  ``ack_toggle`` has been aligned to it.

3.3 Protocol model results
--------------------------

The crossing is modelled in Murphi (``model/host_crossing.m``) and run by
``make model`` with rumur. Each rule of the model is one edge of one clock or
one change of a reset pin, and every ``hclk`` period holds at least three
``clk`` edges. Each synchronizer output follows its input at the second or
third edge of its own clock, chosen for each synchronizer and each change, so
two signals launched together can arrive one cycle apart. The model starts
from power-up with both resets asserted and every synchronizer at an
arbitrary value, and allows up to six assertions of either reset, alone,
overlapping or back to back, each held for its minimum length of section 7.3
or longer. The model checks the following properties.

* No access is performed twice, and none is performed that the host did not
  send or that was already answered.
* OKAY is given only for an access performed exactly once, with its own
  status.
* ERROR is given only when a core reset hit the access and the access was
  never performed or was wiped by that reset.
* Every sent access is answered exactly once, unless ``hresetn`` abandons it.
* The held request does not change while the core may sample it.
* No state is stuck, and after the last reset every access drains and an
  OKAY can be reached again.

The size and run time are given in the following table, from one run of the
commands of ``make model`` with rumur 2025.02.02 restricted to one thread.

=====================  ===========  ===========  ==========  =======  ========
Model                  States       Rules fired  Wall time   Memory   Result
=====================  ===========  ===========  ==========  =======  ========
``host_crossing.m``    199,500      420,579      2.6 s       14 MB    no error
=====================  ===========  ===========  ==========  =======  ========

The table gives one run with rumur 2025.02.02 on two threads. The model
leaves out addresses and data values (one abstract request), the core's own
ERROR decisions (they travel like OKAY), the read data, AHB-Lite pipelining,
the two-cycle ERROR, the high-half latches, test mode, the scan clocks and an
asynchronously asserted ``hresetn``. The core performs an access in the first
cycle in which it sees it, without the two preparing cycles of the RTL, so
the model is stricter than the RTL there. With the preparing cycles added, it
needs no hold of ``req_toggle`` at the functional clock ratio, and the reset
minimums stay as they are.

The model confirms the rules in the following table, each of which is seen at
the ports. The labels are used by the testbench cases below.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Label
     - Rule
     - Section
   * - H1
     - An access hit by a core reset before it was performed ends with ERROR.
       A response taken while a core reset arrives is OKAY or ERROR, with the
       read data unchanged.
     - 3.2, 7.2
   * - H2
     - A transfer taken after a reset of either side can have extra wait
       states while the toggles realign, and it is then performed once.
     - 3.2
   * - H3
     - An acknowledge toggle that changes while no request is open is
       ignored.
     - 3.2
   * - H4
     - Neither reset changes the held request or the held read data.
     - 3.2
   * - H5
     - The crossing needs the clock ratio and the reset lengths of section
       7.3.
     - 7.3
   * - H6
     - An access taken in the first ``hclk`` cycles after the core leaves
       reset can end with ERROR and no effect. It never ends with OKAY
       without taking effect.
     - 7.4
   * - H7
     - A transfer taken in the first ``hclk`` cycle after ``hresetn`` rises is
       performed once and answered with OKAY.
     - 7.4

Each counterexample in the following table was produced by the model with one
rule weakened, and each is a planned case of ``tern_sa_tb +test=resets``.

.. list-table::
   :header-rows: 1
   :widths: 9 35 32 24

   * - Case
     - Stimulus
     - Failure without the rule
     - Rule that prevents it
   * - CE-H1
     - ``hresetn`` held for its minimum length, starting at each ``clk`` phase
       after the core took a write (in ``tern_sa_tb +test=fabricreset``, a
       ``LOAD_COUNT`` write that is the only access since the toggles were
       last aligned)
     - the core performs the held write a second time after the release
     - ``ack_toggle`` aligned before ``hresetn`` rise is seen (``hresetn``
       minimum, section 7.3)
   * - CE-H2
     - a second write with ``rst_n`` asserted within two ``clk`` cycles of
       its crossing
     - the stale OKAY of the first write answers the second, which was never
       performed
     - status resets to ERROR (H1)
   * - CE-H3
     - ``hresetn`` during an open access, then an access in the first cycle
       after the release
     - the new access is answered at once with a stale status and is not
       performed
     - request sent only while ``ack_sync`` equals ``req_toggle`` (H2)
   * - CE-H4
     - an access in the first ``hclk`` cycle after ``hresetn`` rises
     - the core aligns the new request away and the access is lost
     - unsynchronized ``hresetn`` and the clock ratio (H5)
   * - CE-H5
     - power-up and reset release with no access
     - the core performs an access that was never sent, from a
       synchronizer's power-up value
     - ``rst_n`` minimum (section 7.3)
   * - CE-H6
     - ``rst_n`` in each phase of a read and a write (held, sent, performed,
       acknowledged)
     - the open access is never answered and ``ahb_hreadyout`` stays 0
     - the fabric follows ``ack_sync`` while it sees the core in reset (rule
       3)
   * - CE-H7
     - ``hresetn`` just before an ``hclk`` edge after a performed write, with
       the request synchronizer taking two edges and the reset flag three
     - ``req_toggle`` falls at the first reset edge, and the core sees it
       differ from ``ack_toggle`` one cycle before it sees the reset, and
       performs the write again
     - the hold of ``req_toggle`` for two edges (rule 6)
   * - CE-H8
     - a write performed just before a core reset, ``hresetn`` asserted
       while the fabric has copied a stale ``ack_sync``, and ``rst_n`` released
       at its minimum (in ``tern_sa_tb +test=corereset`` and
       ``+test=staleack``, a ``SCHEDULE_PERIOD`` write at 16 placements of the
       ``rst_n`` fall and 4 of ``hresetn``)
     - with ``req_toggle`` held even while the core is seen in reset, the core
       leaves reset with a stale request and performs the write again
     - rule 3 applies during the hold (rule 6)

Without rule 5, the core never returns ``ack_toggle`` to ``req_toggle`` after
a fabric reset during an open access, and the fabric holds its next transfer
indefinitely. Cases CE-H1 and CE-H3 exercise that rule as well.

4 Registers
===========

The register map decodes ``ahb_haddr[11:0]``. Each register is one 32-bit
word, unused bits read 0 and writes to them are ignored. Unmapped addresses,
including the blocks of chains that are not built, read 0 and ignore writes
with OKAY. Read-only registers ignore writes with OKAY. The access types are
RW (read and write), RO (read only) and W1 (write 1 to act, reads 0).

4.1 Instance registers
----------------------

The instance registers are listed in the following table. Reset values apply
after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 18 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5445_0001
     - [31:0] identifier, 0x5445_0000 plus ``CHAINS``
   * - 0x004
     - ``CONTROL``
     - RW
     - ``RUN`` 0, ``CHAIN_ENABLE`` 1
     - [0] ``RUN`` (RW), [1] ``START`` (W1), [8] ``CHAIN_ENABLE`` (RW)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``LOADING``, [9:8] state of the chain
   * - 0x00C
     - ``PROBLEM_SIZE``
     - RW
     - 1024
     - [10:0] number of active variables, 1 to 1024
   * - 0x010
     - ``LOAD_COUNT``
     - RW
     - 0
     - [10:0] write N to arm the load for N beats, read the beats remaining
   * - 0x014
     - ``EPOCH_LENGTH``
     - RW
     - 256
     - [15:0] steps per epoch, at least 256
   * - 0x018
     - ``EXCHANGE_ENABLE``
     - RW
     - 0
     - [0] internal pairs (stored, no effect), [1] west link, [2] east link
   * - 0x01C
     - ``SCHEDULE_STEPS``
     - RW
     - 0
     - [15:0] number of schedule steps
   * - 0x020
     - ``BETA_STEP``
     - RW
     - 0
     - [15:0] beta increment of a schedule step
   * - 0x024
     - ``SCHEDULE_PERIOD``
     - RW
     - 0
     - [31:0] residence between schedule steps

The chain states in ``STATUS`` are coded as in the following table.

=====  ===========================================================
Code   State
=====  ===========================================================
0      idle (not started since reset, or disabled)
1      sweeping, or doing boundary work
2      stepping
3      paused
=====  ===========================================================

4.2 Chain registers
-------------------

The chain's registers lie at 0x400 plus the offsets listed in the following
table. The blocks at 0x800 and 0xC00 belong to chains that are not built.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``SEED_LO``
     - RW
     - 0
     - [31:0] generator seed, low word
   * - 0x004
     - ``SEED_HI``
     - RW
     - 0
     - [31:0] generator seed, high word
   * - 0x008
     - ``START_BETA``
     - RW
     - 0x1000
     - [15:0] beta at ``START`` (0x1000 is 1.0)
   * - 0x00C
     - ``BETA``
     - RO
     - note
     - [15:0] current beta
   * - 0x010
     - ``ENERGY``
     - RO
     - note
     - [31:0] current energy, sign-extended from 24 bits
   * - 0x014
     - ``BEST_ENERGY``
     - RO
     - note
     - [31:0] best energy, sign-extended from 24 bits
   * - 0x018
     - ``FLIPS_LO``
     - RO
     - note
     - [31:0] flip count, low word. Reading it latches the high half.
   * - 0x01C
     - ``FLIPS_HI``
     - RO
     - note
     - [15:0] latched flip count bits [47:32]
   * - 0x020
     - ``RESIDENCE_LO``
     - RO
     - note
     - [31:0] residence counter, low word. Reading it latches the high half.
   * - 0x024
     - ``RESIDENCE_HI``
     - RO
     - note
     - [15:0] latched residence bits [47:32]
   * - 0x028
     - ``EPOCHS``
     - RO
     - note
     - [31:0] epoch count
   * - 0x100 + 4i
     - ``SPIN[i]``
     - RO
     - note
     - [31:0] current spins, bit ``b`` is variable ``32i + b``, ``i`` = 0
       to 31
   * - 0x200 + 4i
     - ``BEST_SPIN[i]``
     - RO
     - note
     - [31:0] best spins, same layout

The read-only chain registers are defined from the first ``START`` of the
chain after a core reset, with the values that ``START`` sets (Tern-SA macro
specification, section 1.6). Their contents before that ``START`` are not
specified, and a testbench must not check them. A high word read without a
preceding low-word read returns the half latched by the last low-word read.

4.3 Writes
----------

The configuration registers are ``PROBLEM_SIZE``, ``LOAD_COUNT``,
``EPOCH_LENGTH``, ``EXCHANGE_ENABLE``, ``SCHEDULE_STEPS``, ``BETA_STEP``,
``SCHEDULE_PERIOD``, ``SEED_LO``, ``SEED_HI`` and ``START_BETA``. The core
refuses the following writes with ERROR, and they change nothing, not even
``RUN``:

* a write to any configuration register while ``RUN`` is 1,
* a write to ``CONTROL`` with ``START`` set while ``RUN`` is 1.

``RUN`` here is the value before the write, so one write of ``START`` and
``RUN`` both 1 starts and runs the chain from a stopped state. A write of
``START`` with ``RUN`` 0 initializes the chain and runs its sweep, after which
it is paused.

Values written outside a register's range are stored as given in the
following table.

===================  =========================================================
Register             Stored value
===================  =========================================================
``PROBLEM_SIZE``     the whole 32-bit value is clamped, 0 to 1 and values
                     above 1024 to 1024
``LOAD_COUNT``       the whole 32-bit value is clamped, so 0 arms one beat and
                     values above 1024 arm 1024
``EPOCH_LENGTH``     bits [15:0] are taken, and values below 256 are stored
                     as 256
===================  =========================================================

The chain copies ``SEED_LO``, ``SEED_HI``, ``START_BETA`` and the position
parity (section 1.2) only at ``START``, and reads every other configuration
register and the coupling lists when it uses them, as the reference model does.
The other configuration registers are meant to be written before ``START``. A
write while the chain is paused is taken. ``SCHEDULE_STEPS``, ``BETA_STEP``,
``SCHEDULE_PERIOD`` and ``EXCHANGE_ENABLE`` then apply from the next epoch
boundary that the chain begins, which for a chain held in boundary work is
the one after it, while a new ``PROBLEM_SIZE``, ``EPOCH_LENGTH`` or coupling store
content gives defined results only after the next ``START``.

``CONTROL`` can be written at any time, also while ``RUN`` is 1, to pause,
resume or change ``CHAIN_ENABLE``. Each accepted write sets ``RUN`` and
``CHAIN_ENABLE`` together. ``START`` acts only when ``CHAIN_ENABLE`` is 1 in
the value being written, and otherwise has no effect, while the write still
clears ``CHAIN_ENABLE``, so the chain becomes idle. A chain
whose enable bit is cleared becomes idle after its current step or sweep, its
clock is gated and its run cannot be continued. A chain whose bit is set
again stays idle until the next ``START``.

The schedule step and the boundary draw happen exactly once at each epoch
boundary, whether the boundary falls before a pause or after the resume, so a
pause is not seen in ``BETA`` or in the results.

5 Load stream
=============

5.1 Handshake
-------------

A beat moves at a ``clk`` edge at which valid and ready are both 1. The sender
holds valid and the data until the beat is taken. Beats leave an instance in
the order they came in, and none is dropped or repeated. The latency from
``load_in`` to ``load_out`` is not specified. The skid buffer lets
``load_in_ready`` come from a flop and still take one beat a cycle.

The output register loads the next beat to be forwarded at every edge at
which it is empty or its beat is taken, so ``load_out_valid`` is raised
without waiting for ``load_out_ready``. Outside a core reset,
``load_in_ready`` falls only at an edge at which the east side refuses a
beat (``load_out_valid`` 1 and ``load_out_ready`` 0), and it is 1 after every
edge at which a beat leaves on ``load_out``, so each beat that leaves makes
room for one more at ``load_in`` at the next edge. An unarmed instance
therefore forwards at the pace of its east neighbor. While the west side holds
``load_in_valid`` at 1 without gaps, every edge at which ``load_out_ready`` is
1 moves a beat, from the first beat of the stream that leaves on ``load_out``
until the last.

5.2 List format
---------------

One beat is the coupling list of one variable. Its fields are given in the
following table. An unused slot has ``J`` = 0, and its index is then ignored.
The reserved bits are written as 0 and ignored.

========  ===================  =====================================
Slot      Neighbor index       Coupling ``J`` (signed)
========  ===================  =====================================
bias      ``[12:0]``, signed   
0         ``[22:13]``          ``[30:23]``
1         ``[40:31]``          ``[48:41]``
2         ``[58:49]``          ``[66:59]``
3         ``[76:67]``          ``[84:77]``
4         ``[94:85]``          ``[102:95]``
5         ``[112:103]``        ``[120:113]``
reserved  ``[127:121]``
========  ===================  =====================================

In general, slot ``s`` has its index at ``[13 + 18s +: 10]`` and its coupling
at ``[23 + 18s +: 8]``. The rules that a list must follow are given in the
Tern-SA macro specification, section 1.10.

5.3 Arming and forwarding
-------------------------

An unarmed instance forwards all beats from ``load_in`` to ``load_out``. A
write of N to ``LOAD_COUNT`` arms the instance. The next N beats are then
taken as the lists of variables 0 to N-1 in order and are not forwarded. Two
beats make one coupling-store word, with the even variable in half 0. If N is
odd, the last word is written with half 1 set to 0, which clears the list of
variable N. Forwarding resumes after the N-th beat. A beat is taken or
forwarded where it leaves the skid buffer, so beats that are already in the
buffer when the ``LOAD_COUNT`` write arrives are taken as the first lists.

``LOADING`` is 1 from the ``LOAD_COUNT`` write until the last word of the load
is written. A write of ``LOAD_COUNT`` while ``LOADING`` is 1 restarts the load,
so the next beat is the list of variable 0 and a half-assembled word is
dropped. The host loads at least ``PROBLEM_SIZE`` lists and starts the chain
only after ``LOADING`` has returned to 0.

An armed instance takes its lists whether or not the east side takes the
beats it forwards. In a row, the first armed instance from the west takes
the beats, and the instances west of it forward them. The host can therefore arm all instances of
a row and send their problems one after another, from the west end.

6 Exchange link
===============

6.1 Pairing
-----------

Exchanges happen only at epoch boundaries. At the boundary of epoch ``e``,
counted before its increment, the chain takes its role from ``e[0]`` and its
copy of ``xw_in_odd``:

* at a boundary with ``e`` = 0, the first after ``START``, it takes no role,
  and neither link makes an exchange,
* at any other boundary with ``e[0]`` equal to the copy it is the initiator
  over the east link,
* at any other boundary with ``e[0]`` different from the copy it is the
  responder over the west link.

Each role applies only if the chain and that link are enabled. A chain at
position ``p`` thus offers to position ``p + 1`` at the boundaries whose
parity equals that of ``p`` and answers position ``p - 1`` at the others, in
exactly one role at each boundary with a count other than 0. The pairs of a row of
eight are given in the following table. The full order of the boundary work
is given in the Tern-SA macro specification, section 1.8.

==============  ===============================  ==========================
Boundary        Pairs over the links             Row ends
==============  ===============================  ==========================
0               none                             none
1, 3, 5, ...    (1, 2), (3, 4), (5, 6)           positions 0 and 7 skip
2, 4, 6, ...    (0, 1), (2, 3), (4, 5), (6, 7)   none
==============  ===============================  ==========================

The row ends skip because the partner's ``live`` input is tied low (section
6.4). The epoch count is 32 bits wide, so after 2^32 epochs it returns to 0,
and that boundary is skipped on both sides like the first.

No port carries the epoch count, so the link pairs by parity only. A boundary
at which the initiator offers is paired with whichever boundary its responder
answers from. The skip at boundary 0 gives the margin that the start rule
below relies on. A chain reaches its boundary 1 no sooner than two epochs
after its ``START``, and every instance of the row that was started within one
epoch of it is live by then. Without the skip, an instance started first
would find its partner not yet live at boundary 0 and skip, and epoch ``2m``
of one side would be paired with epoch ``2m + 2`` of the other for the rest of
the run (DR-20 of the Tern-SA design review).

To keep the pairing of the reference model, the host must keep the instances
of a row within one epoch of each other, as follows:

* the instances of a row are started within one epoch of each other, so
  that every instance is started before a started instance of the row
  reaches its epoch boundary 1,
* after a reset of the row, ``START`` is written no sooner than 8 ``hclk``
  cycles after the last ``rst_n`` of the row rises (section 7.4),
* they are paused from west to east and resumed from east to west, each
  write completing before the next and at least 3 ``clk`` cycles after it.
  After the pause an instance can stay in state 1, held in boundary work
  with its offer or its wait open, until the row is resumed,
* ``EXCHANGE_ENABLE`` and ``CHAIN_ENABLE`` are written only before the row's
  ``START``,
* after a core reset of any instance, the whole row is reset, loaded and
  started again,
* ``SCHEDULE_STEPS``, ``BETA_STEP`` and ``SCHEDULE_PERIOD`` are equal in every
  instance of the row, because the schedule step index travels with beta.

The initiator of every pair is its west member, so the pause order never lets
an initiator meet a paused responder. A sequence that breaks these rules loses
and duplicates no beta, but it pairs epoch ``e`` of one side with epoch ``e -
2`` or earlier of the other, and the row's result then differs from the
reference model. For example, if the instance at position 2 is paused across
the boundary 1 of position 1, it shows ``xw_out_live`` low and position 1
skips. After the resume, position 2 waits as the responder at its own
boundary 1. Position 1 answers position 0 at its boundary 2 and offers again
at its boundary 3, so epoch 1 of position 2 is paired with epoch 3 of
position 1, and every later exchange of that link keeps the shift of two
epochs.

6.2 Handshake
-------------

The link uses a four-phase handshake between registers. Every link input goes
straight into a flop and every link output comes straight from a flop, so
each side sees the other's signals one cycle late. The west link is enabled
when ``EXCHANGE_ENABLE[1]`` and ``CHAIN_ENABLE`` are 1, and the east link when
``EXCHANGE_ENABLE[2]`` and ``CHAIN_ENABLE`` are 1. ``EXCHANGE_ENABLE[0]``,
the internal pairs of a design with more chains, has no effect.

``xw_out_live`` is 1 while the west link is enabled and either the chain is
started and running (``RUN`` 1) or it waits at a boundary at which it is the
responder. The rules below keep it at 1 in two further cases.

``xe_out_live`` is 1 while the east link is enabled and the chain is not
idle (state other than 0). It stays 1 while the chain is paused or does
boundary work, so a responder waits for a paused initiator and the
pairing survives a pause. It is also 1 from the raising of ``xe_out_req``
until the initiator has seen ``xe_in_ack`` fall, whatever ``RUN`` and the
enables do. An initiator that will never ask (not started, link disabled, in
reset, or missing at a row end) therefore shows ``xe_out_live`` at 0, and
``xe_out_req`` is never 1 while ``xe_out_live`` is 0.

A normal exchange runs as follows.

#. The initiator reaches a boundary at which it is the initiator, with its east
   link enabled. If ``xe_in_live`` is 0, it skips the exchange. If
   ``xe_in_ack`` is still 1 from the previous handshake, it waits for it to
   fall. It then raises ``xe_out_req`` together with its energy, beta, ``rand``
   and schedule step index, all registered at its boundary, and holds them
   until it drops the request.
#. The responder reaches its boundary of the same epoch count, at which it is
   the responder, with its west link enabled. If it sees ``xw_in_live`` at 0,
   it skips the exchange. Otherwise it keeps ``xw_out_live`` at 1 and waits for
   a request for as long as it sees ``xw_in_live`` at 1. It takes a request
   that rose while its ``xw_out_live`` was 1, together with the initiator's
   values.
#. The responder computes the decision of section 6.3 and raises
   ``xw_out_ack`` together with its energy, beta and step index registered at
   its boundary. The exchange takes effect for both sides with this
   acknowledge. On acceptance each side takes the other's beta and step index
   and derives its next schedule threshold from the new index.
#. The initiator takes the responder's values, drops its request and computes
   the same decision from the same five values. The responder drops its
   acknowledge after it has seen the request fall. The initiator raises no
   new request until it has seen the acknowledge fall.

``xe_out_energy``, ``xe_out_beta``, ``xe_out_rand`` and ``xe_out_step`` are 0
while ``xe_out_req`` is 0, and ``xw_out_energy``, ``xw_out_beta`` and
``xw_out_step`` are 0 while ``xw_out_ack`` is 0.

The following rules cover a partner that stops, restarts or resets. The
labels refer to section 6.5.

* From the cycle in which the responder takes a request until its
  acknowledge falls, ``xw_out_live`` stays 1, whatever ``RUN``,
  ``CHAIN_ENABLE`` and ``EXCHANGE_ENABLE`` do (X2).
* A responder that has reached a boundary at which it is the responder, with
  its west link enabled, keeps ``xw_out_live`` at 1 while it waits, also after
  ``RUN`` is cleared, because boundary work that has started is completed (X3).
  Boundary 0 is not such a boundary.
* While the west link is enabled, ``xw_out_live`` also stays 1 as long as a
  request that rose while it was 1 is held, so a responder that is stopping
  keeps ``live`` until it has answered.
* A responder answers only a request that rose while its ``xw_out_live`` was
  1. A request that was already high when ``live`` rose is answered only
  after it has fallen and risen again (X4).
* An initiator that sees ``xe_in_live`` fall before ``xe_in_ack`` rises
  withdraws its request and counts the exchange as skipped. An acknowledge
  seen in the same cycle as ``live`` falling completes the exchange (X8).
* A responder samples the request one cycle late, so when the initiator's
  reset takes effect one edge before the acknowledge, the responder still
  completes the exchange and applies it, while the initiator's chain is
  cleared. No beta is duplicated, but the responder's own beta leaves the row
  until the row is started again (CE-L1).
* An initiator that leaves reset can see an acknowledge rise that answers the
  request cut by the reset. It ignores it and raises no request until it has
  seen it fall (X9).
* A responder that sees the request fall before it has answered counts the
  exchange as skipped. A waiting responder also skips when its west link is
  disabled, or when it sees ``xw_in_live`` fall before it has taken a
  request.
* Each side decides on its own values registered at its boundary and on the
  partner's values taken with the request or the acknowledge, so a ``START``
  or a partner reset during the decision cannot change them (X5).
* A ``START`` ends the previous run's link work of the instance (X1). If the
  chain is held in boundary work (with ``RUN`` 0), that boundary is voided.
  A role whose request is not yet raised (initiator) or not yet taken
  (responder) ends at once, so a responder that waits at a boundary with no
  request taken has no open link handshake. A handshake that is open at the
  ports, with the request raised or taken, completes there, and the
  partner sees a normal exchange or withdrawal, but the restarted chain
  does not apply its result. The responder side is also disarmed, so a
  request that rose before the ``START`` is never taken, and unless it has
  taken a request it holds ``xw_out_live`` at 0 from the ``START`` write
  until the chain has initialized, so ``live`` does not rise with ``RUN``
  ahead of the restart. An initiator
  whose raised request it had not taken therefore withdraws it and counts
  the exchange as skipped. The new run begins with its ``START_BETA`` and
  a fresh token, its boundary 0 takes no role, and its first exchange on
  each link pairs its own boundary 1 or 2 with its own values. A request
  of the restarted instance that is still raised at its boundary 0 holds
  that boundary until the partner answers or lets ``live`` fall, which a
  row started again by the rules of section 6.1 does within one epoch.
* A core reset sets every link output to 0 at the ``clk`` edge at which the
  synchronized core reset takes effect, all of them at the same edge. The link
  flops use the synchronous core reset, so the partner samples the last
  acknowledge before the reset edge and never a mix of old and cleared fields
  (X7).

Once the responder has taken a request, ``xw_out_live`` can fall before
``xw_out_ack`` rises only in a core reset of the responder, which also clears
its chain. An initiator that has seen ``xe_in_ack`` at 1 has therefore
always applied the decision, and one that withdraws leaves no exchange
applied on either side.

6.3 Decision
------------

The decision uses the five values listed in the following table.

=============  =======================================  =====================
Value          Meaning                                  Format
=============  =======================================  =====================
``E_I``        initiator's energy (``xe_out_energy``)   24-bit signed
``beta_I``     initiator's beta (``xe_out_beta``)       16-bit unsigned
``rand``       initiator's draw (``xe_out_rand``)       12-bit unsigned
``E_R``        responder's energy (``xw_out_energy``)   24-bit signed
``beta_R``     responder's beta (``xw_out_beta``)       16-bit unsigned
=============  =======================================  =====================

Both sides compute:

.. code-block:: text

   d  = (beta_I - beta_R) * (E_I - E_R)          (signed, 17 x 25 bits)
   if d >= 0:            accept
   else:
     t  = -d
     n  = t >> 12
     f  = t[11:7]
     wx = (n >= 12) ? 0 : TABLE[f] >> n       (no minimum of 1)
     accept if wx == 4095 or rand < wx

``TABLE`` is the table of the Tern-SA macro specification, section 1.3. A
weight of 4095 always accepts, even when ``rand`` is 4095. On acceptance the
initiator takes ``beta_R`` and the responder takes ``beta_I``.

6.4 Row ends and link enables
-----------------------------

The links of a row are enabled in matching pairs, the east link of an
instance together with the west link of its east neighbor. The integrator ties
the unused link inputs at the row ends to 0, ``xw_in_odd`` of the west end
included, which makes the west end position 0. The west end's responder then
sees ``xw_in_live`` low and the east end's initiator sees ``xe_in_live`` low,
and both skip, whether their links are enabled or not.

A responder that reaches a boundary at which it is the responder, with its west
link enabled, waits there only while its initiator is live. A paused west
neighbor keeps ``xe_out_live`` at 1, so the responder waits at the boundary
until the neighbor is resumed and makes its offer. A west neighbor that is not
started, has its east link disabled or is in reset shows ``xe_out_live`` at 0,
and the responder skips.

6.5 Protocol model results
--------------------------

The link is modelled in Murphi (``model/exchange_link.m``) and run by
``make model`` with rumur. The model holds three one-chain instances at row
positions 0, 1 and 2 on one clock, so the middle chain answers west in one
epoch and offers east in the next. The row ends are tied to 0, and both links
of every instance are enabled at ``START``, those at the row ends included.
Each link input goes into a pin register, and each link output comes from a
flop. ``xw_in_odd`` goes into a pin register and ``xe_out_odd`` holds its
inverse. The model starts with the row in reset, releases the instances in any
order, and lets a ``START`` reach a core no sooner than 2 ``clk`` edges per
instance after the last release. Each chain copies its strap at ``START``.
The epoch count is kept modulo 4, and boundary 0 is told apart from the later
boundaries of the same residue.

A beta is an abstract token that stands for the beta and its schedule step
index, which are registered, sent and applied together. ``START`` hands out a
fresh token, and a restart frees the token of the chain's previous run,
unless a request that is raised or taken at the ports still carries it to
the partner. At the edge after a ``START`` the model voids the held
boundary, ends its roles that are not raised or taken, disarms the responder
and holds its ``xw_out_live`` at 0, as section 6.2 (X1) states. The design
holds ``xw_out_live`` at 0 from the ``START`` write until the chain has
initialized, at least two edges, which the model folds into that one edge,
since it sets ``RUN`` with the ``START``. Every exchange is accepted, which is the case that moves tokens,
and a decision takes one edge, or two in the responder in some of the runs
below. A chain reaches its next boundary only after its own decision,
acknowledge and ``boundary_go`` are complete, because an epoch outlasts them.
An offer or a wait that depends on the partner can still be open at that
point. The instances are started in any order and at any time, provided that
every instance is started before a started instance of the row reaches its
boundary 1.

The model checks the following properties.

* Every beta token is held by exactly one started chain at all times, with a
  link swap counted for both sides at the responder's acknowledge edge.
* A stepping chain holds the token it owns, and a chain applies only a token
  that it owns.
* A token that a ``START`` has freed is never applied again, to any chain.
* Both sides decide on identical values, taken at their current boundary.
* A link exchange between positions p and p + 1 happens only at a boundary
  whose parity equals that of p on both sides, and never at boundary 0.
* The two sides of an exchange are at the same epoch whenever both have kept
  the rule of section 6.1.
* A chain is in at most one exchange per epoch.
* The request data is stable while the request is 1. No request rises before
  the previous acknowledge has fallen, and no acknowledge rises at an
  initiator that has no open request, unless a reset cut that request.
* The link outputs, ``xe_out_odd`` included, are 0 one edge after a reset.
* ``xe_out_req`` is never 1 while ``xe_out_live`` is 0.
* Every initiator can always leave its offer, every responder can always
  leave its wait, and the row ends never wait.
* A responder that sees ``xw_in_live`` at 0 in its wait leaves the wait at
  the next edge.

The runs are given in the following table. The ``make model`` run allows one
core reset of any instance in any cycle. The pause-order run has no reset and
pauses a started row once, from west to east, and resumes it from east to
west, each write at least 3 ``clk`` edges after the previous one. Each other
run holds one host write outside the rule of section 6.1, of one of the
following kinds, or a reset together with a pause. Each event happens once,
in any cycle.

* ``RUN`` cleared: ``RUN`` of one instance is cleared outside the row order,
  and it can be set again in any later cycle.
* Restart: a started instance with ``RUN`` 0 is written ``START``, with
  ``RUN`` 0 or 1, and ``RUN`` can be set in any later cycle.
* Enable change: one bit of ``EXCHANGE_ENABLE`` of one instance is inverted
  while its ``RUN`` is 0.

A restart and an enable change need ``RUN`` at 0, which the run gives by one
``RUN`` cleared or by one pause of the row as in the pause-order run. The runs
at three instances have no reset. In those of a restart and an enable change
the writes go to instance 1 alone, the only instance with both roles. The runs
at two instances hold positions 0 and 1, so that each instance is a row end of
the one link, and they add one core reset of either instance in any cycle. In
the runs other than ``make model`` and ``pause`` the responder's decision
takes two edges, the fewest in which ``xw_out_live`` can fall before
``xw_out_ack`` rises. With a decision of one edge both change at the same edge
and X8 completes the exchange, so the ``make model`` run does not exercise X2.
Each run other than ``make model`` is a copy of the model with other counts,
written by ``model/exchange_link_runs.sh``, which lists the counts of each run
under the name given in the table. The table gives one run of each with rumur
2025.02.02 on one thread, with unpacked states and no scalarset schedules
(run L1, two runs side by side beside a layout run, whose load made the
times about 1.5 to 2 times those of a quiet machine).

============================================================  =========  ==========  ===========  =========  ========
Run and configuration                                         Instances  States      Rules fired  Wall time  Result
============================================================  =========  ==========  ===========  =========  ========
``make model`` (reset)                                        3          1,049,022   2,117,316    63 s       no error
``pause``: pause order, spacing 3                             3          2,645,533   5,676,756    246 s      no error
``stop``: ``RUN`` cleared                                     3          1,384,899   3,169,311    111 s      no error
``restart``: restart after ``RUN`` cleared                    3          1,566,019   4,072,718    148 s      no error
``enable``: enable change after ``RUN`` cleared               3          3,406,306   7,453,144    287 s      no error
``pair_stop``: reset, pause, ``RUN`` cleared                  2          955,152     2,434,273    43 s       no error
``pair_restart``: reset, restart after ``RUN`` cleared        2          162,290     459,405      6 s        no error
``pair_restart_p``: reset, restart in a pause                 2          526,023     1,541,398    27 s       no error
``pair_enable``: reset, enable change after ``RUN`` cleared   2          341,319     792,483      13 s       no error
``pair_enable_p``: reset, enable change in a pause            2          1,180,460   2,906,043    66 s       no error
``pair_pause``: reset and pause                               2          154,384     330,761      7 s        no error
============================================================  =========  ==========  ===========  =========  ========

Runs with the pause spacings changed gave the results in the following table.

=================  ===============  ==========================================
Pause spacing      Resume spacing   Result
=================  ===============  ==========================================
3                  3                no error
2                  3                pairing shift (CE-P2)
1                  3                pairing shift
3                  2                no error (2,613,721 states)
3                  1                no error (2,770,532 states)
=================  ===============  ==========================================

Three ``clk`` cycles between pause writes are therefore needed, because an
initiator that reaches its boundary just before its own pause write takes
effect still offers, and its request reaches the responder's pin register at
the third edge. The resume spacing is held at 3 cycles as well, although one
suffices in the model.

A reset together with a pause or with ``RUN`` cleared at three instances
does not finish within the limit as one run (more than 7.7 million states in
300 s with the reset at instance 1 during the pause). Those runs are split by
the instance that is reset and by the window of host progress in which the
reset happens. Host progress is 0 before the first pause or ``RUN`` cleared
write, the number of row writes made during the pause (1 to 5), and 6 after
the last resume write or the ``RUN`` cleared write. A split drops each state
whose reset is still unspent after its window. A path with a reset is then
kept whole by the split whose window holds the reset, and a path without one
is a path of ``pause`` or ``stop``, so the splits together reach every state
of the unsplit run. This rests on that argument, since no unsplit run
finishes to compare with. The pause runs decide in one edge, as ``pause``
does, and the ``RUN`` cleared runs in two, as ``stop`` does. The following
table gives the split runs of L1, each with one reset.

==========================  =====  =======  ==========  ===========  =========  ========
Run                         Reset  Window   States      Rules fired  Wall time  Result
==========================  =====  =======  ==========  ===========  =========  ========
``pause_reset0_pausing``    0      1 to 2   6,573,871   15,068,783   222 s (4)  no error
``pause_reset0_paused``     0      3        4,303,425   10,016,045   291 s      no error
``pause_reset0_resuming``   0      4 to 5   4,847,018   10,792,649   171 s (4)  no error
``pause_reset0_after``      0      6        2,984,288   6,316,517    266 s      no error
``pause_reset1_before``     1      0        5,357,138   11,524,955   250 s (4)  no error
``pause_reset1_pausing``    1      1 to 2   4,388,972   10,028,674   289 s      no error
``pause_reset1_paused``     1      3        3,452,488   8,185,383    258 s      no error
``pause_reset1_resuming``   1      4 to 5   4,578,714   10,218,572   291 s      no error
``pause_reset1_after``      1      6        2,977,625   6,305,621    248 s      no error
``pause_reset2_before``     2      0        4,341,885   9,483,138    205 s (4)  no error
``pause_reset2_pausing``    2      1 to 2   3,395,721   7,911,590    244 s      no error
``pause_reset2_paused``     2      3        2,942,876   7,034,189    230 s      no error
``pause_reset2_resuming``   2      4 to 5   4,137,321   9,391,232    147 s (4)  no error
``pause_reset2_after``      2      6        2,861,335   6,100,461    282 s      no error
``pause_reset0_before``     0      0        6,811,860   14,685,588   247 s (8)  no error
``stop_reset0_before``      0      0        3,781,867   9,098,935    270 s      no error
``stop_reset0_after``       0      6        3,846,000   8,964,460    294 s      no error
``stop_reset1_before``      1      0        3,275,216   8,074,920    275 s      no error
``stop_reset1_after``       1      6        3,484,275   8,184,681    238 s      no error
``stop_reset2_before``      2      0        2,454,650   6,083,394    196 s      no error
``stop_reset2_after``       2      6        3,072,992   7,368,712    198 s      no error
==========================  =====  =======  ==========  ===========  =========  ========

The largest splits run on more threads, marked (4) or (8). On one thread
``pause_reset0_before`` was stopped at the limit with 6.69 million states,
and ``pause_reset0_pausing`` took 257 s alone and over 300 s beside a CI
run. In L1 ``pause_reset2_resuming`` on one thread and
``pause_reset0_before`` on four stopped at the limit in their liveness
check, and they passed on four and eight.

Two deliberate faults were checked to make the model fail. A chain that read
its live strap register in place of its ``START`` copy made a link exchange
at the wrong parity after a reset of instance 0 (133,357 states). A link
exchange allowed at boundary 0 paired epoch 2 of one side with epoch 0 of the
other after a start skew (11,661 states), which is finding DR-20 of the
Tern-SA design review.

Each run of host writes and the two-instance run of a reset and a pause fail
with the deliberate faults given in the following table, which gives the
states explored up to the error. These faults were written by hand into the
model before the repaired ``START`` rule (run R12) and were not run again.
The earlier ``START`` rule, which left the voided boundary's roles open and
kept the responder armed and live, is written by script as ``stale_start``
(below).

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Fault
     - Runs (states)
     - Error
   * - a ``START`` during boundary work does not void the epoch (X1
       removed)
     - ``restart`` (102,597), ``pair_restart`` (20,771), ``pair_restart_p``
       (55,824)
     - the restarted chain applies the exchange of its previous run, a beta
       that it does not own (CE-X1)
   * - ``xw_out_live`` held through the decision only while the west link is
       enabled (X2 weakened)
     - ``enable`` (680,679), ``pair_enable`` (62,957)
     - the initiator withdraws while the responder commits, and two chains
       hold one beta (CE-X2)
   * - ``xe_out_live`` not held through an open handshake (X10 removed)
     - ``pair_enable_p`` (100,330)
     - ``xe_out_req`` at 1 while ``xe_out_live`` is 0 (CE-X10)
   * - X2 and X8 both removed
     - ``stop`` (81,479), ``pair_stop`` (76,305)
     - as CE-X2, with ``RUN`` of the responder cleared during its decision
       (CE-X4)
   * - ``xe_out_live`` of an initiator at 0 while its ``RUN`` is 0
     - ``pair_pause`` (31,960)
     - pairing shift after the pause (CE-X11)

X2 or X8 removed alone gives no error in ``pair_stop``. A responder whose
``RUN`` is cleared keeps ``xw_out_live`` at 1 up to the acknowledge edge,
because boundary work that has started is completed (X3). X2 then holds it,
and without X2 the acknowledge rises at the edge at which ``live`` falls and
wins (X8). When the west link enable is cleared, X2 alone keeps the exchange
(CE-X2).

``make model_faults`` writes six faults into the copies by script and runs
each of its 32 listed pairs of run and fault, which must report an error.
Its results in run L1, on eight threads, are given in the following table,
and every pair gave its error. With several threads the states explored up
to an error vary from run to run.

.. list-table::
   :header-rows: 1
   :widths: 30 28 18 24

   * - Fault
     - Runs
     - States at the error
     - Error
   * - ``live_in_pause``: an initiator not live while its ``RUN`` is 0
     - ``pair_pause`` and the 15 split pause runs
     - 46,743, and 15,844 to 175,776
     - partners decided on different epochs
   * - ``no_x2_x8``: X2 and X8 removed
     - ``stop`` and the 6 split ``RUN`` cleared runs
     - 94,602, and 80,181 to 235,892
     - chain applied a beta it does not own
   * - ``keep_offer``: no withdrawal when the responder's ``live`` falls
     - ``pause_reset1_after``, ``pause_reset2_after``,
       ``stop_reset2_after``
     - 3,028,716, 2,898,663, 2,987,911 (all), in 175 to 287 s
     - initiator leaves its offer (liveness)
   * - ``keep_wait``: no withdrawal when the initiator's ``live`` falls
     - ``pause_reset0_after``, ``pause_reset0_before``,
       ``stop_reset0_after``
     - 40,677, 25,789, 68,624
     - responder waits with ``xw_in_live`` at 0
   * - ``stale_start``: the earlier ``START``, which left the roles of the
       voided boundary open and kept the responder armed and live
     - ``restart``, ``pair_restart``, ``pair_restart_p``
     - 43,055, 20,707, 110,166
     - a token freed by ``START`` is applied again

The liveness check alone did not catch the ``keep_wait`` fault (no error in
2,937,208 states), because a responder stuck in its wait after a reset of
instance 0 leaves it again once instance 0 is started, and the check asks
only for some continuation that leaves the wait. The model therefore also
asserts that a responder leaves its wait at the edge after it sees
``xw_in_live`` at 0, which adds no state. The ``live_in_pause`` fault fails
in every split run, but outside the windows before the pause it fails on the
pause alone, with no reset in its trace, so it does not show that the reset
part of those runs is reached. The ``no_x2_x8`` errors come from the ``RUN``
cleared write. The trace of ``keep_wait`` on ``pause_reset0_after`` holds
the reset of instance 0. The other ``keep_offer`` and ``keep_wait`` traces
were not read. ``x9_removed`` on ``pause_reset1_after`` reached the same
2,906,917 states as the run without it in R12, and was not run again. Of
the ``stale_start`` traces, two show an initiator that raises its freed
token after the ``START`` and one a responder that answers with it. Removing
only the disarm and the drop of ``live`` gives no error in the three restart
runs, because no run holds a restart of both partners, which is the case
that needs them. The ``keep_offer`` run of ``stop_reset2_after`` reported
its error after 287 s of the 300 s limit.

The model leaves out the energies and the decision arithmetic. It clears the
``xw_in_odd`` pin register in reset, where the design keeps loading the pin,
so the model's strap settles one edge later than the design's. A restart of a
running instance, ``RUN`` cleared outside the row order and a change of
``EXCHANGE_ENABLE`` during a run, all of which are outside the rule of section
6.1, are checked one at a time, at three instances without a reset and at two
instances with a reset, as given in the table above. A reset combined with a
pause is checked at two instances, and at three instances in the split runs,
as is a reset combined with ``RUN`` cleared. Rules X1, X2 and X10 and cases
CE-X1, CE-X2, CE-X4 and CE-X10 are thus checked at one chain. The model does
not check a reset combined with a restart or an enable change at three
instances, a restart or an enable change of instance 0 or 2 at three
instances, or any other combination of these events in one run. An
initiator that leaves reset offers again no sooner than its boundary 1 after a
new ``START``, by which time the acknowledge cut by the reset has fallen. With
X9 removed, so that an initiator offers while ``xe_in_ack`` is still 1, the
``make model`` run, every two-instance run and ``pause_reset1_after`` reach
the same states as with it, so X9 is not exercised. Pairing after a reset of one instance rests on the
host rule and is not model-checked.

The model confirms the rules in the following table, each of which is seen at
the ports. The rules themselves are stated in sections 6.1 and 6.2.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Label
     - Rule
     - Section
   * - X1
     - A ``START`` during boundary work voids the epoch for that instance.
     - 6.2
   * - X2
     - ``xw_out_live`` stays 1 from the taking of a request until the
       acknowledge falls.
     - 6.2
   * - X3
     - A responder waiting at a boundary at which it is the responder keeps
       ``xw_out_live`` at 1, also after ``RUN`` is cleared.
     - 6.2, 6.4
   * - X4
     - A responder answers only a request that rose while its
       ``xw_out_live`` was 1.
     - 6.2
   * - X5
     - The values decided on are registered at the boundary and at the
       request or acknowledge.
     - 6.2
   * - X6
     - The link pairs by the epoch count and the ``START`` copy of
       ``xw_in_odd``, with no link exchange at boundary 0, and the host keeps
       a row within one epoch.
     - 6.1
   * - X7
     - The link outputs use the synchronous core reset.
     - 6.2
   * - X8
     - An acknowledge wins over ``live`` falling in the same cycle.
     - 6.2
   * - X9
     - An initiator ignores an acknowledge that answers a request cut by its
       own reset and raises no request until it has seen it fall (not
       exercised).
     - 6.2
   * - X10
     - ``xe_out_live`` stays 1 from the raising of ``xe_out_req`` until the
       initiator has seen ``xe_in_ack`` fall, whatever ``RUN`` and the
       enables do.
     - 6.2

Each counterexample in the following table is a sequence that the model
produced with one rule removed, weakened or broken by the host, and each is a
case for ``tern_pair_tb``. CE-X6 and CE-P2 show the pairing shift that the
host rule avoids, so their cases check that the shift appears exactly as
described in section 6.1. The runs of host writes produce CE-X1, CE-X2,
CE-X4 and CE-X10 again with the faults given above. Cases CE-X3, CE-X5 and
CE-X7 to CE-X9 come from the model of the earlier two-chain design and are
kept as bench cases.

.. list-table::
   :header-rows: 1
   :widths: 9 35 32 24

   * - Case
     - Stimulus
     - Failure without the rule
     - Rule that prevents it
   * - CE-X9
     - the west neighbor never started, or reset and not restarted, while the
       responder reaches a boundary at which it is the responder, or a row
       end with its west link enabled
     - the responder waits forever
     - the responder waits only while it sees ``xw_in_live`` (section 6.2)
   * - CE-X10
     - the initiator's east link disabled during a pause with an offer open
     - the initiator offers with ``xe_out_live`` at 0, and the responder
       skips every boundary at which it answers
     - ``xe_out_live`` holds through an open handshake
   * - CE-X11
     - instance 0 paused, then instance 1 three cycles later with chain 1 at
       boundary 1, so that instance 1's ``xe_out_live`` could drop for a
       cycle
     - chain 2 skips at boundary 1 and takes chain 1's offer at its
       boundary 3
     - ``xe_out_live`` holds through a pause
   * - CE-X1
     - ``START`` with ``RUN`` 0 while a link exchange waits for its partner,
       then ``RUN`` set, so that the chains reach their next boundary before
       the old handshake ends
     - a restarted chain takes the swapped beta of the previous run
     - X1
   * - CE-X2
     - ``RUN`` and then the west link enable cleared in each cycle of the
       responder's decision
     - the initiator withdraws while the responder commits, and two chains
       hold one beta
     - X2
   * - CE-X3
     - ``RUN`` pulsed low on the responder around its boundary, at each cycle
       offset
     - a request raised against a stale ``live`` is answered after the
       initiator has withdrawn, and two chains hold one beta
     - X3 and X4
   * - CE-X4
     - ``RUN`` cleared in each cycle from the responder's wait to its
       acknowledge
     - as in CE-X2
     - X2
   * - CE-X5
     - the east instance reset before the request is seen, during the
       decision and with the acknowledge at 1, checking that the west
       instance ends with its own beta or the swapped one as the east side
       committed it
     - the initiator waits indefinitely
     - withdrawal when ``live`` falls (section 6.2)
   * - CE-X6
     - instances 1 and 2 started, ``RUN`` of instance 2 cleared after its
       boundary 0 and set again after chain 1 has passed its boundary 3
     - chain 2 takes chain 1's offer from boundary 3 at its boundary 1, so
       epochs 3 and 1 are paired
     - X6, host rule of section 6.1
   * - CE-X7
     - betas 1.0, 1.5 and 2.0 with energies -100, -90 and -80 on three chains
       of the ladder
     - a chain offers east and answers west in one epoch, and two chains
       hold one beta
     - one role per epoch (section 6.1)
   * - CE-P2
     - chain 0 at its initiator boundary 2, the pause writes 2 ``clk``
       cycles apart, resumed at 3
     - chain 1 misses the request, waits at boundary 2 and is answered by
       chain 0's offer from boundary 4
     - pause spacing of 3 cycles (section 6.1)
   * - CE-L1
     - the west instance's reset acting one edge before the east instance
       raises its acknowledge
     - none in the design: the responder commits and takes the initiator's
       beta while the initiator's chain is cleared, and no beta is
       duplicated
     - X9 once the initiator is restarted
   * - CE-L2
     - instance 0 reset in mid-run so that its cleared ``xe_out_odd`` reaches
       instance 2 at its boundary 1
     - a chain that read the live strap makes a link exchange at the wrong
       parity
     - the ``START`` copy of the strap (section 6.1)
   * - CE-L3
     - instance 1 started after chain 0's boundary 0 and before its
       boundary 1
     - with an exchange at boundary 0, epoch 2 of instance 0 pairs with
       epoch 0 of instance 1
     - no link exchange at boundary 0 (DR-20)

7 Resets
========

7.1 Effect of each reset
------------------------

``rst_n`` resets the core domain. Both its assertion and its release pass
the two stages of the reset synchronizer (``tern_reset_sync``), whose output is
the synchronous reset of every other core flop, so every core flop enters and
leaves reset at the same ``clk`` edge, on a path that is timed like any other.
``clk`` must run while ``rst_n`` is low. The synchronized reset falls at the
second or third ``clk`` edge after ``rst_n`` falls, and the core flops take
their reset values at the next edge, the third or fourth. In test mode the pin
drives that reset directly. The fabric sees the core in reset from the
synchronized core reset, never from the pin.

``hresetn`` resets the fabric domain. It must be driven from an ``hclk``
register, so that it is asserted and released at ``hclk`` edges, and it is
used directly as a synchronous reset. An asynchronously asserted ``hresetn``
is not supported. The outputs take their reset values at the first edge of
their clock at which the reset of their domain is in effect. The effect of
each reset is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core registers return to their reset values, the chain becomes idle
       and the load is disarmed. ``load_in_ready`` and ``load_out_valid`` are
       0, and the exchange outputs are 0, ``xe_out_odd`` included. A host
       access ends as given in section 7.2. The fabric side keeps running.
       The effect on the link neighbors is given in section 7.5.
   * - ``hresetn`` alone
     - ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0, ``ahb_hrdata`` is 0 and no
       transfer is taken. The core keeps running, with its registers
       unchanged.
   * - Both
     - Both domains return to their reset state, with both toggles at 0. The
       order of release is free, because each side holds its toggle equal to
       the other's until both are out of reset.

The SRAMs are not reset. The coupling store keeps its contents through a core
reset, but a load that a reset cut short must be repeated. A chain must be
started again after a core reset, because only the initialization sweep
rebuilds its variable store and tree.

No port takes a transfer while the logic behind it is in reset. The load port
is not ready, the exchange link shows neither ``live`` nor ``ack`` and raises
no request, and the AHB-Lite slave takes nothing while ``hresetn`` is low and
answers ERROR while it sees the core in reset.

7.2 Accesses cut by a reset
---------------------------

An access that a reset cuts is performed once or not at all, and never
repeated. The outcomes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``rst_n`` before the core has performed the access
     - dropped and answered with ERROR, no register changes
   * - ``rst_n`` after the core has performed the access
     - answered with OKAY or ERROR, depending on whether the acknowledge
       crossed before the fabric saw the reset. The registers are at their
       reset values after the reset.
   * - ``hresetn`` before the request has been sent
     - the access is lost and the core sees nothing
   * - ``hresetn`` after the request has been sent
     - the core performs the access once or not at all, and no response is
       given

7.3 Minimum lengths
-------------------

Each reset must be held long enough to clear every clock, pipeline and
handshake behind it. The minimum lengths at the functional clocks are given
in the following table, where T is the ``clk`` period (1.111 ns) and Th the
``hclk`` period (3.333 ns).

===========  ===========  ==========  =======
Reset        hclk cycles  clk cycles  Time
===========  ===========  ==========  =======
``hresetn``  4            12          13.3 ns
``rst_n``    7            21          23.3 ns
===========  ===========  ==========  =======

``hresetn``: the fabric flops reset at the first ``hclk`` edge at which
``hresetn`` is low, and ``req_toggle`` is cleared at the third. The core sees
the reset within 3 ``clk`` edges of the pin falling, before the second
``hclk`` edge. The cleared toggle reaches ``req_sync`` 2 or 3 ``clk`` edges
after the third edge, and the core copies it into ``ack_toggle`` one edge
later. The rise of ``hresetn`` reaches the core no sooner than 2 ``clk``
edges after the last low edge, so with 4 low edges the rise is seen no sooner
than the fifth ``clk`` edge after the clear, one edge after the copy. With 3,
the rise and the clear start at the same edge and the core can perform the
held write again.

``rst_n``: the core flops reset at the latest 4 ``clk`` edges after the pin
falls, which can end just after the second ``hclk`` edge. ``ack_sync`` and
the core reset flag show the reset by the fifth ``hclk`` edge, and the fabric
copies ``ack_sync`` into ``req_toggle`` at the sixth. ``req_sync`` shows that
value within 3 ``clk`` edges, and the synchronized reset rises no sooner than
2 ``clk`` edges after the pin rises, so the pin must still be low at the first
``clk`` edge after the sixth ``hclk`` edge. Seven ``hclk`` cycles meet this
for any ``clk`` at least three times faster than ``hclk``, and also cover a
link partner, which withdraws within about 7 ``clk`` cycles of the reset
edge.

The Murphi model of section 3.3 counts edges and gives an error with 3
``hclk`` cycles of ``hresetn`` or 6 of ``rst_n``.

A shorter ``hresetn`` fails only at exactly 3 cycles. The repeated write
shows when ``req_toggle`` is 1 as ``hresetn`` falls and a second execution of
the held write changes state, as for ``LOAD_COUNT``. With 1 or 2 cycles
``req_toggle`` is never cleared and the crossing is not disturbed, but such
pulses are not supported.

The ``rst_n`` argument above places the core reset just after the second
``hclk`` edge, which happens only when the first ``hclk`` edge follows the fall
within one ``clk`` period. The sixth ``hclk`` edge then comes no later than 16
``clk`` periods after the fall, and in every other placement ``ack_sync`` is
copied at the fifth ``hclk`` edge. Runs of the model with exact lengths at a
3:1 clock ratio, counted in ``clk`` edges, pass at 16 and fail at 15 with the
synchronizer latencies mixed, and pass at 14 and fail at 13 with every
synchronizer at its longest latency. The model's error with 6 ``hclk``
cycles is a pulse of just over 5 ``hclk`` periods (case CE-H8) that needs an
overlapping ``hresetn``, the acknowledge synchronizer at 2 edges and the core
reset synchronizer at 3. The sign-off testbench's synchronizers take one
latency for all (``TERN_SYNC_LATEST``), so it cannot reach that mix, and it passes with
``rst_n`` down to 15.55 ns and fails at 15.54 ns.

In the design the failure needs two changes of ``ack_sync`` with different
latencies. The acknowledge of the write is a one-cycle pulse cut short by
the core reset. Its fall at 3 edges keeps ``req_toggle`` at 1 until the sixth
``hclk`` edge, and the next rise at 2 edges lets the fabric see a second
pulse, which the core copies from the stale request, after ``hresetn`` has
risen and while the core is still seen in reset. A second build of the
testbench (``make reset_mix``) gives the acknowledge synchronizer 2 edges for
a rise and 3 for a fall, with every other synchronizer at 3. The following
table gives its results for case CE-H8 at a 1.111 ns ``clk`` and a 3.333 ns
``hclk``.

==============  ==================  ===========  ================================
``rst_n``       Low ``hclk`` edges  Seeds        Result
==============  ==================  ===========  ================================
23.331 ns       7                   1 to 13      pass
19.998 ns       6                   1 to 13      pass
17.77 ns        6                   1, 7, 13     pass
17.76 ns        6                   1, 7, 13     the held write is performed again
17.716 ns       6                   1 to 13      the held write is performed again
==============  ==================  ===========  ================================

The write is repeated only when ``rst_n`` rises within one ``clk`` period of
the sixth low ``hclk`` edge, so a pulse of 6 full ``hclk`` periods is not
caught. One latency for every change of the acknowledge synchronizer, at 2
or at 3 edges, gives no failure at 17.716 ns.

In the scan modes both clocks run at 10 ns, a run of the model with ``clk`` as slow as ``hclk``
passes with 5 ``hclk`` cycles of ``hresetn`` and 9 of ``rst_n``, and host
transfers in those modes are not otherwise covered. When both resets are
asserted together, each is held for its own minimum.

7.4 After release
-----------------

A transfer taken in the first ``hclk`` cycle after ``hresetn`` rises is
performed once and answered with OKAY, possibly after extra wait states while
the toggles realign.

The core leaves reset two ``clk`` cycles after ``rst_n`` rises, and the fabric
side sees it up to 3 ``hclk`` cycles later. A host access taken before then
ends with ERROR and changes nothing, so an access in the first ``hclk`` cycle
after ``rst_n`` rises gets ERROR. An access taken in the following cycles, up
to the fourth, can end with ERROR and no effect or with OKAY and its effect,
and a testbench must accept both, but never an OKAY without the effect. At the
functional clocks, accesses taken from the fifth ``hclk`` cycle after ``rst_n``
rises are served. The load port is ready once the core has left reset.

``xe_out_odd`` takes the inverse of the pin register at the first ``clk`` edge
after the core leaves reset, and the parity settles along the row one instance
every two cycles, so every pin register of a row of eight holds its final value
16 ``clk`` cycles after the last instance leaves reset. The earliest ``START``
that the crossing can perform comes about 13 ``clk`` cycles after the core
leaves reset (an access taken in the second ``hclk`` cycle after ``rst_n``
rises, its decode cycle, the request synchronizer and the two preparing cycles
of section 3.2), which can precede the settling at the east end of a row of
eight. After a reset of the row the host therefore writes ``START`` no sooner
than 8 ``hclk`` cycles (26.7 ns) after the last ``rst_n`` of the row rises. An
instance that is reset alone and started again copies the correct parity,
because its west neighbor keeps driving ``xe_out_odd``.

7.5 Reset of a link neighbor
----------------------------

A core reset of an instance clears all its link outputs at one edge (section
6.2), and its ``live`` outputs stay at 0 until it is started again. A running
chain never waits for a neighbor in reset, so it keeps running with its own
beta or with the beta of an exchange that completed. The outcomes are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Neighbor reset
     - State of the running chain
     - Outcome
   * - West
     - responder waiting, or request taken and not yet answered
     - sees ``xw_in_live`` or the request fall and skips the exchange
   * - West
     - responder with ``xw_out_ack`` at 1
     - the exchange has taken effect on its side, and it drops the
       acknowledge when it sees the request fall
   * - West
     - later boundaries as responder
     - skips while the neighbor is not started
   * - East
     - initiator with the request open and no acknowledge seen
     - sees ``xe_in_live`` fall, withdraws and skips the exchange
   * - East
     - initiator that sees the acknowledge before or with ``live`` falling
     - applies the decision
   * - East
     - later boundaries as initiator
     - skips while the neighbor is not started

A reset of the west neighbor also clears its ``xe_out_odd``. The chain's pin
register follows, its own ``xe_out_odd`` changes one cycle after that, and the
change travels east along the row and settles again after the neighbor leaves
reset. The running chains of the row keep the copies they took at ``START``, so
their pairing does not change. The reset neighbor, once started again, counts
its epochs from 0, so its links pair epochs other than those of the reference
model. This is why the host resets and starts a row as a whole (section 6.1).

8 Concurrency
=============

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Load write and chain read on one store in one cycle
     - The load write takes the store for that cycle and the read waits.
       This happens only with ``RUN`` set during a load, whose result is not
       specified. The list arrives 2 cycles after the cycle in which the
       read is granted.
   * - Several updates hit one variable-store word in one step (the flipped
       variable, a neighbor in the same word, or a repeated neighbor)
     - The updates are merged, and the result equals applying them one after
       another in the order of the Tern-SA macro specification, section 1.7.
   * - Several weight deltas reach one tree node in one step
     - Each node ends as the sum of its children's final values.
   * - Configuration write while ``RUN`` is 1
     - ERROR, nothing changes, not even ``RUN`` (section 4.3).
   * - ``CONTROL`` write without ``START`` while ``RUN`` is 1
     - Taken. ``RUN`` and ``CHAIN_ENABLE`` take the written values.
   * - ``START`` while ``RUN`` is 1
     - ERROR, nothing changes.
   * - Status and readback while a chain runs
     - Each read returns a value that the register held during the access.
       A 48-bit counter read low word first is one consistent value. The
       spins, energies and flip counts read as one consistent set only while
       the chain is stopped, either paused (state 3) or held in boundary
       work with ``RUN`` 0 (state 1), because they do not change then.
       ``BETA`` then shows the beta after the boundary's schedule step.
   * - ``LOAD_COUNT`` write while ``RUN`` is 1
     - ERROR, the load is not armed.
   * - ``RUN`` or ``START`` set while ``LOADING`` is 1
     - Taken. The chain reads whatever the coupling store holds at each read,
       so the run's result is not specified. The host waits for ``LOADING`` 0.
   * - Schedule step and exchange at one boundary
     - The schedule step comes first, and the exchange offers and swaps the
       scheduled beta. If the final beta differs from the beta before the
       boundary, the chain sweeps once.
   * - ``RUN`` cleared at an epoch boundary
     - A chain that is waiting at the boundary stays there with the work not
       started and is paused. Boundary work that has started completes,
       including a link exchange that waits for its partner. Setting ``RUN``
       again continues from the same state, and the schedule step and the
       boundary draw happen once either way.
   * - ``START`` with ``RUN`` 0 while the instance has link work of the
       previous run (a role at a held boundary, a raised or taken request,
       or a neighbor's request waiting)
     - Roles not yet raised or taken end, an open handshake completes at the
       ports without being applied by the restarted chain, and a request
       that the responder had not taken is withdrawn. The new run begins
       with its ``START_BETA`` and its own values (section 6.2, X1).
   * - ``RUN``, ``CHAIN_ENABLE`` or ``EXCHANGE_ENABLE`` changed on a
       responder that has taken a request
     - ``xw_out_live`` stays 1 until the acknowledge falls, the handshake
       completes and the initiator applies the decision. A responder chain
       that was disabled meanwhile becomes idle instead of applying it.
   * - Pause and resume across a row
     - An initiator that reaches a boundary at which it is the initiator while
       its responder is paused skips the exchange, and the pairing shifts
       (section 6.1). To keep the result, the host pauses the instances of a
       row from west to east and resumes them from east to west, each write
       completing before the next. No initiator then meets a paused responder,
       and a responder that waits at its boundary keeps ``live`` and is
       answered after the resume.
   * - Start of a row
     - The instances of a row must be started within one epoch of each other
       for a run to repeat exactly. No link exchange is made at boundary 0,
       so the first come at boundary 1 and 2, when every instance is live
       (section 6.1).
   * - ``xw_in_odd`` changes during a run
     - No effect on the running chain, which uses its copy from ``START``.
       ``xe_out_odd`` follows two cycles later (section 7.5).
   * - Core reset of a link neighbor during a run
     - The chain skips or completes the open exchange and keeps running
       (section 7.5).
   * - Link request and ``live`` falling
     - Once the responder has taken the request, ``live`` falls before
       ``ack`` rises only in a core reset of the responder, and the initiator
       withdraws. An acknowledge seen before or in the same cycle as ``live``
       falling completes the exchange.
