Lane, first pass to a filled GDS
================================

The lane was taken from placement to a filled GDS and its hand-off views,
and ``signoff run signoff/sif_lane.toml`` was run on it twice: once on the
first complete layout (commit 0170f02) and once after the fixes below
(commit 0d694e9, with the RTL at a12f863). Every stage ran with
``NUM_THREADS=8`` and the router's seed 1.

.. image:: sif_lane_layout.png
   :width: 450

Synthesis before placement
--------------------------

We tried two faster adder and mapping choices and judged them at placement,
after setup repair, on the worst register-to-register path at the slow
corner.

.. list-table::
   :header-rows: 1

   * - synthesis
     - placed cell area (um²)
     - worst register path (ns)
   * - ripple adders, ``map -B 0.9`` (kept)
     - 436,438
     - +0.394
   * - Kogge-Stone carry (``-extra-map +/choices/kogge-stone.v``)
     - 447,500
     - +0.460
   * - Kogge-Stone and ``&nf`` mapping for the period
     - 429,753
     - −0.189
   * - ``&nf`` mapping for the period
     - 425,023
     - −0.255

The faster carry gains 0.07 ns for 2.5% more area, and mapping for the
period with ``&nf`` leaves weaker cells that repair cannot bring back, so
neither was kept.

First run
---------

Setup was met in every mode and corner (+0.369 ns at slow in func), and
placement, routing (no router marker), grid, macros, clocks and LVS passed.
The rest failed for five causes.

The spare groups' tie cells and their nets had the same names, so the final
netlist could not be read back::

    ERROR: Cannot add cell `\spare_g0_tie0' because a signal with the same
    name was already created

This stopped equiv, rtl, structure, crossings, power and ir, and left the 180
tie nets without parasitics. The nets are now named ``spare_*_low*``.

Three gated clock roots drove 16 tree buffers against Liberty's fanout limit
of 8 (``clkbuf_0_range_unit/pipeline_stage[2].stage_gate.gated_clk/X 16``).
The tree stage now splits any clock net over eight loads into runs of eight,
west to east, behind one more buffer each (six buffers).

Five nets broke the antenna rule after detailed route (worst ratio 271 on
``echo_word[0]``), although ``check_antennas`` had been clean at global
route. The route stage now checks after detailed route, repairs and routes
again, up to three rounds (one was enough).

Hold missed by 0.060 ns at fast at 43 macro data pins, with a 0.03 ns margin
in the flow. Slew at nine ``A_BIST_DIN`` pins (0.683 ns against 0.595) and load
on twelve long chain nets were over the limits, because repair after global
route reads lighter wires than extraction does. The margins are now 0.1 ns
of hold and 20% of slew and load after global route, and setup is repaired
again after every hold repair.

The density deck failed on every layer that the lane fills::

    Activ      Density % = 34.85%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 27.57%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 26.37%  [Min = 35.00%,  Max = 60.00%]

The platform's fill rules keep 1.0 um from every wire and use only 2 x 5 um
shapes, so fill covered too little. The lane's own rules use 4, 2 and 1 um
squares 0.6 um from other metal (the deck asks 0.42 um), and decap takes a
third of every free run, which adds Activ. Decap in three quarters of every
free run was tried first and stopped, because detailed route still had 1,235
markers after three passes. With two sites kept free at each end of a run,
beside the logic cells' pins, the third routed clean.

Own checks on the first run: decap was 3.30% of the rows but none stood
beside the echo banks, because the targeted rows were filled from the south
up to the share. Every target run now takes the same fraction.

Second run
----------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func and bist at slow (ns)
     - +0.369
     - +0.378
   * - setup slack, shift at slow (ns)
     - +16.049
     - +15.791
   * - hold slack at slow, typical, fast (ns)
     - −0.052, −0.046, −0.060
     - −0.023, −0.014, −0.025
   * - hold endpoints missed at fast
     - 43
     - 11
   * - removal, shift at fast (ns)
     - −0.054
     - met
   * - electrical items failed
     - 21 of 28
     - 6 of 28 (load only)
   * - antenna nets
     - 5
     - 0
   * - DRC markers
     - 19 (density only)
     - 1 (TM2.c)
   * - Activ, Metal1, Metal2 global density
     - 34.85%, 27.57%, 26.37%
     - 36.58%, 40.80%, 35.91%
   * - static IR drop, VDD
     - not run
     - 0.94 mV (0.08%)
   * - power, typical corner
     - not run
     - 46.8 mW
   * - decap share of rows
     - 3.30%
     - 24.39%
   * - spares, share and farthest flop
     - 1.72%, 119.1 um
     - 2.04%, 137.1 um
   * - utilization (sign-off)
     - 54.79%
     - 54.92%
   * - clock skew (sign-off), latency at slow
     - 0.301 ns, 1.869 ns
     - 0.333 ns, 1.898 ns

The second run gives SIGNOFF FAIL with four open causes, which stand in
signoff/pending. Hold misses by 0.025 ns at eleven echo bank ``A_DIN``
pins. Eleven chain nets that cross the lane load their drivers with up to
378 fF against 300 fF. TopMetal2 is empty in the lane, since it is the top's
layer, so TM2.c fails at this level. No run has been recorded in
runs/signoff.csv yet.

The project's clock check on the second run's parasitics reads 2.048 ns of
insertion and 0.333 ns of spread at slow, and the tree stage's own report
places the four macros between 1.95 and 2.11 ns among flops between 1.84 and
2.13 ns. Hold repair and the chain inputs give 1,047 delay cells, 216 of them
on the chain inputs. Stage times were 27 s of synthesis, 69 s of placement,
50 s for the tree, 74 s of global route, 867 s of detailed route and 15 s of
fill, and the sign-off run took about 17 minutes, most of it in DRC.

Not checked here: the hand-off Liberty was not compared with flat timing,
and scan shift, TopMetal2 spacing and flat timing wait for the top.
