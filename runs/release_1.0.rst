Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit 131d827. This record says how it was built and
judged, what each run gave, and what was not run.

How it was run
--------------

A fresh clone of 131d827, with ``build/`` a link to an empty folder, on this
project's 15-core, 47 GB machine. Every flow stage runs at
``NUM_THREADS=8``.

First invocation, ``make -j 2 signoff SIGNOFF_ARGS="--release --record"
SIGNOFF_JOBS=3``, exit 2 after 7,768 s:

- The flow built both levels from nothing to filled GDS and views. Stage
  times (s): lane synthesis 19, floorplan 1, grid 4, placement 38, tree 51,
  global route 75, detailed route 917, extraction 9, ECO 44, ECO route 1,531,
  post-route ECO 2,283, finish 17, views 127 (seven sessions); top synthesis
  12, floorplan 2, grid 29, placement 96, tree 339, global route 173,
  detailed route 1,105, post-route ECO 780, finish 28, views 89.
- Both sign-off runs stopped at once with ``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``: the
  command takes ``--release`` and ``--record`` only in separate runs. The
  README now says so.
- The own checks then failed on the missing run folders, as a check that
  cannot run must; only ``tm2_spacing`` and ``xcheck``, which do not read a
  run folder, passed.

Second invocation, in the same clone on the same build, ``make -j 2 signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=3``, exit 0 after 4,298 s:

- No flow stage ran again: every stage's input hash was unchanged.
- ``signoff run signoff/sif_lane.toml --release``: SIGNOFF PASS in 1,410 s.
- ``signoff run signoff/sif.toml --release``: SIGNOFF PASS in 2,380 s.
- ``make -k checks``: all 21 checks pass, about 500 s.

No ``--record`` run was made on this build. The release runs' record check
passes against ``runs/signoff.csv`` (16 items at the top, 15 in the lane),
and every figure that both release runs report, run times aside, equals the
figure of the earlier whole runs that wrote those rows (99 figures at the
top, 88 in the lane).

The clean build against the earlier one
---------------------------------------

The earlier sign-off runs were made on builds put together stage by stage.
The clean build gave the same files (SHA-256, first 16 digits; the same in
both builds):

.. list-table::
   :header-rows: 1

   * - file
     - lane ``sif_lane``
     - top ``sif``
   * - final database
     - 44d0d845c01d4db9
     - a635a718e05754a2
   * - final netlist
     - 0c8ab9205eda2c3f
     - e1a4f948c6f640d5
   * - LEF abstract
     - 72ef762da7bfc096
     - 50150587c1bc3846
   * - Liberty, slow
     - 91b6e966f2c4359d
     - 6dee3c82ad028e26
   * - Liberty, typical
     - 34304bf1d3e18c60
     - 82af13617ceee968
   * - Liberty, fast
     - 32b70eb0201b2000
     - 9d5165d1cfcca4da

The two builds' GDS files differ only in the dates that each library and
structure header holds (244 BGNLIB and BGNSTR records in the lane, 381 at
the top, compared record by record); every other record is equal.

Sign-off, lane (excerpt of the log)
-----------------------------------

