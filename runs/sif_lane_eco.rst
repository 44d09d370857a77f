Lane, hold and load ECO
=======================

The second pass (commit 0d694e9) left two timing causes open at sign-off.
Hold missed by 0.025 ns at the fast corner at eleven ``A_DIN`` pins of the
echo banks, and eleven chain nets that cross the lane loaded their drivers
with up to 378 fF against the 300 fF limit::

    hold/func/fast_1p32V_m40C  -0.024609 ns, ingress/second_samples[6]$_DFF_PN0_/Q
      to echo_fetch/even_bank.macro/A_DIN[6]; 11 of 6831 endpoints miss
    capacitance/func/slow_1p08V_125C  11 pins over; worst
      ech_o_data[77]$_DFF_PN0_/Q 377.9 fF (at most 300), input114/X 374.2 fF

Both come from repair on global-route estimates. The flow repairs hold with
0.1 ns to spare at global route, and extraction then reads the short wires
at the macro inputs differently. The chain nets run 1,300 um from a flop or
a chain input delay cell on one edge to the port buffer or register on the
other, and the estimate reads them about 30% lighter than extraction does.

Fix
---

flow/eco.tcl reads the extraction of the first detailed route, scaled for
each corner the way sign-off scales it (capacitance only, 1.12 at slow and
0.88 at fast), and makes its edits on the global-route database:

- every signal net whose far loads lie more than 700 um from its driver
  gets an ``sg13g2_buf_2`` half way to them (302 nets: the chain data,
  ``rst_n`` and the BIST bus to the north banks),
- ``repair_timing -hold`` with 0.06 ns to spare, keeping 0.05 ns of setup,
- a delay cell in front of any endpoint that hold repair leaves under the
  margin, where setup has 1 ns to give (none was needed),
- legalization with every unchanged cell locked, an incremental global
  route and antenna repair.

The database is then routed again in full by the detailed route stage, and
finish, stream and sign-off follow as before.

We tried the ECO on the routed database first, with the touched nets' wires
destroyed and an incremental detailed route. The router stopped while
reading its own wires back, on nets that the ECO had not touched, all of
them at off-grid pins of the memories and the east and south ports::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1439.52, 806.82)
      end=(1439.04, 807.24), layer Metal3 on net ech_o_data[4]

Each retry in the same session named another 20 nets. With the wires of
every net on a memory or port pin destroyed (2,422 nets) the run got past
the read, but the session had been retried after errors, and the route ended
with 448,307 markers and DRT-0206 (checkConnectivity error). We did not
try a clean incremental route from a fresh session with those 2,422 nets
destroyed, so it is not known whether that would have served.

Results
-------

The ECO ran on the second pass's databases (route stage from commit
0d694e9) with the scripts of commit 52bc6ea, and
``signoff run signoff/sif_lane.toml --record --out build/signoff/sif_lane``
was run on the result. Every stage ran with ``NUM_THREADS=8`` and the
router's seed 1. The run wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - after the ECO
   * - setup slack, func and bist at slow (ns)
     - +0.378
     - +0.134
   * - setup slack, shift at slow (ns)
     - +15.791
     - +15.674
   * - hold slack at slow, typical, fast (ns)
     - −0.023, −0.014, −0.025
     - +0.185, +0.091, +0.004
   * - pins over their load limit at slow
     - 11 (377.9 fF worst)
     - 2 (``B_DOUT[6]``, 70.3 fF against 64)
   * - router markers, antenna nets
     - 0, 0
     - 0, 0
   * - DRC markers
     - 1 (TM2.c)
     - 1 (TM2.c)
   * - cell area (um²), utilization
     - 493,773, 54.92%
     - 498,515, 55.15%
   * - power, typical corner
     - 46.8 mW
     - 47.1 mW
   * - static IR drop, VDD
     - 0.94 mV (0.08%)
     - 0.95 mV (0.08%)

Hold is met, but with only 4 ps at the fast corner
(``ech_o_data[10]$_DFF_PN0_/Q`` to ``echo_fetch/even_bank.macro/A_DIN[10]``)
against the 0.06 ns that the ECO repaired to. The second detailed route does
not lay the short wires at the bank inputs exactly as the first, so the
margin is spent on the difference. Setup lost 0.24 ns on the accumulate
path from ``accumulate/i_bank.b_data[0]`` to ``accumulate/sum_i[29]`` for
the same reason. Hold repair itself added only nine buffers, and no delay
cell was needed afterwards.

The two pins still over their load are read data outputs of the even echo
bank, whose 64 fF limit is the memory's own. They were among the eleven of
the second pass, and the split buffers do not touch them, because the ECO
leaves nets driven by a memory alone. The register that takes the read data
would have to be placed closer to the pins.

The sign-off run ends SIGNOFF FAIL only because the pending rows for hold
and the record no longer had anything under them. Those rows are removed,
so the lane now stands at SIGNOFF OPEN with two rows: the load of the two
``B_DOUT`` pins and TM2.c, which stays for the reason given in the second
pass.

The lane's views (final.gds, sif_lane.lef, one Liberty and SPEF per corner
and an SDC per mode) were written again from the ECO's final database. The
detailed route of the ECO took 2,144 s, on cores shared with the top's own
route, and the ECO stage itself 60 s.

After the rows were removed, ``signoff run signoff/sif_lane.toml --only
slack,electrical,record`` passed slack and record and left electrical open
under its row. No whole run was made after that change.

Not checked here: the own scripts (clock tree, decap share, spares) were not
run again on the ECO's database. The make targets were not used for this run,
because the common scripts changed after the second pass and make would
have rebuilt the lane from synthesis. Each stage was started with
flow/run_stage.sh exactly as make starts it.
