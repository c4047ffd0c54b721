==============================
Tern-SA release notes, 1.0
==============================

1 Release
=========

Release 1.0 of the ``tern_sa`` macro is commit 0aef31c, tagged ``v1.0``.
The RTL is frozen at b06027d. The release run R13 is ``make -k -j2 signoff
SIGNOFF_FLAGS=--release RELEASE_RUN=R13`` in a fresh clone of 0aef31c: it
laid out ``tern_sa`` and ``tern_pair`` to GDS, built the release package,
ran ``signoff run --release`` at both levels (E7 for tern_sa's ECO stage,
T12 for tern_pair) and then the own checks. The record is
``runs/2026-12-25-r13.rst``. Commits after 0aef31c add that run's records,
the documents, and ``make drc_seeds`` with its window count, none of which
the release run reads.

The verdicts of the release run are the following.

* ``tern_sa``: **SIGNOFF PASS** with the release bars: no pending row, and
  mutants counted by the design's own bench alone.
* ``tern_pair``: not signed off. It fails at ``--release`` on exactly its
  two ``tool:`` rows, ``tern_pair:slack`` and ``tern_pair:parasitics``
  (README, "What is closed and what is open").

2 What 1.0 delivers
===================

* The ``tern_sa`` hard macro at one chain per instance, 900 MHz core clock,
  179.712 x 163.35 um, with the GDS, abstract, timing views at SS, TT and FF,
  netlist, SPEF and SDC for the functional, shift and capture modes.
* The hand-off document, the Tern-SA integration notes, with the placing of
  instances in a row, row ends, clocks, resets, AHB-Lite, test, power, the
  hold-buffer cost, the limits of the views and the known open items.
* The Tern-SA macro specification and the Tern-SA interface specification
  at one chain.
* The RTL, the reference model, the testbenches of both levels, the two
  protocol models and the project's own checks, with the flow that
  rebuilds every result from the committed files (README).

3 Files and checksums
=====================

``make release`` writes the package into ``build/release/``.
``views/`` holds the committed copies of the LEF, the Liberty files and the
SDC files, which sign-off holds to the ones just built, and
``views/manifest.tsv``, written by ``scripts/release.py`` in the release
run. The sizes and SHA-256 sums of the manifest are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - File
     - Bytes
     - SHA-256
   * - ``tern_sa.gds``
     - 105,813,924
     - ``22031b77f7dfed70f0630ffca09c95177c05924e13a185463e66a21eb7c60f4d``
   * - ``tern_sa.lef``
     - 103,953
     - ``9a4ff57f8452360c2ea22156e8ec5cc85dea61a35b95a6c2a9280c880952e9fa``
   * - ``tern_sa.v``
     - 17,444,264
     - ``6580d56ffa7d5a54cb2150b9f62d52c95d2c61e2c5aadd224fc72531a02f00d0``
   * - ``tern_sa_capture.sdc``
     - 95,003
     - ``4cf34fa9b0270f2bfb33cec51eff3069b2ee727fb7ade3013987b73c58dc75ef``
   * - ``tern_sa_ff.lib``
     - 962,752
     - ``80f13a78995fce1acde12ad5232e6a3b2175324c251a696dad8d544cb17e8b1a``
   * - ``tern_sa_ff.spef``
     - 101,116,577
     - ``26d45734ac44c4d6720d6aa60ce6b15d0d56aaaf13dd5bf27f0d2d37df5afdc6``
   * - ``tern_sa_func.sdc``
     - 288,260
     - ``413c1e611ce5ca98e3550816a9b3d96c0c1ac008e63b5a86383fbdf38c8d72e2``
   * - ``tern_sa_shift.sdc``
     - 94,997
     - ``4efb6775dc345dedf6c4bada97dc165005c12d58ce13de13df20926077589d02``
   * - ``tern_sa_ss.lib``
     - 964,308
     - ``61513bf98eba1ef555c3929b22de3bd6d4ecd80e55d72021609f7aca6d3e4e3a``
   * - ``tern_sa_ss.spef``
     - 101,116,577
     - ``26d45734ac44c4d6720d6aa60ce6b15d0d56aaaf13dd5bf27f0d2d37df5afdc6``
   * - ``tern_sa_tt.lib``
     - 963,362
     - ``d9122e48ef1db12a124414eb4c3b293332a0a044b1a1f3cd92a8c36aa40cd3a3``
   * - ``tern_sa_tt.spef``
     - 101,116,577
     - ``26d45734ac44c4d6720d6aa60ce6b15d0d56aaaf13dd5bf27f0d2d37df5afdc6``

The three SPEF files hold one extraction, because ASAP7 ships one set of
extraction rules, and their ``*DATE`` line is left empty, so they share one
checksum. Every checksum of the release run repeated those of
the same package built from the database of run R12 (E6): the flow is
deterministic at a fixed thread count, and the GDS of R13 is byte for byte
that of R12 (105,813,924 bytes, SHA-256 beginning 22031b77).

4 Known limits
==============

* The SRAMs are the platform's abstract models, with a typical corner only,
  so every figure that rests on an SRAM path is an estimate.
* About 16% of the placed cells are hold buffers, most of them on scan paths
  between registers of different clock gates. Every mode meets hold;
  recovering the area is not part of 1.0.
* drc ran on a draw of the die's windows, not on the whole die: with ten
  further seeds at tern_sa and five at tern_pair, 210 of tern_sa's 306
  windows and 488 of tern_pair's 722, with no marker (the run record,
  section 7).
* The open items of the README stand: the two ``tool:`` rows of
  ``tern_pair``, the scope of ``make reset_mix`` and the limits of the link
  model.
