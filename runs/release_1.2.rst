Release 1.2: make signoff from a clean checkout
===============================================

Release 1.2 is commit e7d9c7a. This record says how it was built and judged
in one invocation, what each run gave, and what was not run. The first
release run, of commit 48c251a, is at the end: one own check failed there on
a file that the run did not make, and the rule that makes it came after.

How it was run
--------------

A fresh clone of e7d9c7a, with ``build/`` a link to an empty folder, on this
project's 15-core, 47 GB machine. Every flow stage runs at
``NUM_THREADS=8``; each sign-off run has four jobs (``SIGNOFF_JOBS`` left at
its default).

One invocation, ``make -j 2 signoff SIGNOFF_ARGS=--release``, from
2026-12-26 09:58 UTC: exit 0 after 14,246 s (3 h 57 min). Nothing was run in
that build folder before it, and nothing stopped or restarted it. The CI
script ran on another clone, at a lower priority, from 1 h 1 min to 1 h
17 min into it, during the lane's post-route ECO, which took 2,125 s against
1,871 s in the run of 48c251a. The sign-off runs also took longer than in that
run (below); their results did not change.

Part times (s), from the stage logs and the files' times:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - part
     - time (s)
     - beside it
   * - lane flow, synthesis to filled GDS and views
     - 4,614
     - the patched sources of both releases and their synthesis (seconds, at
       the start)
   * - lane sign-off, ``signoff run signoff/sif_lane.toml --release``
     - 1,093
     - the top's flow
   * - top flow, floorplan to filled GDS and views
     - about 2,420
     - the lane's sign-off
   * - release 1.1's ECO stage, start database to views
     - about 480
     - the top's GDS, then its sign-off
   * - release 1.2's ECO stage, plan to views
     - about 230
     - the top's sign-off
   * - top sign-off, ``signoff run signoff/sif.toml --release``
     - 2,240
     - both ECO stages
   * - ``sif_eco1`` sign-off, ``signoff run signoff/sif_eco1.toml --release``
     - 2,109
     - release 1.0's own checks (``make -k checks``)
   * - ``sif_eco2`` sign-off, ``signoff run signoff/sif_eco2.toml --release``
     - 2,202
     - release 1.1's own checks (``make -k checks-eco1``, the mask list and
       the layer-difference script's test)
   * - release 1.2's own checks (``make -k checks-eco2``: release 1.1's
       abstract with antenna data, the release 1.0 and 1.1 digests and both
       mask lists among them)
     - 636
     -

Flow stage times (s): lane synthesis 20, floorplan 1, grid 5, placement 35,
tree 47, global route 83, detailed route 799, extraction 8, ECO 42, ECO route
1,385, post-route ECO 2,125, finish 17, views 110 (seven sessions); top
synthesis 13, floorplan 2, grid 28, placement 88, tree 299, global route 150,
detailed route 947, post-route ECO 726, finish 23, views 87 (seven
sessions).

Release 1.1's ECO stage made one edit and routed it in three rounds, with
the same held nets in its way as in release 1.1's record. Release 1.2's stage
made one edit and routed it in two rounds. From its log::

    ECO PLAN: 1 registers, 2 gates, 2 inputs, 0 pin moves
    ECO QUALIFY: u_config.request_sync feeds 18 cells of u_config, 13 inputs, 11 ends, 5 of them changed
    ECO QUALIFY: 1 solutions; taken: u_config/_062_ forced high while u_config.serve_ready is low, 4 pins move, 2 gates
    ECO: u_distributor.stream_throttled is spare_g18_1, from the earlier ECO
    ECO: u_config.status_word[5] is spare_g18_0, from the earlier ECO
    ECO: u_config.serve_ready clocked from clknet_leaf_26_clk_strip_west_4_net_regs, now 6 sinks
    ECO: u_config.serve_ready reset pin from net1900
    ECO: chain 9 enters the new flops from u_config/request_sync and leaves them into u_distributor/cleared$_DFFE_PN0P_
    ECO: u_config/_246_/B moves off u_config/_062_ onto eco2_qualified, now 1 loads
    ECO: u_config/_250_/D moves off u_config/_064_ onto eco2_qualified, now 2 loads
    ECO: u_config/_254_/D moves off u_config/_064_ onto eco2_qualified, now 3 loads
    ECO: u_config/_257_/B moves off u_config/_062_ onto eco2_qualified, now 4 loads
    ECO: swept 1 nets without loads: u_config/_064_
    ECO: 57 nets kept out of the reroute
    ECO: 5 spares used, 14 nets to route
    ECO ROUTE: 20693 nets held as special wiring, 14 to route
    ECO ROUTE: router reports 2 violations
    ECO ROUTE: held nets in the way, routed again next round: ['net4148']
    ECO ROUTE: 20692 nets held as special wiring, 15 to route
    ECO ROUTE: router reports 0 violations
    ECO ROUTE: clock nets routed again ['clknet_leaf_26_clk_strip_west_4_net_regs']
    ECO ROUTE: layers changed ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Via1', 'Via2', 'Via3']
    ECO FINISH: 424259 fill shapes removed on Metal1 Metal2 Metal3 Metal4

