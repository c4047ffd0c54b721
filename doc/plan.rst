===========================
Tern-SA macro specification
===========================

1 Function
==========

Tern-SA is a hard macro that runs rejection-free simulated annealing on one
sparse QUBO problem of up to 1,024 binary variables. It is built in ASAP7 for a
900 MHz core clock and is arrayed 32 times on the optimizer card, in four rows
of eight abutted instances. Each instance holds its problem in a coupling store
and runs one Markov chain on it (``CHAINS`` = 1, section 3.1). The chains of a
row form one parallel-tempering ladder of eight rungs, so the card runs 32
chains. Each chain exchanges temperatures with the chains of its west and east
neighbors, and the position of its instance in the row decides in which epochs
it uses each link.

All arithmetic is two's complement integer. Truncation is the only rounding,
and a field wraps modulo its width unless a saturation is stated. The
reference model and the RTL follow this section bit for bit. The host
registers named here are specified in the Tern-SA interface specification,
section 4, and the coupling list format in section 5.2 of that document.

1.1 Chains and steps
--------------------

Each step of a chain flips one variable. The variable is chosen with
probability proportional to its flip weight, by walking a 4-ary sum tree with a
random number scaled by the tree's root. The flip updates the local field and
weight of the variable and of its neighbors (at most six), and the changed
weights are propagated up the tree. The reciprocal of the root is the time the
chain would have spent in its state, and its running sum (the residence
counter) drives the temperature schedule.

Steps are grouped in epochs of ``EPOCH_LENGTH`` steps, at least 256. The
inverse temperature beta changes only at an epoch boundary, by the schedule or
by an accepted exchange. Each change is followed by a re-weighting sweep of the
whole variable store, because every stored weight depends on beta.

1.2 Formats
-----------

The quantities of one chain have the following formats.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Bias ``b``
     - 13-bit signed
   * - Coupling ``J``
     - 8-bit signed
   * - Local field ``h[v]``
     - 14-bit signed, ``b[v]`` plus the sum of ``J`` over the neighbors with
       spin 1
   * - Energy change ``dE``
     - 15-bit signed, ``h[k]`` for a flip from 0 to 1 and ``-h[k]`` for a
       flip from 1 to 0
   * - Beta
     - 16-bit unsigned with 12 fraction bits (0x1000 is 1.0)
   * - Flip weight ``w[v]``
     - 12-bit unsigned (section 1.3)
   * - Tree nodes
     - leaves 12 bits, level 1 14 bits (held in 16), levels 2, 3 and 4 16, 18
       and 20 bits, root 22 bits
   * - Energy ``E`` and ``best_energy``
     - 24-bit signed
   * - Residence counter
     - 48-bit unsigned, saturating
   * - Flip count
     - 48-bit unsigned, wrapping
   * - Random generator state
     - 64 bits
   * - Epoch count
     - 32-bit unsigned

With lists that obey the rules of section 1.10, a field stays within ±4,864
and the energy within ±4,587,520, so neither wraps.

1.3 Flip weight
---------------

The weight of variable ``v`` is a function of its field, its spin, the chain's
beta and whether ``v`` is active (``v`` below ``PROBLEM_SIZE``):

.. code-block:: text

   weight(h, x, beta, active):
     if not active:       return 0
     dE = x ? -h : h
     if dE <= 0:          return 4095
     t = beta * dE                      (unsigned, 31 bits)
     n = t >> 12
     f = t[11:7]
     w = (n >= 12) ? 0 : TABLE[f] >> n
     return max(w, 1)

The weight is thus about ``4095 * 2^(-beta * dE / 4096)``, and a beta of 0x1000
halves it for each unit of energy change. An active variable has a weight of
at least 1, so the root is not 0 and each step flips a variable.

``TABLE[f]`` is ``floor(4095 * 2^(-f/32))``. Its 32 entries are listed in the
following table, one row for each eight values of ``f``.

=========  =====  =====  =====  =====  =====  =====  =====  =====
f          +0     +1     +2     +3     +4     +5     +6     +7
=========  =====  =====  =====  =====  =====  =====  =====  =====
0          4095   4007   3921   3837   3755   3674   3595   3518
8          3443   3369   3297   3226   3157   3090   3023   2959
16         2895   2833   2772   2713   2655   2598   2542   2488
24         2434   2382   2331   2281   2232   2184   2138   2092
=========  =====  =====  =====  =====  =====  =====  =====  =====

The table is one combinational ROM module (``tern_exp_table``) used by each
weight lane and by the exchange decision.

1.4 Sum tree
------------

The tree is 4-ary with five levels above the leaves. Node ``n`` of a level is
the sum of nodes ``4n`` to ``4n+3`` of the level below. The levels are held as
listed in the following table.

=======  =====  =====  =====  ==========================================
Level    Nodes  Held   Bits   Storage
=======  =====  =====  =====  ==========================================
0        1024   1024   12     variable store (the leaf weights)
1        256    256    14     tree store, node ``n`` at word ``n[7:2]``,
                              bits ``[16*n[1:0] +: 16]``
2        64     48     16     flops
3        16     12     18     flops
4        4      3      20     flops
root     1      1      22     flops
=======  =====  =====  =====  ==========================================

The widths hold the largest sums without overflow (the root of 1,024 weights of
4095 is 4,193,280, below 2^22). A variable-store word holds variables ``4n`` to
``4n+3``, which are the leaves of level-1 node ``n``.

