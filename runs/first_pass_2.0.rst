Release 2.0, first pass at 8.000 ns
===================================

Both levels were built from the frozen RTL at 8.000 ns and signed off with
``--record``: the lane by ``make -j 2 signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` on the flow of commit b9280c6 (the lane's stages,
then ``signoff run signoff/sif_lane.toml --record``), and the top by the
same invocation up to its detailed route, which stopped (below), and then
stage by stage with ``flow/run_stage.sh`` on the flow of commit 6365d7f. The build began
empty for this release's sources, except that the lane had been placed and
routed once before on the flow of the trial, which the stages ran again
where their inputs had changed.

Lane
----

The lane's stages took 20 s (synthesis), 63 s (placement), 61 s (tree),
134 s (global route), 1,117 s (detailed route), 66 s and 1,722 s (the ECO
and its route), 1,521 s (post-route ECO), 13 s (finish) and 94 s (seven
view sessions).

.. list-table:: Lane, worst setup slack by class at the slow corner (ns)
   :header-rows: 1

   * - class
     - placed
     - after the tree
     - detailed route, extracted
     - final, sign-off's extraction
   * - accumulate step
     - +1.259
     - −0.034
     - +0.379
     - +0.165
   * - macro read
     - +0.500
     - +0.232
     - +0.324
     - +0.328
   * - ports in
     - +0.841
     - +0.600
     - +0.340
     - +0.165
   * - ports out
     - +0.313
     - +0.359
     - +0.444
     - +0.276

The tree stage delayed the read registers of 41 leaves so that each is
clocked at least 0.05 ns after its memory (−0.178, −0.054, +0.045 and
+0.050 ns over three rounds). The first attempt, one round with no margin,
ended at −0.054 ns after the tree and read 0.047 ns early on the routed
lane's extraction, so the stage was changed and the lane built again from the
tree. On the final lane ``scripts/read_registers.tcl`` passes: 128 read
registers, farthest 34.2 um from its pin, the worst clocked 0.051 ns after
its memory.

``signoff run signoff/sif_lane.toml --record`` failed on two checks out of
29, and wrote the lane's rows in ``runs/signoff.csv``:

::

    FAIL  electrical   25 of 28 items passed, 208 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst accumulate/wire782/A 2.511 ns (at most 2.507), accumulate/load_slew783/A 2.509 ns (at most 2.507)
    PASS  slack        63 of 63 items passed, 208 s
    FAIL  gatesim      22 of 24 items passed, 1410 s
            fail final/test=reset_both: fails from ones: %Error: sif_ring.sv:80: Assertion failed in sif_tb.dut.u_ring: 'assert' failed.
    SIGNOFF FAIL sif_lane (not signed off): 27 passed; failed: gatesim, electrical

.. list-table:: Lane sign-off figures (``--record`` run)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup, func and bist (ns)
     - +0.106
     - +1.326
     - +1.892
   * - setup, shift (ns)
     - +15.936
     - +17.423
     - +18.265
   * - hold, every mode (ns)
     - +0.228
     - +0.116
     - +0.039

Clock insertion 1.974 ns and skew 0.659 ns (release 1.0: 1.930 and 0.310;
the read registers' delayed leaves account for the growth), 31,622 placed
instances, power 51.76 mW, IR drop 0.092%, DRC 0 and LVS clean.

Causes and fixes:

- ``gatesim``: the ring's assertion on the status crossing, which release 1.2
  added and release 2.0 brings into the RTL, fired 27 ns into ``reset_both``
  started from an all-ones state, before either reset had been asserted. It
  now waits for the first ring reset through a flag that exists in
  simulation only (commit 583f27c); ``signoff run signoff/sif_lane.toml
  --only gatesim`` then passed 24 of 24.
- ``electrical``: the accumulators' write enable ``a_write`` is driven by a
  ``nand3_1`` over about 600 um, and its far buffer sees 2.511 ns of
  transition against 2.507 ns. We tried ``repair_design`` with 2% slew and
  capacitance margins in the lane's post-route ECO, on its own extraction,
  on a copy of this pass's routed lane. It found one slew and two fanout
  violations and inserted four buffers in three nets, but not on that net,
  which sign-off then still read at 2.511 ns, and the whole reroute that
  follows moved the rotate multiplies to −0.673 ns of setup. It was not
  kept, and the miss stands in ``signoff/pending``.
- Utilization: the final lane holds 495,848 um² of cells, 55.02% of its core
  (``scripts/utilization.tcl``), 378 um² over the window. The trial projected
  491,236 um² from release 1.0's growth; the tree's 41 read clock buffers and
  the hold cells that the delayed registers needed took the rest. It stands
  in ``signoff/pending``.
- Clock spread: on the flat design the spread of ``clk`` is 0.879 ns
  against 0.7 (``scripts/clock_tree.tcl``: insertion 3.744 ns, each lane
  1.980 ns). The lane's own spread is 0.659 ns against release 1.0's 0.310,
  because the tree stage put up to three buffers on the leaves of the read
  registers to keep them behind their memories, which made them the latest
  sinks of the lane. The rule and the spread cap need a tree that meets both,
  with the read registers balanced on the macros' branch rather than delayed
  after it. It stands in ``signoff/pending``.

Top
---

The top's stages took 12 s (synthesis), 113 s (placement), 268 s (tree),
62 s (global route), 899 s (detailed route), 633 s (post-route ECO), 19 s
(finish) and 78 s (seven view sessions), on the lane's views of this pass.

The first detailed route stopped after 444 s in the antenna repair::

    [INFO ANT-0002] Found 7 net violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net long_net_4625
    sif droute failed after 444 s, see build/sif/logs/droute.log

The corridor repeaters' nets are dont_touch so that no repair changes them,
and odb refuses a new connection on such a net. Release 1.x's layout had
needed no diode there. The antenna repair now lifts dont_touch while it adds
diodes and sets it again (commit 6365d7f), since a diode is a load that the
repeater pitch already counts. The route was run again from the global
route's database and ended with no antenna violation. Because that change
touches the lane's route stage too, whose hash make would then see as
changed, the top's remaining stages were run with ``flow/run_stage.sh``
rather than make; the lane had found no antenna violation, so its result
does not depend on the change.

.. list-table:: Top, worst setup slack by class at the slow corner, final database with sign-off's extraction (ns)
   :header-rows: 1

   * - class
     - placed (trial, release 1.2's lane views)
     - first pass
   * - memory read
     - +0.651
     - +0.532
   * - echo handshake
     - +0.612
     - +0.427
   * - image loop
     - +0.651
     - +0.532
   * - combiner
     - +0.725
     - +0.450
   * - corridor into, out of the lanes
     - +1.402, +1.797
     - +2.596, +2.383
   * - hops into, out of the lanes
     - +2.103, +3.078
     - +1.554, +2.819

Own checks on both levels (``make -k checks`` in parts, on the two runs'
outputs): flat timing passed in all nine sessions (func and bist at slow
setup +0.145 ns and hold +0.228 ns, at fast hold +0.039 ns; shift at slow
setup +1.391 ns), decap, spares, TopMetal2, scan shift (10 chains, 15,344
flops), read registers, the X check, the memory BIST on both final netlists
(19 runs) and the testbench on the RTL at 8.695 and 8.04 ns and on both
final netlists at 8.695 ns (12 of 12 each). Two failed:

::

    FAIL utilization: 55.02% (30956 cells 495848 um2, macros 602601 um2, ...), outside 54.0% +/- 1.0
    FAIL clock_tree: insertion 3.744 ns from clk (limit 5.1), u_lane0 insertion 1.980 ns (limit 3.0), ... spread 0.879 ns (limit 0.7); failing: spread

Not part of sign-off: the kit's antenna deck made stricter, run by hand on
the top's GDS (1,109 s), listed 38 items, all in its ``Ant.b`` via categories
(Metal3 6, Metal4, Metal5, TopMetal1 and TopMetal2 8 each) inside lane 0's
area, where release 1.2's GDS gave none. They were not analysed in this pass.
Not run: ``make handoff`` and the one-invocation release run.
