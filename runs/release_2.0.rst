Release 2.0: make signoff from a clean checkout
===============================================

Release 2.0 is commit dccbc4d. This record says how it was built and judged
in one invocation, what each run gave, how the hand-off sets were made, and
what was not run.

How it was run
--------------

A fresh clone of dccbc4d, with ``build/`` a link to an empty folder, on this
project's 15-core, 47 GB machine. Every flow stage runs at
``NUM_THREADS=8``; each sign-off run has four jobs (``SIGNOFF_JOBS`` left at
its default).

One invocation, ``make -j 2 signoff SIGNOFF_ARGS=--release``, from
2026-12-27 06:55 UTC: exit 0 after 8,091 s (2 h 15 min). Nothing was run in
that build folder before it, and nothing stopped or restarted it. Beside it,
on other clones and folders: the CI script on a clone of dccbc4d at a lower
priority, with an empty ``HOME`` (passed in about 10 minutes, during the
lane's detailed route; a first attempt with the whole environment cleared
stopped at once on the unset ``FLOW_HOME``), and the stricter antenna deck on
copies of the lane's and the top's GDS (below).

Part times, from the stage logs and the files' times:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - part
     - time (s)
     - beside it
   * - lane flow, synthesis to filled GDS and views
     - 3,595
     - the top's synthesis (seconds, at the start)
   * - lane sign-off, ``signoff run signoff/sif_lane.toml --release``
     - 916
     - the top's flow
   * - top flow, floorplan to filled GDS and views
     - about 1,795
     - the lane's sign-off
   * - top sign-off, ``signoff run signoff/sif.toml --release``
     - 2,005
     -
   * - own checks (``make -k checks``)
     - 694
     -

Flow stage times (s): lane synthesis 16, floorplan 2, grid 5, placement 73,
tree 95, global route 170, detailed route 766, extraction 5, ECO 37, ECO
route 1,060, post-route ECO 1,314, finish 11, views 69 (seven sessions); top
synthesis 9, floorplan 1, grid 21, placement 79, tree 251, global route 58,
detailed route 734, post-route ECO 533, finish 15, views 67 (seven
sessions).

The end of the invocation's log::

    signoff run of sif_lane: exit 0
    signoff run of sif: exit 0
    own checks: exit 0

No ``--record`` run was made on this build, since the command refuses
``--record`` with ``--release``. The rows in ``runs/signoff.csv`` come from
release 2.0's second pass (``runs/second_pass_2.0.rst``), and each release
run's record check passes against them (15 items in the lane, 16 at the top).
Every figure of those rows equals the release run's to six significant
digits: 13 of 13 in the lane and 14 of 14 at the top. The global-route slack
of the lane (−0.418 ns before the later repairs) is the second pass's too.
The second pass's build folder was lost with a replaced machine, so its
databases could not be compared file by file with this build's.

Sign-off (excerpts of the log)
------------------------------

::

    PASS  placement    3 of 3 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  antenna      1 of 1 items passed, 250 s
    PASS  lvs          10 of 10 items passed, 378 s
    PASS  electrical   28 of 28 items passed, 393 s
    PASS  slack        63 of 63 items passed, 393 s
    PASS  drc          3 of 3 items passed, 719 s
    PASS  clocks       15 of 15 items passed, 747 s
    PASS  gatesim      24 of 24 items passed, 812 s
    PASS  mutants      2 of 2 items passed, 912 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS sif_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    PASS  antenna      1 of 1 items passed, 198 s
    PASS  electrical   28 of 28 items passed, 572 s
    PASS  slack        60 of 60 items passed, 577 s
    PASS  lvs          11 of 11 items passed, 845 s
    PASS  clocks       24 of 24 items passed, 867 s
    PASS  ir           2 of 2 items passed, 951 s
    PASS  gatesim      24 of 24 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1720 s
    PASS  drc          3 of 3 items passed, 2000 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sif: 31 passed; not applicable: frozen, rebuilt, faults

The top's DRC run notes that the kit's extra rules were not run, since the
release has over 10,000 cells, and that the lane and the image memories are
black boxes there (the lane passed in its own run). The mutant runs list the
survivors that the README names.

Figures
-------