The walk of section 1.7 compares ``u`` with the sums of children 0 to 2 only,
and every node is repaired by its own weight delta rather than summed from its
children. The fourth child of a node (node ``4m+3``) is therefore never read.
At levels 2 to 4 these 21 nodes have no register, and the column Held gives
the nodes that do. Level 1 keeps all its nodes, because the tree store reads
them four to a word.

1.5 Random numbers
------------------

Each chain has a 64-bit xorshift generator with shifts 13, 7 and 17:

.. code-block:: text

   next(s): s ^= s << 13;  s ^= s >> 7;  s ^= s << 17

A seed of 0 is replaced by 0x9E3779B97F4A7C15. Each draw advances the state
once and uses the new state.

1.6 Start
---------

``START`` initializes the chain, if it is enabled, and runs its
initialization sweep. The chain sets its spins, ``E``, ``best_energy``, best
spins, flip count, residence counter, epoch count, step count within the epoch
and ``steps_done`` to 0. It copies beta from its ``START_BETA`` register, the
generator state from its seed registers and its position parity from the pin
register of ``xw_in_odd`` (Tern-SA interface specification, section 1.2), and
sets ``next_threshold`` to ``SCHEDULE_PERIOD``.

The sweep then sets, for every ``v`` from 0 to 1023, ``h[v]`` to the
sign-extended bias of ``v`` and ``w[v]`` to ``weight(h[v], 0, beta, v <
PROBLEM_SIZE)``, and builds the tree from the weights. Because all spins start
at 0, each field equals its bias and the energy is 0. The same sweep hardware
serves the re-weighting of section 1.8.

1.7 Step
--------

A chain steps only while ``RUN`` is 1. One step is the following sequence,
where ``k`` is the chosen variable and ``size`` is ``PROBLEM_SIZE``.

#. Draw. ``rng = next(rng)``, ``r = rng[63:40]`` and ``u = (r * root) >> 24``,
   so ``u`` is below the root.
#. Walk. From the root, at each level, take the children ``c0`` to ``c3`` of
   the current node, choose the smallest ``j`` with ``u < c0 + ... + cj``,
   subtract ``c0 + ... + c(j-1)`` from ``u`` and descend to child ``j``. The
   leaf reached is variable ``k``.
#. Residence. ``residence = sat48(residence + min(floor(2^32 / root), 2^32 -
   1))``, with the root used in the draw. ``sat48`` saturates at ``2^48 - 1``.
#. Flip. ``dE = x[k] ? -h[k] : h[k]``, ``E += dE``, ``x[k] ^= 1``, ``delta =
   x[k] ? +1 : -1`` and ``w[k] = weight(h[k], x[k], beta, k < size)``.
#. Neighbors. For slot ``s`` = 0 to 5 of the list of ``k``, in order, and only
   where ``J`` is not 0: ``h[j] += J * delta`` (wrapping at 14 bits) and
   ``w[j] = weight(h[j], x[j], beta, j < size)``, where ``j`` is the slot's
   index.
#. Tree. Each node takes the sum of its children's new values.
#. Counts. ``flips += 1``. If ``E < best_energy``, then ``best_energy = E``
   and the best spins take the spins after the flip.
#. Epoch. The step count within the epoch is incremented. When it equals
   ``EPOCH_LENGTH``, the chain is at an epoch boundary.

1.8 Epoch boundary
------------------

The boundary work of the chain runs in this order:

#. Schedule. If ``steps_done < SCHEDULE_STEPS`` and ``residence >=
   next_threshold``, then ``beta = min(beta + BETA_STEP, 0xFFFF)``,
   ``next_threshold = sat48(next_threshold + SCHEDULE_PERIOD)`` and
   ``steps_done += 1``. The step index ``steps_done`` belongs to the rung of
   the ladder, not to the chain, so it moves with beta in an exchange.
#. Draw. The chain draws once, ``rng = next(rng)``, and keeps ``rand =
   rng[63:52]``, whether or not it takes part in an exchange.
#. Exchange. The chain takes at most one role, initiator over the east link
   or responder over the west link, chosen by the epoch count before the
   increment and the position parity, and none while that count is 0, as at
   the first boundary after ``START``. The rule, the handshake and the decision are specified in the
   Tern-SA interface specification, section 6. On acceptance the two chains
   swap betas and their ``steps_done``, and each sets ``next_threshold =
   sat48((steps_done + 1) * SCHEDULE_PERIOD)`` from its new index. The
   residence counter stays with the chain.
#. Count. The epoch count is incremented and the step count within the epoch
   is cleared.
#. Re-weight. If the beta differs from its value before the boundary, the
   chain sets ``w[v] = weight(h[v], x[v], beta, v < size)`` for every ``v``
   and rebuilds the tree.

A chain is in at most one exchange per epoch and keeps its energy and beta
from its offer until it applies the decision. Because exchanges happen only at
epoch boundaries, their outcome depends on the chains' states at fixed step
counts and not on cycle timing. The cycles that the boundary work takes are
derived in section 9.

1.9 Run control and pause
-------------------------

Setting ``RUN`` to 0 stops the chain at its next step boundary. A chain that
is waiting at an epoch boundary stays there with the boundary work not
started, and boundary work that has started is completed. The chain is then
paused, and it continues from the same state when ``RUN`` is set again, so a
pause does not change its results. The order in which the instances of a row
are paused and resumed is given in the Tern-SA interface specification,
section 6.1. After the pause an instance can stay in state 1, held in
boundary work with its offer or its wait open, until the row is resumed.

