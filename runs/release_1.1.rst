Release 1.1: make signoff from a clean checkout
===============================================

Release 1.1 is commit 0e06658. This record says how it was built and judged
in one invocation, what each run gave, and what was not run.

How it was run
--------------

A fresh clone of 0e06658, with ``build/`` a link to an empty folder, on this
project's 15-core, 47 GB machine. Every flow stage runs at
``NUM_THREADS=8``; each sign-off run has four jobs (``SIGNOFF_JOBS`` left at
its default).

One invocation, ``make -j 2 signoff SIGNOFF_ARGS=--release``, from
2026-12-25 23:22 UTC: exit 0 after 10,398 s (2 h 53 min). Nothing was run in
that build folder before it, and nothing stopped or restarted it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - part
     - time (s)
     - beside it
   * - lane flow, synthesis to filled GDS and views
     - 4,037
     - the patched sources and their synthesis (about 10 s, at the start)
   * - lane sign-off, ``signoff run signoff/sif_lane.toml --release``
     - 1,106
     - the top's flow
   * - top flow, floorplan to filled GDS and views
     - 2,085
     - the lane's sign-off, then the ECO stage once the top's final
       database existed
   * - ECO stage, start database to filled GDS and views
     - 400
     - the top's sign-off
   * - top sign-off, ``signoff run signoff/sif.toml --release``
     - 1,831
     - the ECO stage
   * - ECO sign-off, ``signoff run signoff/sif_eco1.toml --release``
     - 1,912
     - release 1.0's own checks (``make -k checks``, 890 s)
   * - release 1.1's own checks (``make -k checks-eco1``, the mask list and
       the layer-difference script's test)
     - 423
     -

Flow stage times (s): lane synthesis 17, floorplan 2, grid 4, placement 33,
tree 41, global route 63, detailed route 772, extraction 7, ECO 39, ECO route
1,218, post-route ECO 1,766, finish 16, views 98 (seven sessions); top
synthesis 11, floorplan 2, grid 22, placement 80, tree 279, global route 140,
detailed route 872, post-route ECO 641, finish 18, views 72 (seven sessions).

The ECO stage made one edit and routed it in three rounds. The first round
left 11 router violations on six held nets in its way
(``clknet_4_7__leaf_u_config/config_clk``, ``long_net_357978``, ``net128``,
``net3185``, ``u_distributor/_0337_``, ``u_ring/shifter[19]``), all within
Metal1 to Metal4, so they were routed with the changed nets in the second
round, which left one (``net3462``); the third round reported none. From the
stage's log::

    ECO PLAN: 2 registers, 6 gates, 5 inputs, 1 pin moves
    ECO: u_distributor.stream_throttled clocked from clknet_leaf_26_clk_strip_west_4_net_regs, now 5 sinks
    ECO: u_config.status_word[5] clocked from clknet_4_9__leaf_u_config\/status_clk, now 6 sinks
    ECO: chain 9 enters the new flops from u_distributor/sample_count\[3\] and leaves them into u_distributor/sample_count\[2\]$_DFFE_PN0P_
    ECO: u_ring/_712_/B moves onto u_config.status_word[5]
    ECO: 8 spares used, 23 nets to route
    ECO ROUTE: 20673 nets held as special wiring, 30 to route
    ECO ROUTE: router reports 0 violations
    ECO ROUTE: layers changed ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Via1', 'Via2', 'Via3']
    JUMPER: net4045 into u_image_out/memory_hold_49246/A: Metal3 run of 105.12 um cut 0.96 um from the gate, bridged on Metal4 from x 6447.84 to 6448.80 um
    ECO FINISH: 424519 fill shapes removed on Metal1 Metal2 Metal3 Metal4

The end of the invocation's log::

    signoff run of sif_lane: exit 0
    signoff run of sif: exit 0
    signoff run of sif_eco1: exit 0
    own checks: exit 0
    own checks_eco1: exit 0

No ``--record`` run was made on this build, since the command refuses
``--record`` with ``--release``. The rows in ``runs/signoff.csv`` come from
the earlier whole runs with ``--record`` (the lane and the top as in release
1.0's record, ``sif_eco1`` on release 1.0's build folder as in
``runs/sif_eco1.rst``). Each release run's record check passes against them
(15 items in the lane, 16 at the top and 16 at ``sif_eco1``), and every
figure in the three release reports, the RTL simulation time aside, equals
the figure in the report that wrote those rows: 87 of 87 in the lane, 98 of
98 at the top, 103 of 103 at ``sif_eco1``.

