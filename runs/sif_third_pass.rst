Top, third pass: scan chains, corridor repeaters and sign-off
=============================================================

The top was rebuilt from synthesis on the new scan ports (RTL of 0df42d9)
and the lane views of the same day, every stage at ``NUM_THREADS=8``, and
``signoff run signoff/sif.toml`` ran whole with ``-j 3 --record``. Three
items were open after the second pass: loads over 600 fF and one slew on
the corridor, lane 0's eight scan inputs against the RTL, and the top's
record row.

Corridor loads
--------------

The second pass's electrical check failed at slow on five flop outputs that
drive the view header from the distributor to the combiner, about 8 mm of
routed wire (worst ``u_distributor/view_weight[7]`` Q, 681.4 fF against 600),
and on one slew at a lane-edge diode (2.597 ns against 2.507). The repair
after placement had buffered these nets on the straight line between their
pins, over the lanes, and the legalizer pushed those buffers to the strips,
so the real segments were 2 to 3 mm long. The flow's own estimate takes
Metal5 at 0.086 fF/um against about 0.22 in the extraction, so no repair saw
the loads.

The place stage now gives every net that passes a lane its own chain of
``sg13g2_buf_8`` repeaters along the path it is routed on (down the strip or
channel, along the corridor and up again), at most 1,650 um apart, with an
antenna diode beside each gate on it, and sets the nets and repeaters
dont_touch so that no later repair moves them (``flow/sif/repeaters.tcl``,
derivation in the timing document). ``scripts/long_nets.tcl`` lists the 99
signals that pass a lane on the final database, with their units, repeaters,
routed length, layers and reason, in ``sif_long_nets.csv``
(written by ``scripts/long_nets.tcl`` on the final database). By group:

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - routed length (um)
     - repeaters each
     - why they cross
   * - ``view_weight``, ``view_number`` (32), ``view_write``, ``view_image_last``
     - distributor to combiner
     - 7,530 to 8,530
     - 5 or 6
     - the header of the ping that closes a view, applied by the combiner
   * - ``done_view_number`` (16), ``view_done``, ``view_popped``, ``combiner_idle``
     - combiner to configuration and distributor
     - 7,480 to 8,600
     - 5 or 6
     - combiner status for the ring, and the freed view slot
   * - ``bist_*`` bus (17), ``bist_running``
     - BIST controller to every lane and the east strip
     - 6,370 to 7,380
     - 4 to 7
     - one March C- command bus to all 18 macros
   * - ``lane_bist_fail`` (16), ``image_bist_fail`` (2), ``image_done``
     - lanes and image store to configuration
     - 960 to 7,480
     - 1 to 7
     - BIST results and image status read over the ring
   * - ``ping_done`` (4), ``drn_hold`` (4)
     - lanes and combiner
     - 920 to 5,600
     - 1 to 4
     - the lanes' credit and the drain hold
   * - ``scan_en``, ``scan_mode``, ``core_reset.rst_sync_n``
     - west edge to every unit
     - 12,700 to 62,100 (trees)
     - 16 to 455
     - scan controls and the core reset

The worst repeater segment carries 494 fF at slow in sign-off's extraction
(``scripts/repeater_loads.tcl`` on the final run),
which is under the 600 fF limit but over the 480 fF that the derivation aims
at: the per-layer fit behind the pitch (0.219 fF/um on Metal5) reads low for
the densest corridor buses, where a trial route measured 0.261 fF/um. A
pitch of 1,300 um holds them to about 400 fF and routed clean in a scratch
build, but it was not carried into this pass.

Scan chains
-----------

Chains 0 to 7 now enter lane 0 straight from ``scan_in[7:0]`` and leave
lane 3 through the east strip, the west strip's 608 flops are chain 9 on the
new ports ``scan_in[9]`` and ``scan_out[9]``, and chain 8 keeps the 197
``ring_clk`` flops. Every lane pin is wired as the RTL wires it, so
sign-off's equivalence and RTL checks pass with no pending row.

Runs
----