1.10 Host errors
----------------

A coupling list must not name its own variable, name a variable twice, or name
a variable at or above ``PROBLEM_SIZE``. For the energy to be the QUBO energy,
every coupling must also appear with equal values in the lists of both of its
variables. The hardware does not check these rules. A list that breaks them is
a host error, and it is processed exactly as written in section 1.7, slot by
slot in order, so the model and the RTL still agree bit for bit. The planned
testbench run ``tern_sa_tb +test=hosterr`` loads such lists and compares the
RTL with the model.

2 Levels, clocks and modes
==========================

2.1 Levels
----------

The design is hardened in two speed grades, 900 MHz and 1.0 GHz, each
with its instance and its test top. The four levels are listed in the
following table, and their names are used in file names, limits and
reports.

====================  ========================================================
Level                 Contents
====================  ========================================================
``tern_sa``           the instance at 900 MHz, hardened flat with its four
                      SRAMs
``tern_pair``         test top of two ``tern_sa`` macros abutted west to east
                      without a channel, a ladder of two rungs, with a narrow
                      margin ring for port buffers and the supply
``tern_sa_1ghz``      the instance at 1.0 GHz
``tern_pair_1ghz``    test top of two ``tern_sa_1ghz`` macros, timed through
                      the 1.0 GHz views
====================  ========================================================

The grades are one design. They share the RTL (top ``tern_sa``), the
outline, every pin's name, side, offset and layer, the four SRAMs and their
places, the power grid and bump sites, the port drive, the clock plan, the
16 scan chains and the modes, so the two LEFs are one footprint and either
drops into the array's abutment. The core clock's functional period is the
one value in which they differ. A chip uses one grade, and the grade is
told by the folder of its views and the name of its Liberty libraries
(``tern_sa_ss`` and ``tern_sa_1ghz_ss`` at SS, and so on).

2.2 Clocks
----------

The instance has two clocks, which are asynchronous to each other in every
mode. Their periods and uncertainties are given in the following table.

==============  ======  ===========  ===========  =========  ========
SDC clock       Port    Functional   Scan modes   Setup      Hold
                        period       period       uncert.    uncert.
==============  ======  ===========  ===========  =========  ========
``core_clk``    clk     1.111 ns     10 ns        30 ps      10 ps
``fabric_clk``  hclk    3.333 ns     10 ns        100 ps     10 ps
==============  ======  ===========  ===========  =========  ========

The periods in the table are those of the 900 MHz grade. The 1.0 GHz grade
runs ``core_clk`` at 1.000 ns in the functional mode and keeps every other
value.

2.3 Modes
---------

Three modes are timed, each with its own SDC. The mode pins are set as in the
following table.

===========  =============  ===========  ==========================
Mode         ``test_mode``  ``scan_en``  Clocks
===========  =============  ===========  ==========================
func         0              0            functional periods
shift        1              1            both at 10 ns (100 MHz)
capture      1              0            both at 10 ns (100 MHz)
===========  =============  ===========  ==========================

The resets, their effects and their minimum lengths are specified in the
Tern-SA interface specification, section 7.

3 Units and data flow
=====================

3.1 Chain count
---------------

``CHAINS`` sets the size of the instance. The statement of work accepts one
to three chains after trial synthesis, against an estimate of 50,000 cells,
and this specification takes the value whose cell count comes nearest that
estimate. Run S1 synthesized the same RTL with the same settings for each
value (``runs/2026-12-22-trial-synthesis.rst``). Its results are given in the
following table, where the cell counts include the SRAMs and the areas are
those of the Liberty models.

========  ===============================  =====  ===========  ============
CHAINS    Cells                            SRAMs  Area (um2)   Cells /
                                                               50,000
========  ===============================  =====  ===========  ============
1         50,004                           4      13,684       1.00
2         86,956 (101,143 in run R3)       6      20,140       1.74 (2.02)
3         131,102                          8      27,465       2.62
========  ===============================  =====  ===========  ============

``CHAINS`` is 1. Two chains were kept at first, because with one chain the
link pairs of a row alternate between even and odd instances and no port
carried the position. The position now arrives over the west link (Tern-SA
interface specification, section 1.2), and the two-chain count had grown to
101,143 cells with the timing changes of run R3.

The instance holds four SRAMs: two coupling stores, one variable store and
one tree store. Every unit keeps its full size, with 1,024 variables, both
256x256 coupling stores, the whole sum tree, the 48-bit residence counter and
the exchange unit. A row's ladder has eight rungs, and the card runs 32
chains.

The RTL keeps ``CHAINS`` as a parameter. This specification and its
verification cover ``CHAINS`` = 1 only, and other values stay in the RTL but
are not verified. The design with two chains (runs R1 to R8, E1 to E3 and
T1 to T8) is the earlier configuration, and its figures stand in those run
records only.

3.2 Units
---------