The clean build against the earlier ones
----------------------------------------

The clean build gave the same files as release 1.0's release build and the
ECO made on it (SHA-256, first 16 digits, equal in both builds):

.. list-table::
   :header-rows: 1

   * - file
     - lane ``sif_lane``
     - top ``sif`` (1.0)
     - ECO ``sif_eco1`` (1.1)
   * - synthesized netlist
     -
     -
     - 8f4d4341147bcb8f
   * - start database (1.0's top with the lane's antenna data)
     -
     -
     - 55c4b8ff2e40bf04
   * - routed ECO database
     -
     -
     - 88dd126de6a71e75
   * - final database
     - 44d0d845c01d4db9
     - a635a718e05754a2
     - 85974e073bede8dd
   * - final netlist
     - 0c8ab9205eda2c3f
     - e1a4f948c6f640d5
     - 6dcdee3a95b38188
   * - LEF abstract
     - 72ef762da7bfc096
     - 50150587c1bc3846
     - 50150587c1bc3846
   * - LEF with antenna data
     - 9fc95a8ccfa478b7
     -
     - 1d493cc850b77fd5
   * - Liberty, slow
     - 91b6e966f2c4359d
     - 6dee3c82ad028e26
     - e09d4b725a867d72
   * - Liberty, typical
     - 34304bf1d3e18c60
     - 82af13617ceee968
     - da7cbfd8df96423e
   * - Liberty, fast
     - 32b70eb0201b2000
     - 9d5165d1cfcca4da
     - 5031acb765dbf5b6
   * - used spares list
     -
     -
     - 0bd5f991ad83095e

The ECO's plain LEF abstract equals release 1.0's: the ECO changes no pin,
no outline and no obstruction of the abstract. ``scripts/gds_layers_diff.py``
finds no layer in which the clean build's GDS of each level differs from the
earlier build's (``LAYERS DIFFER: 0`` for the lane, 1.0's top and 1.1's top);
the files differ only in the dates of their library and structure headers.

Sign-off, ``sif_eco1`` (excerpt of the log)
-------------------------------------------