The end of the invocation's log::

    signoff run of sif_lane: exit 0
    signoff run of sif: exit 0
    signoff run of sif_eco1: exit 0
    signoff run of sif_eco2: exit 0
    own checks: exit 0
    own checks_eco1: exit 0
    own checks_eco2: exit 0
    make exit 0 after 14246 s

No ``--record`` run was made on this build, since the command refuses
``--record`` with ``--release``. The rows in ``runs/signoff.csv`` come from
the earlier whole runs with ``--record``: the lane, the top and ``sif_eco1``
as in release 1.1's record, and ``sif_eco2`` on release 1.1's build folder
as in ``runs/sif_eco2.rst``. Each release run's record check passes
against them (15 items in the lane, 16 at the top, 16 at ``sif_eco1`` and 16
at ``sif_eco2``). Every figure in the four release reports, the RTL
simulation time aside, equals the figure of the release run of 48c251a: 87
of 87 in the lane, 98 of 98 at the top, 103 of 103 at ``sif_eco1`` and 103
of 103 at ``sif_eco2``; the 103 of ``sif_eco2`` also equal those of the
``--record`` run that wrote its rows.

The clean build against the earlier ones
----------------------------------------

Release 1.0's and 1.1's databases, netlists, abstracts, Liberty views and
release 1.1's used-spare list equal the 24 digests of release 1.1's record
(``scripts/release_1.1.digests``: lane final database 44d0d845c01d4db9, 1.0's
top a635a718e05754a2, 1.1's top 85974e073bede8dd, with their netlists,
views and the ECO's synthesis, start and routed databases): the digest
check in release 1.2's own checks passed (``PASS digests: 24 files of build
equal scripts/release_1.1.digests``). Release 1.2's files equal those of
the ``--record`` run's build folder and of the release run of 48c251a
(SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - file of ``sif_eco2``
     - digest
   * - synthesized netlist
     - 99cd4eed71df8331
   * - plan
     - 639293eb8cf5ecfd
   * - routed ECO database
     - a8ff36f903e7b670
   * - final database
     - ef18bd9cb43f0c18
   * - final netlist
     - 2f30c878fbe6b887
   * - used spares list
     - 17bc4c436f29c36f

Its abstract and its three Liberty views are the same files too.
``scripts/gds_layers_diff.py`` finds no layer in which this build's GDS of
release 1.2 differs from that of the ``--record`` run's build folder or from
that of the release run of 48c251a (``LAYERS DIFFER: 0`` each); the files
differ only in header dates.

Sign-off, ``sif_eco2`` (excerpt of the log)
-------------------------------------------

::

    PASS  equiv        6 of 6 items passed, 146 s
    PASS  frozen       10 of 10 items passed, 170 s
    PASS  crossings    10 of 10 items passed, 179 s
    PASS  slack        60 of 60 items passed, 345 s
    PASS  bench        16 of 16 items passed, 385 s
    PASS  rtl          6 of 6 items passed, 1019 s
    PASS  gatesim      24 of 24 items passed, 1098 s
    PASS  lvs          11 of 11 items passed, 1232 s
    PASS  mutants      2 of 2 items passed, 1832 s
    PASS  drc          3 of 3 items passed, 2202 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sif_eco2: 32 passed; not applicable: rebuilt, faults

The lane's run ended ``SIGNOFF PASS sif_lane: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` (1,093 s), the top's ``SIGNOFF PASS sif: 31
passed; not applicable: frozen, rebuilt, faults`` (2,240 s) and
``sif_eco1``'s ``SIGNOFF PASS sif_eco1: 32 passed; not applicable: rebuilt,
faults`` (2,109 s).

Figures
-------

Sign-off's setup figure for a mode and corner is the worst of its setup and
recovery checks. The other levels' figures are those of release 1.1's
record, figure for figure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 top ``sif_eco2``
   * - setup, func and bist (slow / typ / fast, ns)
     - +0.032 / +1.907 / +2.869 (slow: ``echo_tuser`` to ``spare_g18_1/D``)
   * - setup and recovery, shift (slow / typ / fast, ns)
     - +2.459 / +4.485 / +5.647
   * - hold, func and bist (slow / typ / fast, ns)
     - +0.139 / +0.057 / +0.010 (``spare_g18_1/Q`` to ``spare_g18_0/SCD``)
   * - hold, shift (slow / typ / fast, ns)
     - +0.140 / +0.057 / +0.010
   * - TNS, every mode and corner
     - 0
   * - DRC, LVS, antennas
     - 0, clean, 0
   * - IR drop, power at typical
     - 0.30%, 198.17 mW
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 17

Own checks of release 1.2 (excerpt of the log)
----------------------------------------------

::

    PASS flat_timing func slow: setup WNS 0.032 ns, TNS 0.000 ns; hold WNS 0.139 ns, TNS 0.000 ns
    PASS flat_timing shift slow: setup WNS 0.898 ns, TNS 0.000 ns; hold WNS 0.140 ns, TNS 0.000 ns
    PASS flat_timing bist fast: setup WNS 2.869 ns, TNS 0.000 ns; hold WNS 0.010 ns, TNS 0.000 ns
    PASS clock_tree: insertion 3.518 ns from clk (limit 5.1), ... spread 0.664 ns (limit 0.7)
    PASS clock_tree: insertion 1.536 ns from ring_clk (limit 5.1), spread 0.032 ns (limit 0.7)
    PASS decap_share: 29.85% of row area (limit 3.0%), ...
    PASS spares: 3.11% of cell area (limit 1.5%), 0 untied inputs, farthest flop 120.8 um from a group (limit 150)
    PASS spares_empty_eco2: with no used spares the spare check fails on untied inputs of the spares in build/sif_eco2/spares_used.txt
    PASS tm2_spacing: smallest spacing 5.000 um (at least 5 um)
    PASS bist_netlist: 19 runs, no fail bit without a fault, each stuck cell reported in its macro alone, BIST_EN 5,124 cycles with 5,120 operations at every macro
    PASS xcheck: no control output unknown at 1718 core and 373 ring clock edges
    PASS scan_shift: 10 chains, 15282 flops, every pattern arrived intact
    PASS antenna_lef: build/sif_eco1/sif_antenna.lef equals build/sif_eco1/sif.lef without its antenna lines, 198 signal pins carry antenna data (151 with gate area), read back without new messages
    PASS digests: 24 files of build equal scripts/release_1.1.digests
    PASS clock_nets: 6 sinks on 1 nets, old sinks moved by +0.007 ns at most (limit 0.020)

Both mask lists list ten layers: Metal1 to Metal4 drawing, Via1 to Via3 and
the fill of Metal2 to Metal4, against release 1.1's GDS and against release
1.0's. Release 1.0's own checks (21) and release 1.1's all passed, with the
figures of release 1.1's record. The two spare checks with the used list
emptied are meant to fail, and their ``FAIL spares`` lines (21 and 32 untied
inputs) are what the tests ``spares_empty_eco1`` and ``spares_empty_eco2``
pass on.

Hand-off set
------------

``make build/sif_eco2/sif_antenna.lef`` and then ``make handoff-1.2`` in the
same clone, after the run, built release 1.2's set in ``build/handoff_1.2``
(21 files, the lane's views those of release 1.1's set) and every read-back
passed::

    PASS handoff manifest: 6 constraint files as build/signoff/sif_eco2 read them
    PASS handoff sdc func: build/handoff_1.2/sif_func.sdc
    PASS handoff sdc shift: build/handoff_1.2/sif_shift.sdc
    PASS handoff sdc bist: build/handoff_1.2/sif_bist.sdc
    PASS handoff timing func slow
    PASS handoff timing shift typ
    PASS handoff timing bist fast
    PASS handoff gds: build/handoff_1.2/sif_lane.gds
    PASS handoff gds: build/handoff_1.2/sif.gds
    PASS handoff abstracts: sif_lane, sif at slow, typ, fast
    PASS antenna_lef: build/handoff_1.2/sif.lef equals /work/corncrake-1.2b/build/sif_eco2/sif.lef without its antenna lines, 198 signal pins carry antenna data (151 with gate area), read back without new messages
    PASS handoff manifest: 21 files in build/handoff_1.2

The manifest names commit e7d9c7a with a clean tree and the release runs of
the lane and of ``sif_eco2`` (SIGNOFF PASS). The top's GDS in the set has
SHA-256 b3f142b0c9d5bc02, which carries this build's header dates.

The stricter antenna deck
-------------------------

The kit's antenna deck made stricter, as in the earlier records (a driver
counts as a diode only on the layers that join it, and a diode only where it
joins at that layer), was run by hand on release 1.1's build folder's GDS of
release 1.2 (``build/sif_eco2/final.gds``, lanes merged; klayout, 1,393 s,
exit 0), before both release runs. Its report has 31 categories and no
item. This build's GDS of release 1.2 has no layer that differs from that
one (``scripts/gds_layers_diff.py``, ``LAYERS DIFFER: 0``), so the deck was
not run again. It is no part of sign-off or of ``make signoff``.