The hierarchy follows the data flow. Each unit is one module in one file, and
SRAMs, clock gates and synchronizers sit behind wrappers. The units are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 10 28 44

   * - Unit
     - Per
     - Modules
     - Function
   * - Load
     - instance
     - ``tern_load``
     - west input register, 2-entry skid buffer and east output register,
       captures beats when armed and forwards them otherwise
   * - Coupling store
     - instance
     - ``tern_coupling_store``, ``tern_sram_coupling``
     - two 256x256 SRAMs, write assembly of two beats per word, read port
       shared with the load writes, 256-bit read register and the chain's
       half select
   * - Walker
     - chain
     - ``tern_walker``
     - scaling of the random number (24 x 22 bit multiply in two stages) and
       the five-level walk
   * - Update
     - chain
     - ``tern_update``, ``tern_sram_variable``
     - read-modify-write of the variable store for the flipped variable and
       its neighbors, merging updates that hit one word, and the sweeps
   * - Weight
     - chain
     - ``tern_weight``, ``tern_weight_lane``, ``tern_exp_table``
     - energy change times beta, shift and table lookup, in four lanes so that
       a word is weighted in one cycle (a sweep takes two cycles a word,
       because the variable store has one port, section 9)
   * - Tree
     - chain
     - ``tern_tree``, ``tern_sram_tree``
     - level 1 in the tree store (64x64 two-port SRAM) and levels 2 to 5 in
       flops without the unread nodes of section 1.4, repaired by weight
       deltas
   * - Residence
     - chain
     - ``tern_residence``
     - radix-4 divider giving ``floor(2^32 / root)``, residence counter and
       temperature schedule
   * - State
     - chain
     - ``tern_state``
     - current and best spin registers (1,024 bits each), current and best
       energy
   * - Random
     - chain
     - ``tern_random``
     - xorshift64 generator
   * - Chain
     - chain
     - ``tern_chain``
     - chain control and hookup of the chain's units
   * - Exchange
     - instance
     - ``tern_exchange``, ``tern_exchange_decide``
     - boundary sequencing, the position register and the west and east
       links
   * - Host
     - instance
     - ``tern_host_ahb``, ``tern_host_regs``
     - AHB-Lite slave on ``hclk``, request and acknowledge crossing, and the
       registers on ``clk``
   * - Common
     - instance
     - ``tern_reset_sync``, ``tern_sync``, ``tern_clock_gate``,
       ``tern_carry_save``
     - reset synchronizer, two-flop synchronizer, clock gate wrapper, and the
       carry-save reduction of partial products that the walker's multiplier
       and each weight lane's multiplier instance

3.3 Data flow
-------------

The load stream enters at the west edge, and an armed instance assembles two
lists into each 256-bit coupling-store word. Variable ``v`` lives in store
``v[9]``, word ``v[8:1]``, half ``v[0]``. During a run the chain reads the
list of its flipped variable, and the list reaches the update unit through
the half select. The update unit reads and writes the variable store, the
weight lanes compute the new weights, and the tree unit turns each weight
change into a delta for the tree store and the flop levels. The walker reads
the tree top down for the next choice. The residence unit takes the root once
per step, and the exchange unit takes the chain's energy and beta at an epoch
boundary.

3.4 Step pipeline
-----------------

The step is pipelined in a fixed order. The following table gives the nominal
cycle of each operation, counted from the cycle in which the repaired root is
available.

=========  ===================================================================
Cycles     Operation
=========  ===================================================================
0 to 1     scale the random number by the root
2 to 4     walk levels 4, 3 and 2 (flops)
5 to 6     read the tree store and walk level 1
7 to 8     read the variable store and pick the leaf (variable ``k``)
9 to 10    read the list of ``k`` and write the word of ``k`` with its new
           spin and weight
11 to 22   six neighbor reads and six writes on the variable store's single
           port, with the field update and weight pipelined in three stages
12 to 25   tree repair, each delta to its level-1 entry (two-port
           read-modify-write) and to levels 2 to 5 in one cycle
26         root final, next step begins
=========  ===================================================================

The nominal step is 26 cycles. The chain is the only reader of the coupling
store, so the list is read without an arbitration wait, and 6 of the 32
cycles remain for merged updates. A load write delays the read by a cycle,
which can happen only with ``RUN`` set during a load (Tern-SA interface
specification, section 8). The residence divider starts when the root is
final and finishes within the next step. A step cannot overlap the next,
because each choice needs the repaired root.

4 Memories
==========

The instance holds four SRAMs, as listed in the following table. All are the
platform's abstract views, which have a typical corner only, so their timing
carries a 10% derate and figures that rest on it are estimates. Each SRAM
output is registered before any logic.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 16 14 24

   * - Role
     - Macro
     - Count
     - Size (um)
     - LEF area (um2)
     - Ports
   * - Coupling store
     - ``fakeram7_256x256``
     - 2
     - 33.25 x 84.0
     - 2 x 2,793.0
     - one read-write port, shared by the load and the chain
   * - Variable store
     - ``fakeram_256x128``
     - 1
     - 16.72 x 84.0
     - 1,404.5
     - one read-write port
   * - Tree store
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - 234.1
     - one read port and one write port

The four SRAMs take 7,224.6 um2 by their LEF outlines. They stand in the north
row, with the coupling stores' pins facing inward (store 0 MY, store 1 R0).
Their places and the orientation of the chain's two stores are derived in
section 5.2.

The platform's Verilog models are not used. The two fakeram models OR each
write into the old word, and the register file model has the wrong ports. The
project has its own behavioral model of each macro, with pins checked against
the macro's LEF and Liberty.

5 Floorplan
===========

5.1 Outline
-----------