Sign-off's setup figure for a mode and corner is the worst of its setup and
recovery checks. Slack figures are slow / typical / fast.

.. list-table::
   :header-rows: 1

   * - figure
     - lane ``sif_lane``
     - top ``sif``
   * - setup, func and bist (ns)
     - +0.191 / +1.360 / +1.911
     - +0.120 / +1.607 / +2.463
   * - setup, shift (ns)
     - +16.531 / +17.788 / +18.496
     - +2.877 / +4.703 / +5.746
   * - hold, func and bist (ns)
     - +0.244 / +0.146 / +0.056
     - +0.246 / +0.128 / +0.067
   * - TNS, every mode and corner
     - 0
     - 0
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - IR drop, power at typical
     - 0.089%, 51.58 mW
     - 0.306%, 216.35 mW (four lanes included)
   * - placed instances, cell area (um²)
     - 31,569, 503,908
     - 22,075, 379,424

Own checks (excerpt of the log)
-------------------------------

::

    PASS utilization: 54.93% (30903 cells 494039 um2, macros 602601 um2, core 1431.36 x 1394.82 um, die 1440.00 x 1402.38 um)
    PASS flat_timing func slow: setup WNS 0.120 ns, TNS 0.000 ns; hold WNS 0.246 ns, TNS 0.000 ns
    PASS flat_timing shift slow: setup WNS 1.935 ns, TNS 0.000 ns; hold WNS 0.246 ns, TNS 0.000 ns
    PASS flat_timing bist fast: setup WNS 2.463 ns, TNS 0.000 ns; hold WNS 0.056 ns, TNS 0.000 ns
    PASS clock_tree: insertion 2.146 ns from clk (limit 3.0), spread 0.393 ns (limit 0.7)
    PASS clock_tree: insertion 3.528 ns from clk (limit 5.1), u_lane0 insertion 1.758 ns (limit 3.0), u_lane1 insertion 1.758 ns (limit 3.0), u_lane2 insertion 1.761 ns (limit 3.0), u_lane3 insertion 1.758 ns (limit 3.0), spread 0.696 ns (limit 0.7)
    PASS clock_tree: insertion 1.506 ns from ring_clk (limit 5.1), spread 0.102 ns (limit 0.7)
    PASS decap_share: 24.37% of row area (limit 3.0%), 26% of it within 25 um of SRAM supply pins or clock trunk buffers, 321 of 321 trunk buffers with decap within 25 um
    PASS decap_share: 29.77% of row area (limit 3.0%), 15% of it within 25 um of SRAM supply pins or clock trunk buffers, 235 of 235 trunk buffers with decap within 25 um
    PASS spares: 2.00% of cell area (limit 1.5%), 0 untied inputs, farthest flop 139.5 um from a group (limit 150)
    PASS spares: 3.49% of cell area (limit 1.5%), 0 untied inputs, farthest flop 121.1 um from a group (limit 150)
    PASS tm2_spacing: smallest spacing 5.000 um (at least 5 um)
    PASS scan_shift: 8 chains, 3196 flops, every pattern arrived intact
    PASS scan_shift: 10 chains, 15344 flops, every pattern arrived intact
    PASS xcheck: no control output unknown at 1718 core and 373 ring clock edges
    PASS bist_netlist: 19 runs, no fail bit without a fault, each stuck cell reported in its macro alone, BIST_EN 5,124 cycles with 5,120 operations at every macro
    PASS bench: 12 runs with clk at 8.695 ns
    PASS bench: 12 runs with clk at 8.040 ns
    PASS read_registers: 128 read registers, farthest 34.2 um from its pin (limit 40), clocked +0.116 ns against its memory at worst (echo_fetch/even_bank.b_data\[29\]$_DFF_PN0_)
    PASS read_registers: 128 read registers, farthest 24.5 um from its pin (limit 40), clocked +0.168 ns against its memory at worst (u_image_out/g_image\[0\].store.q\[32\]$_DFF_PN0_)
    PASS bench_netlist: 12 runs with clk at 8.695 ns on the final netlists of both levels

Flat timing ran in nine sessions (every mode at slow, typical and fast); the
six not quoted above and both scan chain checks passed as well. Every own check figure that the second pass's record gives
equals this run's.