::

    signoff 1.6d: sif_lane (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  lvs          10 of 10 items passed, 480 s
    PASS  bench        15 of 15 items passed, 586 s
    PASS  power        3 of 3 items passed, 617 s
    PASS  electrical   28 of 28 items passed, 676 s
    PASS  slack        63 of 63 items passed, 676 s
    PASS  routing      6 of 6 items passed, 822 s
    PASS  rtl          6 of 6 items passed, 831 s
    PASS  drc          3 of 3 items passed, 1037 s
    PASS  clocks       15 of 15 items passed, 1068 s
    PASS  sdc          29 of 29 items passed, 1069 s
    PASS  ir           2 of 2 items passed, 1077 s
    PASS  gatesim      24 of 24 items passed, 1259 s
    PASS  mutants      2 of 2 items passed, 1410 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS sif_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off, top (excerpt of the log)
----------------------------------

::

    signoff 1.6d: sif (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  crossings    10 of 10 items passed, 132 s
    PASS  electrical   28 of 28 items passed, 587 s
    PASS  slack        60 of 60 items passed, 590 s
    PASS  power        4 of 4 items passed, 592 s
    PASS  clocks       24 of 24 items passed, 863 s
    PASS  sdc          33 of 33 items passed, 863 s
    PASS  ir           2 of 2 items passed, 1108 s
    PASS  bench        16 of 16 items passed, 1110 s
    PASS  macros       11 of 11 items passed, 1128 s
    PASS  lvs          11 of 11 items passed, 1315 s
    PASS  rtl          6 of 6 items passed, 1426 s
    PASS  gatesim      24 of 24 items passed, 1440 s
    PASS  drc          3 of 3 items passed, 2338 s
    PASS  mutants      2 of 2 items passed, 2380 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sif: 31 passed; not applicable: frozen, rebuilt, faults

Figures
-------

From the two release runs' reports and the own checks on their outputs.
Sign-off's setup figure for a mode and corner is the worst of its setup and
recovery checks; the setup check alone is given where it differs.

.. list-table::
   :header-rows: 1

   * - figure
     - lane ``sif_lane``
     - top ``sif``
   * - die (um)
     - 1,440.00 x 1,402.38 (2,019,427 um²)
     - 7,041.60 x 1,587.60 (11,179,244 um²)
   * - placed instances, cell area
     - 31,504, 500,402 um²
     - 21,796, 371,836 um²
   * - setup, func and bist (slow / typ / fast, ns)
     - +0.142 / +2.065 / +2.610
     - +0.194 / +1.907 / +2.870
   * - setup and recovery, shift (slow / typ / fast, ns)
     - +15.719 / +17.308 / +18.201 (setup alone +16.275 / +17.676 / +18.437)
     - +2.467 / +4.491 / +5.651, a recovery check from ``rst_n`` (setup alone +4.013 / +5.531 / +6.384)
   * - hold (slow / typ / fast, ns)
     - +0.190 / +0.111 / +0.049
     - +0.276 / +0.141 / +0.071
   * - TNS, every mode and corner
     - 0
     - 0
   * - DRC, LVS, antennas, router
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - IR drop
     - 0.079% (0.95 mV)
     - 0.30% (3.58 mV)
   * - power, workload at typical
     - 47.19 mW
     - 198.15 mW (four lanes included)
   * - flat timing, both levels (own check)
     -
     - setup +0.144 ns (func, bist, slow), hold +0.049 ns (fast)
   * - clock insertion, spread (own check)
     - 2.060 ns, 0.310 ns
     - 3.518 ns flat (1.653 to 1.654 ns inside each lane), 0.664 ns; ``ring_clk`` 1.534 ns, 0.030 ns
   * - utilization (own check)
     - 54.75%
     -
   * - decap, spares (own checks)
     - 24.39%; 2.01%, farthest flop 137.1 um
     - 29.85%; 3.18%, farthest flop 120.8 um
   * - TopMetal2 spacing (own check)
     -
     - 5.000 um
   * - scan shift (own check)
     - 8 chains, 3,179 flops
     - 10 chains, 15,279 flops
   * - memory BIST on both final netlists (own check)
     -
     - 19 runs pass, each of 18 stuck cells reported in its own macro alone, ``BIST_EN`` 5,124 cycles with 5,120 operations at every macro
   * - X check (own check)
     -
     - no control output unknown at 1,718 core and 373 ring clock edges

Own checks (excerpt of the log)
-------------------------------

::

    PASS utilization: 54.75% (30838 cells 490534 um2, macros 602601 um2, core 1431.36 x 1394.82 um, die 1440.00 x 1402.38 um)
    PASS flat_timing func slow: setup WNS 0.144 ns, TNS 0.000 ns; hold WNS 0.190 ns, TNS 0.000 ns
    PASS flat_timing func fast: setup WNS 2.870 ns, TNS 0.000 ns; hold WNS 0.049 ns, TNS 0.000 ns
    PASS flat_timing shift slow: setup WNS 0.906 ns, TNS 0.000 ns; hold WNS 0.190 ns, TNS 0.000 ns
    PASS flat_timing shift fast: setup WNS 5.146 ns, TNS 0.000 ns; hold WNS 0.049 ns, TNS 0.000 ns
    PASS flat_timing bist slow: setup WNS 0.144 ns, TNS 0.000 ns; hold WNS 0.190 ns, TNS 0.000 ns
    PASS flat_timing bist fast: setup WNS 2.870 ns, TNS 0.000 ns; hold WNS 0.049 ns, TNS 0.000 ns
    PASS clock_tree: insertion 2.060 ns from clk (limit 3.0), spread 0.310 ns (limit 0.7)
    PASS clock_tree: insertion 3.518 ns from clk (limit 5.1), u_lane0 insertion 1.654 ns (limit 3.0), u_lane1 insertion 1.653 ns (limit 3.0), u_lane2 insertion 1.653 ns (limit 3.0), u_lane3 insertion 1.653 ns (limit 3.0), spread 0.664 ns (limit 0.7)
    PASS decap_share: 24.39% of row area (limit 3.0%), 24% of it within 25 um of SRAM supply pins or clock trunk buffers
    PASS decap_share: 29.85% of row area (limit 3.0%), 15% of it within 25 um of SRAM supply pins or clock trunk buffers
    PASS spares: 2.01% of cell area (limit 1.5%), 0 untied inputs, farthest flop 137.1 um from a group (limit 150)
    PASS spares: 3.18% of cell area (limit 1.5%), 0 untied inputs, farthest flop 120.8 um from a group (limit 150)
    PASS clock_tree: insertion 1.534 ns from ring_clk (limit 5.1), spread 0.030 ns (limit 0.7)
    PASS tm2_spacing: smallest spacing 5.000 um (at least 5 um)
    PASS scan_chains: 8 chains, 3179 flops
    PASS scan_shift: 8 chains, 3179 flops, every pattern arrived intact
    PASS xcheck: no control output unknown at 1718 core and 373 ring clock edges
    PASS scan_chains: 10 chains, 15279 flops
    PASS scan_shift: 10 chains, 15279 flops, every pattern arrived intact
    PASS bist_netlist: 19 runs, no fail bit without a fault, each stuck cell reported in its macro alone, BIST_EN 5,124 cycles with 5,120 operations at every macro
    signoff run of sif_lane: exit 0
    signoff run of sif: exit 0

Hand-off set
------------

``make handoff`` in the same clone after the release run collected 21 files
into ``build/handoff/`` in about two minutes and read each back; every step
passed::

    PASS handoff manifest: 6 constraint files as build/signoff/sif read them
    PASS handoff sdc func: build/handoff/sif_func.sdc
    PASS handoff sdc shift: build/handoff/sif_shift.sdc
    PASS handoff sdc bist: build/handoff/sif_bist.sdc
    PASS handoff timing func slow
    PASS handoff timing shift typ
    PASS handoff timing bist fast
    PASS handoff gds: build/handoff/sif_lane.gds
    PASS handoff gds: build/handoff/sif.gds
    PASS handoff abstracts: sif_lane, sif at slow, typ, fast
    PASS handoff manifest: 21 files in build/handoff

The manifest names commit 131d827 with a clean tree and both release runs
(SIGNOFF PASS). The top's GDS in the set has SHA-256 169f39b69155f516 and the
lane's c93ea39d8ef54c8f; these carry this build's header dates.

What was not run
----------------

- No single invocation of ``make signoff`` went from an empty build folder
  to PASS: the one that passed ran on the build that the invocation before
  it had made from the same clean checkout. One uninterrupted run would take
  about 2 h 55 min on this machine (lane flow, then the top's flow beside
  the lane's sign-off, the top's sign-off and the own checks).
- The release runs list no ``[[fault]]``, no ``[[rebuilt]]`` view and no
  ``[frozen]`` layout, so sign-off's faults, rebuilt and frozen checks had
  nothing to judge (N/A), and the lane's levels check has no hardened block
  below it.
- Flat timing, the own check, runs at slow and fast only; typical is timed
  at each level by sign-off.
- The kit's stricter antenna deck is no part of the release run. It was run
  once by hand after it on the release top's GDS (lanes merged): the kit's
  antenna deck with the driver counted as a diode only on the layers that
  join it, and a diode only where it joins at that layer (klayout, 1,169 s).
  It flags one net, and nothing in the lanes: ``net4045`` into the input of
  the hold delay cell ``u_image_out/memory_hold_49246`` in the image store,
  whose driver joins only through a higher metal, with a cumulative ratio of
  200.6 to Metal3 against 200 (Metal1 3.9, Metal2 3.6, Metal3 193.1). This
  stays as it is in release 1.0 and is listed in the README; a diode beside
  that cell would change the layout.
- CI runs the function checks, the lane to placement and the early runs,
  not this release run (it takes about three and a half hours on this
  machine).
- The weaknesses that the README lists stay as they are: the corridor
  repeater pitch (worst segment 494 fF of 600), the two repair commands that
  stop on dont_touch nets, and the simulator workaround in the netlist BIST
  run.