The chain count is decided in section 3.1. The outline is sized from the
synthesis of the one-chain RTL (run R9) at 52% starting utilization,
counting the synthesized standard cells and the SRAMs' LEF outlines over
the core area. The arithmetic is shown in the following table.

=============================================  ============
Item                                           Area (um2)
=============================================  ============
Synthesized cells, 14,761.6 - 7,109.1 (SRAMs)  7,652.4
Coupling stores, 2 x 33.25 x 84.0              5,586.0
Variable store, 16.72 x 84.0                   1,404.5
Tree store, 8.36 x 28.0                        234.1
Cells and SRAMs                                14,877.0
Core at 52% utilization, 14,877.0 / 0.52       28,610
=============================================  ============

An aspect ratio of 1.1 sits in the middle of the allowed 1.0 to 1.2. The
height is ``sqrt(28,610 / 1.1)`` = 161.3 um and the width 177.5 um. On the
placement grid of 0.054 um sites and 0.27 um rows this becomes 3,288 sites
by 597 rows, a core of 177.552 x 161.19 um (28,620 um2, 52.0% utilization,
aspect 1.10). A margin of 1.08 um on each side gives a block outline of
179.712 x 163.35 um (29,356 um2 of die area). The site count is rounded up
from 3,287 so that the outline's width is a multiple of 8 nm, the step at
which ``tern_pair`` places its instances, because the abutted link pins
must meet exactly.

A first outline from run S2 (174.42 x 158.49 um), which synthesized the
earlier RTL at one chain with its link logic still disabled, came out 7%
short of cell area and read 56.3% at the first placement of R9.

5.2 Placement
-------------

The SRAMs fill the north row, flush with the north edge, and the logic takes
the south part and the channels. The coupling stores sit in the north-west
and north-east corners with their pins facing inward (store 0 MY, store 1
R0). The variable store (R0) and the tree store (MY) stand side by side at
the north centre, 4 um apart, with the variable store's pins facing the west
channel and the tree store's the east one. Each channel thus carries one
coupling store's 256-bit read bus and one of the chain's stores. The chain's
logic lies in the south part under the centre, the host and the crossings at
the south centre over the AHB-Lite pins, and the load stream runs across the
south part from the west pin band to the east one.

The row and the margins follow from the SRAM sizes:

* The two coupling stores take 66.5 um of the 177.552 um width and the
  pair at the centre 29.08 um, which leaves two channels of 41.0 um.
* The north row is 84 um tall, so the SRAMs end 77.2 um above the south
  edge, 17.2 um above the pin band and 7.2 um above its 10 um keep-out.
* Outside the SRAMs 21,386 um2 remain for 7,652 um2 of cells, a local
  density of 36%.
* Soft blockages, 8 um deep, thin out the logic under the two channel
  mouths, where every read bus leaves its channel.
* The tree store, which has the highest current density, and the variable
  store lie at the centre column of the card's bumps and under the top row
  of its pads (section 6.2).

The arrangement was compared at global placement with the alternative of
the coupling stores around one 40 um channel at the north centre and the
chain's stores in the north-west corner (runs P4 and P5,
``runs/2026-12-24-s2-floorplan.rst``). Setup slack at SS was within 9 ps,
and the arrangement above needed 3.6% less wire and less M4, so it is kept.

5.3 Pins
--------

The load and exchange pins sit in one band on each side edge, from 10 um to
60 um above the south edge, on M4 and M6. The pin of each west input lies at
the same offset and layer as the matching east output, so abutted pins meet.
The band starts 10 um up to keep the south-west and south-east corners clear.
The pin counts are given in the following table.

=====================================  ======  ======  ======
Group                                  West    East    South
=====================================  ======  ======  ======
Load stream                            130     130
Exchange link and position             129     129
AHB-Lite                                               86
Clocks and resets                                      4
Test                                                   34
Total                                  259     259     124
=====================================  ======  ======  ======

The 259 pins of a side edge fit the 50 um band at one pin per 0.19 um, or
one per 0.39 um on each of M4 and M6. The south pins sit at the centre of
the south edge on M5.

Each exchange port is registered within 10 um of its pin, with nothing but a
buffer between flop and pin. Placement regions for the port registers and
blockages at the channel mouths are set by the floorplan scripts, which find
their objects by query.

5.4 Port timing budgets
-----------------------

Port budgets are stated as the share of the clock period that lies outside the
instance, measured from the mean clock arrival at the registers. Sign-off
takes the setup uncertainty off the time left inside, so each budget below
is given after the uncertainty and before the port register's setup time.
The time left inside is derived in the following table for both grades.

================  ==========  ==========  ==========  =====================
Interface         Period      Outside     Inside      Inside less setup
                                                      uncertainty
================  ==========  ==========  ==========  =====================
Exchange link     1,111 ps    65%, 722    389 ps      359 ps
Load stream       1,111 ps    35%, 389    722 ps      692 ps
Exchange link     1,000 ps    65%, 650    350 ps      320 ps
Load stream       1,000 ps    35%, 350    650 ps      620 ps
AHB-Lite          3,333 ps    50%, 1,667  1,667 ps    1,567 ps
================  ==========  ==========  ==========  =====================

A port register's own clock arrival differs from the mean (21.8 ps in run
E9, at most 5% of the period, 55.6 ps at 900 MHz and 50.0 ps at 1.0 GHz),
and that offset adds to or takes from its port's figure. Each instance is held to its own
half of an abutted path, so the halves are not a shared pool.

