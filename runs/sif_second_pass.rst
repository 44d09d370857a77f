Top, second pass on the signed-off lane
=======================================

The top was rebuilt from its floorplan on the frozen RTL (74f348c) and the
views of the lane's third pass (record in sif_lane_signoff.rst), with the flow
of commit a61f0a0, every stage at ``NUM_THREADS=8``. ``signoff run signoff/sif.toml`` ran whole
with ``-j 3``. The first pass had missed setup by 0.437 ns and hold by
0.042 ns, had eight scan outputs with two drivers, and its DRC and LVS were
not judged.

.. image:: sif_layout.png
   :width: 700

Setup on the combiner's carry paths
-----------------------------------

The first pass's worst path, ``u_combiner/read_pick[2]`` to
``u_image_out/port_data[14]``, carried a chain of 30 ``sg13g2_buf_1`` rebuffer
cells worth 3.5 ns, which setup repair had strung on a side path and then
failed on. The ECO after routing (``flow/post_eco.tcl`` with the top's own
step ``flow/sif/post_eco.tcl``) now removes every chained rebuffer cell (185)
and repairs setup again on the routed database's extraction. Removing them at
global route instead made the repair that follows place wire buffers over the
lanes, which its legalizer could not place (DPL-0036), and removing them
inside an incremental global route stopped it (GRT-0703), so the ECO closes
the incremental route, removes the chains, routes globally again and then
opens the next one.

Clock spread
------------

The project's flat clock check on the first pass's layout read a spread of
0.968 ns. The tree stage balances the strips and image memories against the
lanes on placement estimates, which read the strips' trees about 1 ns slower
than extraction, so the routed strips came out about 0.55 ns ahead of the
lanes' registers. The ECO balances every branch again on extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - branch (mean sink arrival at slow, ns)
     - before
     - after
   * - west strip
     - 2.848
     - 3.235
   * - east strip
     - 2.821
     - 3.204
   * - image 0, image 1
     - 3.149, 2.970
     - 3.171, 3.164
   * - lanes 0 to 3 (pin plus the lane's Liberty insertion)
     - 3.102 to 3.213
     - 3.193 to 3.232

The flat check now reads the top's flops from 2.645 to 3.263 ns and a spread
of 0.671 ns against 0.7.

Long corridor nets
------------------

Nets from the west strip past the lanes keep repeaters 2 to 3 mm apart and
load their drivers with up to 681 fF against 600 fF. Three attempts to
repeat them more closely failed: ``repair_design -max_wire_length 800`` put
repeaters over the lanes that its legalizer could not place (DPL-0036 on 11
cells), repeaters of our own made in the database at most 1,000 um apart in
the corridor left the estimator inconsistent for the repair that follows
(EST-0104), and the same repeaters made through the resizer were followed by
wire buffers over the lanes (DPL-0036 on 27 cells). The corridor repeaters
were withdrawn, and the item stays open with its figure.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (50081d3)
     - second pass
   * - setup, slow (ns)
     - −0.437
     - +0.138
   * - hold, fast (ns)
     - −0.042
     - +0.083
   * - flat timing, setup / hold (ns)
     - not run
     - +0.057 / +0.049
   * - flat insertion and spread (ns)
     - not run (0.968 on the first pass's layout)
     - 3.316 and 0.671
   * - scan shift through the top
     - not run
     - 9 chains, 15,279 flops, every pattern intact
   * - loads over 600 fF at slow
     - 8 (754.2 fF)
     - 5 (681.4 fF)
   * - pins over the slew limit at slow
     - 1 (2.753 ns)
     - 1 (2.597 ns)
   * - scan outputs with two drivers
     - 8
     - 0
   * - IR drop, worst rail (%)
     - 0.28
     - 0.29
   * - DRC
     - not judged
     - 11 (M2Fil.c)
   * - LVS
     - not judged
     - clean
   * - placed instances
     - 17,890 (placement)
     - 21,375

The whole run ended in SIGNOFF FAIL with every failure on the pending list
except the top's row in runs/signoff.csv, which needs a whole run with
``--record``: the rows for the scan outputs, setup, hold, LVS and levels
failed only because nothing failed under them any more, and were removed.
DRC found 11 markers of M2Fil.c at the die's west edge::

    fail rule/M2Fil.c: 11 of '5.18. M2Fil.c : Min. Metal2:filler space to
    Metal2 is 0.42 um' at (0.59, 1177.68) in sif, ...

The router had run a Metal2 wire along the edge (x 0.38 to 0.58 um), just
outside the region in which the top's GDS fill looked for shapes to keep
clear of, so a fill square stood 0.02 um from it. The fill script now
searches one keep-out beyond its room, and the restreamed GDS has no fill
there. DRC and LVS then ran again on it with
``signoff run signoff/sif.toml --only drc,lvs --out build/signoff/sif_gds``:
DRC passed in 3,614 s and LVS in 2,535 s, with the whole run's stale row for
DRC as the only failure. The other checks were not repeated on the
restreamed GDS, which differs from the whole run's only in Metal2 fill.