What was not run
----------------

- The release runs list no ``[[fault]]`` and no ``[[rebuilt]]`` view, so
  sign-off's faults and rebuilt checks had nothing to judge (N/A); the lane's
  levels check has no hardened block below it, and the lane and release
  1.0's top have no ``[frozen]`` layout.
- ``make handoff`` and ``make handoff-1.1`` (the sets of releases 1.0 and
  1.1) were not run on this build; their records give their runs.
- Flat timing, the own check, runs at slow and fast only; typical is timed
  at each level by sign-off.
- CI runs the function checks (both patched copies among them), the lane to
  placement and the early runs, not this release run. ``.ci/run`` on a clean
  clone of e7d9c7a with an empty ``HOME``, beside this run at a lower
  priority, passed in 951 s.
- The ring's assertion cannot be made to fail at the ports at the specified
  clocks and reset length (see ``runs/sif_eco2.rst``).
- The weaknesses that the README lists stay as they are: the thin margins of
  release 1.1's paths (setup +0.032 ns, hold +0.010 ns in release 1.2), the
  corridor repeater pitch (worst segment 494 fF of 600), the two repair
  commands that stop on dont_touch nets, and the simulator workaround in the
  netlist BIST run.

The first release run, of 48c251a
---------------------------------

The same invocation on a fresh clone of 48c251a with an empty build folder,
from 2026-12-26 06:10 UTC, exited 2 after 12,549 s (3 h 29 min). Every
sign-off run passed (sif_lane 1,035 s, sif 1,873 s, sif_eco1 1,791 s,
sif_eco2 1,925 s) with the figures above, and every own check passed but
the new digest check, ``checks-digests-1.1``::

    sif_eco1/sif_antenna.lef: missing
    FAIL digests: 1 of 24 files of build differ from scripts/release_1.1.digests

Release 1.1's record lists that abstract, which only ``make handoff-1.1``
made after release 1.1's run; ``make signoff`` did not make it, and the other
23 files equalled their digests. With it made in the same build, the check
passed on all 24. Commit ba0e3d0 makes the check's rule build that file
first (``scripts/checks_eco2.mk``), and the run of e7d9c7a above is the
first whole invocation with that rule.