An exchange path runs from a flop in one instance to a flop in its abutted
neighbor. The two instances together use at most 2 x 389 = 778 ps of the
1,111 ps period, which leaves 333 ps. After the 30 ps setup uncertainty, 303 ps
remain for the difference in clock arrival between the two instances. At
1.0 GHz the two use 700 ps of 1,000 ps, and 270 ps remain after the
uncertainty. The
insertion delay of each instance appears at both ends of the path and cancels,
because abutted instances are matched.

5.5 Port drive
--------------

Every signal port of the load stream, the exchange link and AHB-Lite has
one buffer of a fixed size next to its pin, so that the chip team sees the
same pin capacitance and drive at every port of either grade. An input
buffer drives only the port's register or its handshake logic, and an
output buffer is driven only by the port's register or its handshake logic.
The buffers are placed at their pins before global placement and fixed, and
repair neither resizes, moves nor removes them. The other ports (clocks,
resets, test and scan) are buffered by the flow as before. The sizes are
chosen from the SS delay tables at the budgets' loads of 4 fF (10 fF for
AHB-Lite) and across the load range of the views' tables, 1.44 to 92.16 fF,
as the following table gives.

=========  =========================  ========  ==============  ==============
Direction  Cell                       Pin cap   Delay at 4 fF   Delay at 92 fF
                                                (10 fF)
=========  =========================  ========  ==============  ==============
Input      ``BUFx4f_ASAP7_75t_L``     0.98 fF   25.9 ps (32.7)  inside only
Output     ``BUFx12f_ASAP7_75t_L``    inside    22.7 ps (24.8)  60.6 ps
=========  =========================  ========  ==============  ==============

The output cell's delay grows by 38 ps over the views' load range, against
230 ps for the ``BUFx2_ASAP7_75t_L`` that the flow chose in release 1.1. The
input cell loads the neighbor's driver with under 1 fF and drives up to
10 fF inside the block within 33 ps. The resulting arcs of the views are
given in the Tern-SA integration notes, section 1.

6 Power grid
============

6.1 Layers
----------

Signals route on M1 to M7, and M8 and M9 carry only supply. The router places
signal wires from M2 upward, because M1 holds the cell pins and the followpin
rails. The grid uses the layers as given in the following table.

==========  =================================================================
Layer       Use
==========  =================================================================
M1, M2      followpin rails on the cell rows
M5, M6      straps over the standard cells, and M5 straps of a macro grid
            that join the SRAMs' M4 supply pins
M7          straps that bridge the cell grid to M8
M8, M9      wide straps, supply only, with the M9 straps as the block's
            supply pins
==========  =================================================================

Via arrays between M6 and M7 and between M8 and M9 use the cut pitches that the
ASAP7 deck requires.

6.2 IR drop
-----------

The static IR-drop limit of 2% per rail is split between the levels, because
their drops add. The split is given in the following table at the 0.63 V of
the SS corner.

=============  ======  ========
Level          Share   Drop
=============  ======  ========
``tern_sa``    1.5%    9.45 mV
``tern_pair``  0.5%    3.15 mV
Total          2.0%    12.6 mV
=============  ======  ========

``tern_sa`` is fed on its M9 pins at the bump sites of the card's bump grid.
The grid is a micro-bump array in step with the instance array, so that every
instance sees the same sites. It is given in the following table.

==================  ===========================================================
Item                Value
==================  ===========================================================
Pitch               35.9424 um in x and 40.8375 um in y (the outline over 5
                    columns and 4 rows)
Sites per instance  20, centred in their cells of the grid
Nets                VDD where the column and row numbers add up to an even
                    number, VSS elsewhere (10 sites each)
Pad                 16 um square, landing on the strap of its net
==================  ===========================================================

The top row of pads lies at 142.9 um, so the north SRAMs, which end at
162.3 um, are under it, and the tree store (134.3 to 162.3 um) covers the
pads of that row. The centre column lies at the core's centre, where the
variable store and the tree store stand.

The M9 straps run in pairs every 8.983 um, a quarter of the column pitch, and
every bump column falls between the two straps of a pair. The power grid
script derives the pitch and offset from the die's width. The analysis feeds
each site as five points along its net's strap over the 16 um that the pad
covers. The points are written by ``scripts/bump_sources.tcl`` from the
floorplan database.

The power comes from the activity of the workload run, with the SRAM power
fixed as in the following table.

=======================  =====  ======  =======
Macro                    Count  Each    Total
=======================  =====  ======  =======
``fakeram7_256x256``     2      3 mW    6 mW
``fakeram_256x128``      1      2 mW    2 mW
``fakeregfile_64x64``    1      1 mW    1 mW
=======================  =====  ======  =======

The SRAMs draw 9 mW, or 14 mA at 0.63 V. The standard-cell power is not known
until the workload run has given its activity.

7 Clocking
==========

The ``clk`` pin sits at the south centre. The core clock tree is built with M5
wire estimates and strong buffers. The SRAM clock pins join the register tree
after it is built, so that the tree builder puts no SRAM on a macro branch of
its own. The target
is at most 350 ps of insertion delay and 80 ps of skew at the registers of
``core_clk``, so that abutted instances match and the port budgets of
section 5.4 hold at both ends of a link. The farthest sinks are the clock pins
of the north row, at most half the core's width plus its height (section 5.1)
of Manhattan wire from the clock pin.