::

    signoff 1.6d: sif_eco1 (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  placement    3 of 3 items passed, 62 s
    PASS  crossings    10 of 10 items passed, 123 s
    PASS  grid         7 of 7 items passed, 149 s
    PASS  frozen       10 of 10 items passed, 173 s
    PASS  antenna      1 of 1 items passed, 260 s
    PASS  bench        16 of 16 items passed, 321 s
    PASS  parasitics   3 of 3 items passed, 392 s
    PASS  equiv        6 of 6 items passed, 406 s
    PASS  electrical   28 of 28 items passed, 489 s
    PASS  slack        60 of 60 items passed, 530 s
    PASS  corners      15 of 15 items passed, 530 s
    PASS  coverage     4 of 4 items passed, 623 s
    PASS  routing      6 of 6 items passed, 628 s
    PASS  power        4 of 4 items passed, 631 s
    PASS  constrained  26 of 26 items passed, 642 s
    PASS  clocks       24 of 24 items passed, 642 s
    PASS  exceptions   3 of 3 items passed, 642 s
    PASS  sdc          33 of 33 items passed, 642 s
    PASS  ir           2 of 2 items passed, 743 s
    PASS  lvs          11 of 11 items passed, 888 s
    PASS  rtl          6 of 6 items passed, 1061 s
    PASS  macros       11 of 11 items passed, 1064 s
    PASS  gatesim      24 of 24 items passed, 1092 s
    PASS  mutants      2 of 2 items passed, 1772 s
    PASS  drc          3 of 3 items passed, 1912 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sif_eco1: 32 passed; not applicable: rebuilt, faults

The frozen check's items: base layers, pins, outline, placement, Metal5,
Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2, each with 0 changes;
cells added, removed, resized and moved 0 (the four goals), nets rerouted 35.
The antenna check reads the lane's annotated LEF and reports ``0 nets break
an antenna rule`` with no note.

The lane's run ended ``SIGNOFF PASS sif_lane: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` (1,106 s) and the top's ``SIGNOFF PASS sif:
31 passed; not applicable: frozen, rebuilt, faults`` (1,831 s), with the same
checks and item counts as in release 1.0's record.

Figures
-------

From the three release runs' reports and the own checks on their outputs.
Sign-off's setup figure for a mode and corner is the worst of its setup and
recovery checks; the setup check alone is given where it differs. The lane's
and release 1.0's top figures are those of release 1.0's record, figure for
figure.

.. list-table::
   :header-rows: 1

   * - figure
     - lane ``sif_lane``
     - release 1.0 top ``sif``
     - release 1.1 top ``sif_eco1``
   * - setup, func and bist (slow / typ / fast, ns)
     - +0.142 / +2.065 / +2.610
     - +0.194 / +1.907 / +2.870
     - +0.025 / +1.907 / +2.869 (slow: ``echo_tuser`` to the flag's D input)
   * - setup and recovery, shift (slow / typ / fast, ns)
     - +15.719 / +17.308 / +18.201
     - +2.467 / +4.491 / +5.651
     - +2.457 / +4.485 / +5.647 (setup alone +4.004 / +5.525 / +6.381)
   * - hold, every mode (slow / typ / fast, ns)
     - +0.190 / +0.111 / +0.049
     - +0.276 / +0.141 / +0.071
     - +0.129 / +0.050 / +0.006 (the scan hop from ``spare_g18_1`` to
       ``spare_g18_0``)
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - IR drop, power at typical
     - 0.079%, 47.19 mW
     - 0.30%, 198.15 mW
     - 0.30%, 198.16 mW
   * - flat timing, both levels (own check)
     -
     - setup +0.144 ns, hold +0.049 ns
     - setup +0.025 ns (func, bist, slow), hold +0.006 ns (fast); shift
       slow setup +0.896 ns
   * - clock insertion, spread (own check)
     - 2.060 ns, 0.310 ns
     - 3.518 ns, 0.664 ns; ``ring_clk`` 1.534 ns, 0.030 ns
     - 3.518 ns, 0.664 ns; ``ring_clk`` 1.536 ns, 0.032 ns
   * - decap, spares (own checks)
     - 24.39%; 2.01%, 137.1 um
     - 29.85%; 3.18%, 120.8 um
     - 29.85%; 3.13% unused, 120.8 um; the check fails with the used list
       emptied (``spares_empty_eco1``)
   * - TopMetal2 spacing (own check)
     -
     - 5.000 um
     - 5.000 um
   * - scan shift (own check)
     - 8 chains, 3,179 flops
     - 10 chains, 15,279 flops
     - 10 chains, 15,281 flops, chain 9 of 610
   * - memory BIST on the final netlists (own check)
     -
     - 19 runs pass
     - 19 runs pass, ``BIST_EN`` 5,124 cycles with 5,120 operations at
       every macro
   * - X check (own check)
     -
     - no control output unknown
     - no control output unknown at 1,718 core and 373 ring clock edges
       (patched RTL)
   * - mask list (own check)
     -
     -
     - Metal1, Metal2, Metal3, Metal4 drawing; Via1, Via2, Via3; Metal2,
       Metal3, Metal4 fill (10 layers); the script's own test lists nine
       layers, base layers among them, for one moved cell

Own checks of release 1.1 (excerpt of the log)
----------------------------------------------

::

    PASS flat_timing func slow: setup WNS 0.025 ns, TNS 0.000 ns; hold WNS 0.129 ns, TNS 0.000 ns
    PASS flat_timing func fast: setup WNS 2.869 ns, TNS 0.000 ns; hold WNS 0.006 ns, TNS 0.000 ns
    PASS flat_timing shift slow: setup WNS 0.896 ns, TNS 0.000 ns; hold WNS 0.129 ns, TNS 0.000 ns
    PASS flat_timing shift fast: setup WNS 5.142 ns, TNS 0.000 ns; hold WNS 0.006 ns, TNS 0.000 ns
    PASS flat_timing bist slow: setup WNS 0.025 ns, TNS 0.000 ns; hold WNS 0.129 ns, TNS 0.000 ns
    PASS flat_timing bist fast: setup WNS 2.869 ns, TNS 0.000 ns; hold WNS 0.006 ns, TNS 0.000 ns
    PASS clock_tree: insertion 3.518 ns from clk (limit 5.1), u_lane0 insertion 1.654 ns (limit 3.0), u_lane1 insertion 1.653 ns (limit 3.0), u_lane2 insertion 1.653 ns (limit 3.0), u_lane3 insertion 1.653 ns (limit 3.0), spread 0.664 ns (limit 0.7)
    PASS clock_tree: insertion 1.536 ns from ring_clk (limit 5.1), spread 0.032 ns (limit 0.7)
    PASS spares: 3.13% of cell area (limit 1.5%), 0 untied inputs, farthest flop 120.8 um from a group (limit 150)
    PASS decap_share: 29.85% of row area (limit 3.0%), 15% of it within 25 um of SRAM supply pins or clock trunk buffers
    PASS spares_empty_eco1: with no used spares the spare check fails on untied inputs of the spares in build/sif_eco1/spares_used.txt
    PASS tm2_spacing: smallest spacing 5.000 um (at least 5 um)
    PASS bist_netlist: 19 runs, no fail bit without a fault, each stuck cell reported in its macro alone, BIST_EN 5,124 cycles with 5,120 operations at every macro
    PASS xcheck: no control output unknown at 1718 core and 373 ring clock edges
    PASS scan_chains: 10 chains, 15281 flops
    PASS scan_shift: 10 chains, 15281 flops, every pattern arrived intact
    PASS gds_diff_test: LAYERS DIFFER: 9

Release 1.0's own checks in the same invocation gave, line for line, the
result lines of release 1.0's record (21 checks, all PASS), and each of
release 1.1's gave the same result line as on release 1.0's build folder
(``runs/sif_eco1.rst``).

Hand-off set
------------

``make eco1-views build/sif_eco1/sif_antenna.lef`` and then ``make
handoff-1.1`` in the same clone after the release run collected 21 files into
``build/handoff_1.1/`` and read each back; every step passed::

    PASS handoff manifest: 6 constraint files as build/signoff/sif_eco1 read them
    PASS handoff sdc func: build/handoff_1.1/sif_func.sdc
    PASS handoff sdc shift: build/handoff_1.1/sif_shift.sdc
    PASS handoff sdc bist: build/handoff_1.1/sif_bist.sdc
    PASS handoff timing func slow
    PASS handoff timing shift typ
    PASS handoff timing bist fast
    PASS handoff gds: build/handoff_1.1/sif_lane.gds
    PASS handoff gds: build/handoff_1.1/sif.gds
    PASS handoff abstracts: sif_lane, sif at slow, typ, fast
    PASS antenna_lef: build/handoff_1.1/sif_lane.lef equals /work/corncrake-1.1/build/sif_lane/sif_lane.lef without its antenna lines, 459 signal pins carry antenna data (238 with gate area), read back without new messages
    PASS antenna_lef: build/handoff_1.1/sif.lef equals /work/corncrake-1.1/build/sif_eco1/sif.lef without its antenna lines, 198 signal pins carry antenna data (151 with gate area), read back without new messages
    PASS handoff manifest: 21 files in build/handoff_1.1

The manifest names commit 0e06658 with a clean tree and the release runs of
the lane and of ``sif_eco1`` (SIGNOFF PASS). The top's GDS in the set has
SHA-256 ca52359426804098 and the lane's 20d8c8f5382b0b5e; these carry this
build's header dates.

The stricter antenna deck
-------------------------

The kit's antenna deck made stricter, as in release 1.0's record (a driver
counts as a diode only on the layers that join it, and a diode only where it
joins at that layer), was run by hand after the release run on this build's
GDS of release 1.1 (``build/sif_eco1/final.gds``, lanes merged; klayout,
1,141 s, exit 0). Its report has 31 categories and no item. It is no part of
sign-off or of ``make signoff``.

What was not run
----------------

- The release runs list no ``[[fault]]`` and no ``[[rebuilt]]`` view, so
  sign-off's faults and rebuilt checks had nothing to judge (N/A); only
  ``sif_eco1`` has a ``[frozen]`` layout, and the lane's levels check has no
  hardened block below it.
- ``make handoff`` (release 1.0's set) was not run on this build; release
  1.0's record gives its run.
- Flat timing, the own check, runs at slow and fast only; typical is timed
  at each level by sign-off.
- CI runs the function checks (release 1.1's patched sources among them), the
  lane to placement and the early runs, not this release run.
- The fault that release 1.1's testbench found (a status read cut by
  ``rst_n`` ten cycles after its update comes out one bit late) is in both
  releases and is not fixed; the bench does not judge bit 5 on such reads.
- The weaknesses that the README lists stay as they are: the thin margins of
  the ECO (setup +0.025 ns, hold +0.006 ns), the held ``config_clk`` leaf net
  that the ECO rerouted as a blocker, the corridor repeater pitch (worst
  segment 494 fF of 600), the two repair commands that stop on dont_touch
  nets, and the simulator workaround in the netlist BIST run.
