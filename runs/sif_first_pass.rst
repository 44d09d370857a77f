Top, first pass on the routed lane's views
==========================================

The top was taken from synthesis to a filled GDS on the routed lane's own
views (LEF abstract, Liberty written a
corner a session, GDS). Every stage ran with ``NUM_THREADS=8``, on the RTL
of commit 74f348c (registers at both ends of every west-east signal) and
the flow of commit 50081d3. The figures below are at the slow corner under the flow's constraints (scan controls left free), which are
stricter than any sign-off mode. The lane counts as a macro in the
utilization, so 84% is the share of the core that lanes, memories and cells
cover together.

Placement
---------

The previous top placement missed setup by 1.41 ns across the die. With the
new register stages at both ends of every west-east signal it misses by
0.30 ns, inside the combiner (``u_combiner/read_pick[0]``), and the scan_mode
recovery paths to the east strip miss by 0.12 ns under the flow's free scan
controls only. Every driven input of the two image memories got a
``sg13g2_dlygate4sd3_1`` beside its pin (434 cells) before repair, and the
placer's fences were removed after global placement, because the legalizer
kept repair buffers out of them (DPL-0036). The greedy spare placement put
44 groups (572 cells, 3.32% of the cell area) on the top's flops.

Clock tree
----------

The trunk is built by flow/sif/clock.tcl as a binary tree in the corridor:
root above the clock pin, a centre node between lanes 1 and 2, west and east
nodes between lanes 0 and 1 and between lanes 2 and 3, and a ``sg13g2_buf_16``
every 400 um or less. The tree builder then makes trees only below the two
strip branches, the ring clock and the clock gates. Before balancing, the
lane clock pins arrived at 1.530 to 1.567 ns, which with the lane's own
insertion of 1.516 ns (mean of its Liberty's early and late tree paths)
puts the lanes' registers near 3.05 ns. The strips' trees came out at 3.10
(west) and 3.53 ns (east), and the tree builder had put the image memories
on their own macro tree at 2.25 and 2.72 ns.

The first balancing pass added only delay cells, each of 0.70 ns, so the
west strip and all four lanes overshot to 3.75 to 3.80 ns against the east
strip's 3.53 ns. The memories now get their own runs from the east node, and
balance cells go from ``dlygate4sd3`` down to ``buf_2``, each kept only while
it does not pass the latest branch.

.. list-table::
   :header-rows: 1

   * - branch (mean sink arrival at slow, ns)
     - before balance
     - after balance
   * - west strip
     - 3.098
     - 3.521
   * - east strip
     - 3.528
     - 3.528
   * - image 0, image 1
     - 2.251, 2.716
     - 3.548, 3.552
   * - lane 0 to lane 3 registers
     - 3.046 to 3.086
     - 3.466 to 3.510

The tree stage's own report, without derates, gives the top's clk sinks a
maximum of 3.52 ns. The lanes' registers reach at most about 3.7 ns (lane
pin arrival plus the Liberty's late tree path of 1.72 ns), inside the
specification's 5.1 ns. The spread over all sinks has not been measured flat
yet. After the tree, setup misses by 0.62 ns on the image read data into
``u_image_out/port_data`` and hold is met by 0.015 ns. At global route,
without derates, the top's 2,366 clk flops arrive at 2.91 to 3.56 ns and
the 197 ring_clk flops at 1.67 to 1.80 ns. With the lanes' registers at
their pin arrival plus 1.35 to 1.72 ns, the flat spread of clk may come
close to the specification's 0.7 ns, and it has not been measured.

Global and detailed route
-------------------------

The first global route had no overflow (Metal2 25.8%, Metal3 23.7%), but the
repair buffers that repair_design placed on nets along a lane landed over
it, and legalization failed (DPL-0036 on eight ``wire*`` buffers). The stage
now lets them move up to 800 um to the rows beside the lane (the largest
move was 712 um). After repair, setup read −0.818 ns on the image read path
and hold +0.063 ns. Detailed route reached no violation in four passes, two
antenna rounds cleared nine nets, and 1,056 diodes stand at the lanes'
edges. Decap covers 29.98% of the rows, and the spares 3.32% of the cell
area with the farthest flop 120.7 um from a group. The stage times were
17 s of synthesis, 127 s of placement, 339 s for the tree, 171 s of global
route, 1,146 s of detailed route and 18 s of fill.

.. image:: sif_layout.png
   :width: 700

.. list-table::
   :header-rows: 1

   * - stage
     - instances
     - cell area (um²)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - placement, previous floorplan run
     - 17,306
     - 294,100
     - −1.408
     - −137.6
     - −0.069
   * - placement
     - 17,890
     - 305,452
     - −0.301
     - −30.7
     - −0.446 (not repaired)
   * - clock tree
     - 18,988
     - 341,354
     - −0.622
     - −4.0
     - +0.015
   * - global route
     - 20,562
     - 353,841
     - −0.818
     - −5.4
     - +0.063

Sign-off
--------

``signoff run signoff/sif.toml --out build/signoff/sif`` on this layout
passed lock, design, size, antenna, placement, bench, crossings, parasitics,
corners, coverage, grid, clocks, constrained, exceptions, sdc, macros,
power, gatesim and routing, and static IR drop with the ten taps as the only
sources stays at 0.28% or less on either rail. The antenna check notes that
the lane's inputs have no antenna values to judge, which the diodes at its
edges cover. It failed on these items:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup at slow (func, bist)
     - −0.437 ns, 3 endpoints
     - 171 rebuffer cells in chains on the image read path into ``u_image_out/port_data``
   * - slack, hold at fast
     - −0.042 ns, 6 endpoints
     - image 1's BIST inputs from ``u_image_out/bist_compare``
   * - electrical
     - 754.2 fF against 600, 2.753 ns slew against 2.507
     - nets along the corridor from the west strip to the east strip
   * - structure
     - 8 nets
     - lane 3's scan output nets kept the ports' names
   * - equiv and rtl, macros
     - 8 of 1,528 inputs
     - the chains pass the west strip's flops before ``u_lane0/scan_in``

The run did not end. While DRC and LVS ran, the kernel's out-of-memory
killer stopped its main process (9.8 GB resident), so drc, lvs, mutants and
levels have no result and the run gave no verdict.

The scan output names are fixed in flow/sif/scan.tcl, and the database has
not been rebuilt with it. Removing the chains of rebuffer cells after each setup repair, and
repairing again, is the next fix for the setup miss. The project's own checks on this layout pass for decap (29.98%),
spares (3.32%, 120.7 um) and TopMetal2 spacing (5.000 um at the closest).
Flat timing, the top's clock check and the scan shift simulation through
the routed top were not run.