The tree is built from a BUFx16f buffer placed at the ``clk`` pin, because
the port's driver would otherwise charge the whole wire to the centre of the
tree. Every clock gate drives its registers directly, with no buffer between,
so that every register sits at most one gate below a leaf of the same tree.
Before the tree is built, a gate with more than 16 registers (the chain
gate, the spin-word gates and the wider tree-node and store gates) is split
into copies on the same clock, enable and test enable, each placed at the
centre of a group of at most 16 nearby registers, and every gate is sized to
ICGx5 in LVT. Sixteen loads keep the clock slew at the registers near 40 ps
at TT, against the 60 ps limit. A chain gate that drove its 2,000 registers
as one net would put a subtree behind a single leaf, and the tree builder
would pad every other branch to match.
After the tree, the branch of each gate is moved up or delayed to within
15 ps of the mean arrival.

The SRAM clock pins are reached ahead of the registers by a planned offset
of 40 ps at SS, so that the registers that write an SRAM meet hold at its
inputs without a string of delay cells, while its read data leaves early.
The offset is chosen from the first 1.0 GHz run, K0. There the SRAM inputs
kept +90.4 ps of setup and the SRAM outputs +599.6 ps, while hold at the
SRAM inputs missed by up to 69 ps before repair, because the SRAMs were
clocked after the registers. An offset of 40 ps leaves the SRAM inputs
about 50 ps of setup. Every SRAM clock pin has a BUFx4 of its own at the
pin, fed from the tree net above its own leaf that brings it nearest the
target, through a tap buffer at that net's driver, which keeps the long
wire off the tree. The offset thus comes from a shorter branch and never
from delay added ahead of the registers, so the insertion delay at the
registers keeps its 350 ps target. An SRAM behind a gate is clocked by the
gate instance that keeps the RTL's name. That instance hands its registers
to a copy of its own and clocks only its SRAMs. The skew target of 80 ps
applies to the registers, and the SRAM offset is reported apart from it by
``make clock_tree``, which fails if an SRAM pin arrives after the
registers' mean. Both grades use the same clock plan.

``hclk`` also enters at the south centre and clocks only the AHB-Lite slave
and its side of the crossing, which sit next to the pin.

8 Test
======

All flip-flops are on scan chains except the two stages of the reset
synchronizer and the stages of the two-flop synchronizers. There are 16 scan
chains, none mixing clocks, balanced by flop count within each clock. At the
estimate of 9,000 flops a scan chain holds about 560 flops on average, and one
scan load takes about 5.6 us at the 100 MHz shift clock.

Plain flops are replaced by SDFH scan flops by script after the floorplan, and
the scan chains are stitched in placement order after global placement, because
the flow maps flops that have no scan twin. In test mode the reset pin drives
the core reset directly and bypasses the synchronizer, whose two stages are
kept off the scan chains.

Clock gates are ICG cells behind ``tern_clock_gate``, with their test enable
on ``scan_en``. They gate each group of tree-node registers, each 32-bit group
of the spin registers, the configuration registers and the chain while it is
idle.

9 Throughput
============

A step takes at most 32 cycles from one choice to the next with no epoch
boundary between, and 26 cycles nominally. An epoch adds about 560 cycles for
the wait for the link partner, the exchange (about 20 cycles) and one sweep
(about 520 cycles). With 28-cycle steps the cost of a flip is derived in the
following table, for a 900 MHz core clock and a sweep in every epoch.

===========  ===================================  ===============
EPOCH        Cycles a flip                        Flips a second
===========  ===================================  ===============
128          (128 x 28 + 560) / 128 = 32.4        27.8 million
256          (256 x 28 + 560) / 256 = 30.2        29.8 million
512          (512 x 28 + 560) / 512 = 29.1        30.9 million
===========  ===================================  ===============

An epoch of 128 misses the required 28 million flips a second, so 256 is the
least ``EPOCH_LENGTH`` that the hardware accepts. At 256 the requirement holds
while the average step stays at or below 29.9 cycles. If every step took the
full 32 cycles, a flip would cost 34.2 cycles, or 26.3 million a second.

The 1.0 GHz grade runs the same cycles on a 1.000 ns clock. Its bar is the
32-cycle step at its own clock, 31.25 million flips a second, which a flip
of at most 32.0 cycles meets. At ``EPOCH_LENGTH`` = 256 with 28-cycle steps
a flip costs 30.2 cycles, or 33.1 million a second.

A boundary with a re-weighting sweep and no link wait, at which no exchange
runs over a link, holds the chain out of stepping for 522 cycles when the
chain has no exchange role, as at the first boundary after ``START``.
``STATUS`` shows state 1 in all 522. The following table derives this
figure from the chain's states. A role that is dropped because its link is
disabled or its neighbor is not live adds one cycle in ``WAIT_GO``, and an
exchange over a link adds its handshake, its decision and any wait for the
neighbor.

=============  ======  ========================================================
Chain state    Cycles  Work
=============  ======  ========================================================
``SCHEDULE``   1       schedule step and boundary draw
``WAIT_GO``    3       barrier met, epoch closed by the exchange unit and
                       ``boundary_go`` registered