The first whole run (layout of de2d9d1) was stopped after four minutes: its
electrical check passed, and sign-off counts a pending row under which
nothing fails as a failure (``nothing fails under the pending row
sif:electrical:*: remove the row``). The electrical and record rows were
removed and the run started again. That second whole run failed on one item
only::

    FAIL  sdc          31 of 33 items passed, 2064 s
      fail output_delay/func: scan_out[9]: [0, 3.5] ns against the mean clock
      arrival at slow_1p08V_125C (min at most 0, max at least 3.9)

The review of the new chains had suggested the west edge's 3.5 ns for chain
9's output, which is looser than the 3.9 ns that the sign-off configuration
holds every scan output to. The budget went back to 3.9 ns (1d5a887) and the
top was built again from placement on the flow of e7b8130. Placement, the
tree, global route and detailed route came out identical, so only the ECO
after routing ran again and the final database is byte for byte the one of
the second run. The third whole run, with ``--record``, gave SIGNOFF PASS (30 checks passed,
frozen, rebuilt, faults and record not applicable) and is the one below::

    PASS  electrical   28 of 28 items passed, 552 s
    PASS  slack        60 of 60 items passed, 561 s
    PASS  sdc          33 of 33 items passed, 2210 s
    PASS  drc          3 of 3 items passed, 2585 s
    SIGNOFF PASS sif: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - third pass (final run)
   * - setup WNS, func and bist (slow / typ / fast, ns)
     - +0.138 / +1.883 / +2.855
     - +0.194 / +1.907 / +2.870
   * - setup WNS, shift (slow / typ / fast, ns)
     - +2.027 / +4.055 / +5.278
     - +4.013 / +5.531 / +6.384
   * - hold WNS (slow / typ / fast, ns)
     - +0.302 / +0.159 / +0.083
     - +0.276 / +0.141 / +0.071
   * - loads over 600 fF (slow / typ / fast)
     - 5 / 1 / 0
     - 0 / 0 / 0
   * - slews over the limit (slow)
     - 1
     - 0
   * - DRC, LVS
     - 11 M2Fil.c (fixed in the GDS fill), clean
     - 0, clean
   * - IR drop
     - 0.29%
     - 0.30% (3.58 mV)
   * - placed instances
     - 21,375
     - 21,796
   * - verdict
     - FAIL (pending rows, record)
     - SIGNOFF PASS (30 passed, nothing pending)

Own checks
----------

``make -k -j 2 checks`` on the final run's outputs (all pass)::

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

What sets the thin margins: flat setup (+0.144 ns) is inside each lane, on the
accumulator's carry from ``sum_i[0]`` to ``sum_i[26]`` at slow. Flat hold
(+0.049 ns) is inside each lane too, from ``ingress/second_samples[0]`` to the
even echo bank's ``A_DIN[0]`` at fast. The flat spread (0.664 ns against 0.7)
runs from ``u_image_out/bist_expected[2]`` at 2.854 ns to lane 0's ingress
flops at 3.518 ns.

What failed or went unchecked
-----------------------------

- The repeater pitch was derived from a per-layer capacitance fit that reads
  low for the densest corridor buses (see above). Sign-off passes with the
  worst segment at 494 fF, 82% of the limit.
- ``repair_antennas`` stops (ODB-0373) when it tries to put a diode on a
  dont_touch net. The repeaters carry their own diodes, and no antenna repair
  touched a corridor net in this pass, but a later change that leaves an
  antenna fault on a backbone would stop the route. The fix belongs in the
  common route scripts, which would rebuild the lane, so it was not made.
- The ECO's hold delay cells cannot go on a dont_touch net (RSZ-3017). No
  corridor path needed one (hold on them is +0.43 ns or more at fast).
- The lane was not rebuilt from synthesis in this pass, and ``make signoff``
  has not run from a clean checkout.

Hand-off set
------------

``make handoff`` on the two signed-off runs collected 21 files into
``build/handoff/`` and read each back: the three mode SDC files stand alone
and match the six constraint files that the top's run read, both netlists
with every SPEF time without unannotated loads in func at slow, shift at
typical and bist at fast, both GDS files have one top cell and no undefined
cells (the lane inside the top's GDS matches the lane's own), and both LEF
abstracts and the Liberty views of both levels read into OpenROAD at slow,
typical and fast. Every step passed.
