One chain per instance, RTL opened after freeze 18e5f62
=======================================================

1. Reason
---------

The RTL was frozen at commit 18e5f62 with two chains per instance. Two
chains had been kept after run S1 (``runs/2026-12-22-trial-synthesis.rst``),
although the rule of the Tern-SA macro specification picks the chain count
whose cell count comes nearest the estimate of 50,000. The reason then was
that one chain makes the link pairs of a row alternate between even and odd
instances, and no port carried the position in the row. The two-chain count
kept growing with the timing work, as the following table shows.

=============  ========  ====================  ===============
Run            CHAINS    Cells synthesized     Cells / 50,000
=============  ========  ====================  ===============
S1             1         50,004                1.00
S1             2         86,956                1.74
R3             2         101,143               2.02
R6, R7         2         102,148               2.04
S1             3         131,102               2.62
=============  ========  ====================  ===============

The S1 statistics for one chain read:

.. code-block:: text

   CHAINS = 1
       50004 1.37E+04 tern_sa
      Chip area for top module '\tern_sa': 13683.590400

The change adds the position as a pin pair on the link, which removes the
reason for two chains, and ``CHAINS`` becomes 1. The review of the change
showed three faults, recorded as DR-20 to DR-22 in the Tern-SA design
review:

- DR-20: with link exchanges at boundary 0, a start skew within one epoch
  pairs epoch 2m of one instance with epoch 2m + 2 of its neighbor for the
  whole run. This needs an RTL change.
- DR-21: at the new outline the bump grid leaves the north 32 um without a
  pad, where the tree store sits. In the two-chain design the tree store
  held the worst IR node, in R3's sign-off:

  .. code-block:: text

     fail drop/VSS: 3.1521 % (at most 1.5), 22.1 mV at chains[1].chain/tree/store/memory (179.077, 180.624)

- DR-22: the link model holds an internal pair and checks for link
  exchanges in odd epochs only, which one chain breaks in normal operation.

2. Scope
--------

The RTL change covers the following:

- Ports ``xw_in_odd`` and ``xe_out_odd`` on the exchange link. The input
  goes into a pin register and the output comes from a flop that holds its
  inverse, cleared by the core reset.
- Pairing by position parity. The chain copies the parity at ``START``, and
  at each boundary after the first it is the initiator over the east link
  when the epoch parity equals its copy and the responder over the west link
  otherwise. There is no link exchange at boundary 0 (DR-20).
- Removal of the 21 node registers of the sum tree that are the fourth child
  at levels 2 to 4. The walk never reads them, and the mutant run of the
  two-chain design showed this for level-2 node 35.
- One carry-save reduction module, shared by the walker's multiplier and the
  weight lanes, in place of the two copies.
- One chain's SRAMs: the instance holds four SRAMs (two coupling stores,
  one variable store and one tree store), and the coupling store has one
  reader besides the load.
- ``ID`` reads 0x5445_0001 and ``CHAIN_ENABLE`` has one bit.
  ``EXCHANGE_ENABLE[0]`` is stored and has no effect.

The specification is brought to one chain in the Tern-SA macro
specification (sections 1 to 4 and 7 to 12), the Tern-SA interface
specification and the Tern-SA integration notes. The floorplan, the power
grid and the bump grid are derived again for the new outline (DR-21). The
figures before and after, as far as they are known before any run at one
chain, are given in the following table.

==========================  =====================  =====================
Item                        Two chains             One chain
==========================  =====================  =====================
Chains per card             64                     32
Rungs per row               16                     8
SRAMs per instance          6                      4
SRAM area, LEF outlines     8,863 um2              7,224.6 um2
Cells synthesized           102,148 (R7)           50,004 (S1)
Exchange pins per side      95                     96
First link exchange         boundary 1             boundary 1 or 2
==========================  =====================  =====================

3. Re-run
---------

Everything that rests on the RTL is run again at one chain: ``make model``
with the rebuilt link model (DR-22) and the unchanged host crossing model,
the testbenches of both levels with a new ``tern_pair_tb`` case for DR-20,
the flow from synthesis to GDS and the ECO stage at both levels, the
hand-off views, ``make signoff`` and the own checks. The IR analysis runs at
the restated bump grid against the 1.5% share (DR-21).

4. Not checked
--------------

Nothing has been run at one chain beyond the synthesis of run S1, which
was neither placed, timed nor scan-inserted. The row of eight is not
simulated, so the settling of the position parity along a full row and the
rule for a ``START`` soon after a reset of the row (Tern-SA interface
specification, section 7.4) rest on the cycle count of the host crossing,
not on a run. ``CHAINS`` = 2 and 3 stay in the RTL and are not verified.