``APPLY``      1       beta compared with its value before the boundary
``REWEIGHT``   1       sweep started and sum tree cleared
``SWEEP``      504     42 bursts of six words at 12 cycles each
``SWEEP``      9       last burst of four words, up to its last write
``SWEEP``      3       last tree repair and the update unit going idle
Total          522
=============  ======  ========================================================

The variable store has a single port, and a burst of reads starts only when
every write of the previous burst is done, so each of the 256 words costs one
read cycle and one write cycle. A word is written five cycles after its read.
The writes of a full burst therefore follow its six reads without a gap, and
the last burst ends with its last write five cycles after its last read.

The testbench times the boundary between the last ``STATUS`` read that shows
state 2 before it and the first read that shows state 2 after it. The core
samples ``STATUS`` in the cycle in which it performs the read (Tern-SA
interface specification, section 3.2). A read has six wait states, or seven
when the synchronizer of the acknowledge resolves late, so reads issued back
to back with one idle ``hclk`` cycle between transfers, as in the testbench,
are sampled every 10 ``hclk`` cycles. That is 30 cycles at 900 MHz and at
most 34 at 1.0 GHz. Each of the two stepping reads lies within one read of a
change of state, so the timed interval is below 522 + 2 x 30 = 582 cycles at
900 MHz and below 522 + 2 x 34 = 590 cycles at 1.0 GHz. A boundary with a
re-weighting sweep and no link wait must take at most 700 cycles on this
measure, which leaves a margin of at least 110 cycles.

The planned run ``tern_sa_tb +test=workload`` measures the throughput with
exchanges and the schedule active at ``EPOCH_LENGTH`` = 256. It prints
``FIGURE workload_cycles``, ``FIGURE workload_flips`` (the chain's flips in
that window) and ``FIGURE step_cycles`` (the longest step seen). A responder
waits at its boundary for its initiator, so in a row every chain runs at about
the pace of the slowest.

10 Targets
==========

The targets of the Tern-SA statement of work, Targets, are listed in the
following table. Timing targets apply at SS, 0.63 V and 100 C with 5% OCV,
and hold is also checked at FF. The measured figures, each with the run
that gave it, are in the targets table of the README.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Limit
   * - Core clock
     - 900 MHz (``tern_sa``), 1.0 GHz (``tern_sa_1ghz``)
   * - Fabric clock
     - 300 MHz, asynchronous
   * - Scan shift clock
     - 100 MHz
   * - Setup uncertainty
     - 30 ps core, 100 ps fabric
   * - Hold uncertainty
     - 10 ps
   * - Load stream port delays
     - 35% of the period
   * - Exchange link port delays
     - 65% of the period
   * - AHB-Lite port delays
     - 50% of the period
   * - Core clock insertion delay
     - at most 350 ps
   * - Core clock skew
     - at most 80 ps
   * - Outline aspect ratio (width over height)
     - 1.0 to 1.2
   * - Starting utilization
     - 52%
   * - Pin sides
     - load and exchange west and east at identical offsets and layers,
       AHB-Lite south
   * - Routing layers
     - signals M1 to M7, supply on M8 and M9
   * - Static IR drop
     - 2% per rail (1.5% ``tern_sa``, 0.5% ``tern_pair``)
   * - SLVT cells
     - at most 25% of cells
   * - Scan and clock gating
     - full scan, 16 chains, clock gating
   * - Step
     - at most 32 cycles
   * - Chain throughput
     - at least 28 million flips a second at 900 MHz, 31.25 million at
       1.0 GHz
   * - Liberty port timing
     - within 10 ps of the instance's sign-off timing

11 Open points
==============

The points in the following table are open in this specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Status
   * - Die area
     - The outline of section 5.1 (179.712 x 163.35 um) joins the locked
       limits as a goal at the RTL freeze.
   * - Link model
     - The model of the Tern-SA interface specification, section 6.5,
       checks a restart, ``RUN`` cleared outside the row order, a change of
       ``EXCHANGE_ENABLE`` and a reset with a pause one at a time, in runs of
       two instances and, without a reset, of three. At three instances a
       reset with a pause or with ``RUN`` cleared is checked in runs split
       by the window of the reset. A reset with a restart or an enable
       change at three instances, and several such events in one run, are
       not checked.
       Rule X9 is not exercised by any run.
   * - Other chain counts
     - ``CHAINS`` = 2 and 3 remain in the RTL but are neither specified nor
       verified (section 3.1). Their pairing within an instance and across
       the links is not defined.

12 RTL freeze
=============

The RTL was frozen at commit 18e5f62, the RTL of run R3. The freeze was
opened again for the change to one chain per instance, for two reasons. The
chain count of section 3.1, taken from run S1 and confirmed by the two-chain
count of 101,143 cells in run R3, is one chain once the row position has a
port. The review of the change found three faults (DR-20 to DR-22 of the
Tern-SA design review): a link pairing at boundary 0 that start skew
breaks, a tree store outside the bump rows of the new outline, and a link
model of the two-chain topology. The reason and the scope of the change are
recorded in ``runs/2026-12-24-one-chain.rst``.

The RTL is frozen again at commit b06027d, the RTL of run R10. At that
commit the tern_sa bench, the link model, the mutants and the coverage of
tern_sa pass at one chain, and the first full pass (runs R9 and R10) met
setup with no violation after global routing, so it showed no cause in the
RTL for a timing miss. After the freeze, an RTL change needs a reason from a
report, a review or a failing test, and each change is recorded in ``runs/``
with that reason.