Hand-off sets
-------------

In the same clone, after the run, ``make handoff`` on dccbc4d built
``build/handoff`` (21 files) in 93 s, and every read-back passed::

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

The manifest names commit dccbc4d with a clean tree and both release runs
(SIGNOFF PASS). The final databases have SHA-256 054ea35f8f987756 (lane) and
e8868b400f3a432a (top), the GDS 32249be1cc456047 (lane) and
9931bed6050d9628 (top, which carries this build's header dates).

The clone was then brought to commit 1d19cb9, which adds the rule for the
top's abstract with antenna data and the stricter antenna report and changes
no input of a flow stage: ``make handoff-antenna HANDOFF=build/handoff_antenna``
ran no stage again (its log holds no stage command), wrote both annotated
abstracts and built the set with them under the plain names (105 s)::

    PASS antenna_lef: build/sif_lane/sif_lane_antenna.lef equals build/sif_lane/sif_lane.lef without its antenna lines, 459 signal pins carry antenna data (238 with gate area), read back without new messages
    PASS antenna_lef: build/sif/sif_antenna.lef equals build/sif/sif.lef without its antenna lines, 198 signal pins carry antenna data (151 with gate area), read back without new messages
    PASS handoff manifest: 21 files in build/handoff_antenna

with the same SDC, timing, GDS and abstract read-backs as above. Its
manifest names commit 1d19cb9 with a clean tree, and its 21 digests equal
those of ``build/handoff`` but for ``sif_lane.lef`` and ``sif.lef``. That is
the set that the chip's antenna check reads (integration notes, Antenna
data).

The stricter antenna deck
-------------------------

The kit's antenna deck made stricter (``scripts/antenna_strict.sh``: a gate's
diffusion counts only on the layers that join it) ran on copies of this
build's GDS: the lane's in 344 s and the top's in 1,312 s (klayout, exit 0).
Both list the same 8 items, all in the lane cell, and
``scripts/antenna_strict.py`` traces them, on each GDS, to one net of the
lane, in each of the four lanes at the top:

::

    net $565 of cell sif_lane (...): 10 gate shapes, 1.1271 um2 of gate in all
      gate (1077.06, 182.08) to (1077.19, 183.06), drawn by RSC_IHPSG13_DFNQMX2IX1 in RM_IHPSG13_2P_512x32_c2_bm_bist at (750.19, 223.55):
        cumulative ratio 203.04 in Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2; by layer m1 0.91, v1 0.36, m2 62.11, v2 0.18, m3 130.21, v3 0.36, m4 9.81, v4 0.36
      diffusion 2.827 um2 at (1117.18, 408.84) to (1120.62, 411.43)
    antenna_strict: 8 items on 2 gate shapes, placed as 8 in sif on 1 nets, worst cumulative ratio 203.04

The gate is that of a flop (``RSC_IHPSG13_DFNQMX2IX1``) inside the
accumulate stage's ``q_bank`` memory, behind its pin ``B_BIST_ADDR[1]``. From the lane's
database, that pin's net is ``accumulate/net2546``, which also drives
``A_BIST_ADDR[1]`` of the same memory and one lane cell. Up to Metal4 the
gate sees the memory's own Metal2 (62.11), a 130 um Metal3 run of the lane
along the memory's pin edge (130.21) and Metal4 (9.81), 203.04 against the
kit's 200; the driver joins only on Metal5. The flow's ``check_antennas``
gives that pin 141.32 at Metal4, since it leaves out the memory's Metal2,
which the memory's LEF gives as 12.15 um² of partial metal area on Metal2.
Sign-off's antenna check and the kit's own deck pass. The item is open in
the README.

What was not run
----------------

- The release runs list no ``[[fault]]`` and no ``[[rebuilt]]`` view, so
  sign-off's faults and rebuilt checks had nothing to judge (N/A); the lane's
  levels check has no hardened block below it, and neither level has a
  ``[frozen]`` layout.
- ``scripts/path_classes.tcl`` was not run on this build; its figures in the
  README are the second pass's.
- CI runs the function checks, the lane to placement and the early runs, not
  this release run.
- The weaknesses that the README lists stay as they are.
