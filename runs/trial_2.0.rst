Release 2.0 trial at 8.000 ns
=============================

The trial decides whether release 2.0 can run at 125 MHz. Each level was
synthesized and placed at a ``clk`` period of 8.000 ns with scan flops, clock
gates, 5% derates and 0.26 ns of setup uncertainty, and its four path classes
were reported on their own by ``scripts/path_classes.tcl`` at the slow corner.
The accumulate slice went first, alone. Every stage ran with
``NUM_THREADS=4`` except where a table says otherwise.

Release 1.0 at both periods
---------------------------

We first timed release 1.0's routed databases (the lane and top of the
release 1.2 build, extracted, slow corner) at their own period and at 8.000 ns.

.. list-table:: Release 1.0's routed levels, worst setup slack by class (ns)
   :header-rows: 1

   * - class
     - 8.695 ns
     - 8.000 ns
     - worst path at 8.000 ns
   * - lane accumulate step
     - +0.142
     - −0.553
     - ``accumulate/i_bank.b_data[0]`` to ``sum_i[29]``
   * - lane macro read
     - +0.251
     - −0.444
     - ``even_bank`` ``B_DOUT[1]`` to its register
   * - lane ports in, out
     - +0.986, +1.095
     - +0.291, +0.400
     - ``ech_i_data[125]``, ``ech_o_data[81]``
   * - top macro read
     - +0.942
     - +0.247
     - image macro ``A_DOUT[57]`` to its register
   * - top echo handshake
     - +0.285
     - −0.410
     - ``echo_tuser`` to ``u_distributor/admission_held``
   * - top image loop
     - +0.410
     - −0.285
     - ``u_combiner/read_pick[2]`` to ``u_image_out/port_data[2]``
   * - top combiner
     - +0.250
     - −0.445
     - ``u_combiner/high_sum[0]`` to ``power_high[31]``
   * - top corridor into, out of the lanes
     - +3.085, +3.413
     - +2.390, +2.718
     - ``core_reset.held`` to ``u_lane3/rst_n``
   * - top hops into, out of the lanes
     - +2.394, +3.295
     - +1.699, +2.600
     - ``scan_in[7]`` to ``u_lane0/scan_in[7]``
   * - top, worst of all
     - +0.127
     - −0.568
     - ``img_tready`` to ``u_image_out/img_tdata[1]``

The lane's read registers sat up to 230 um from their macro's pins behind two
wire buffers, and the tree clocked some of them up to 0.16 ns before their
macro. The top's worst path at 8.000 ns is the image stream's ``img_tready``
(3.9 ns input delay) into the image output registers, which behaves like the
echo handshake at the east edge.

Flow changes
------------

Two changes serve both levels. The place stage now fixes every register that
takes a memory's read data in the nearest free row at its pin before global
placement, and every register that shares a net with a memory's write data
pin (the accumulators' sums) beside that pin (commit f734c46). On release
1.2's RTL placed at 8.000 ns the lane's macro read class went from +0.023 to
+0.500 ns. After the tree, read registers that arrive before their memory's
read clock move behind one ``sg13g2_buf_2`` on their leaf (commit 778da99),
which took the worst one from 0.035 ns early to 0.003 ns late in that trial.

The accumulate slice
--------------------

The slice is the level ``sif_lane_accumulate``: both accumulators where the
lane puts them, their read registers, the adder and the sum registers, in a
die only as tall as the band in which the lane places that logic and its
drivers (1440 x 366.66 um). Its ports sit where the lane's drivers and loads
of those nets sit, and its I/O delays were measured on the lane's placed
database at 8.000 ns (``constraints/sif_lane_accumulate/io.sdc`` names each
figure). ``make sif_lane_accumulate-place`` builds it in about 8 s.

.. list-table:: The slice at 8.000 ns, placed, slow corner
   :header-rows: 1

   * - RTL
     - accumulate (ns)
     - macro read (ns)
     - cells (um²)
   * - release 1.2 (commit 8570a0d)
     - +0.050
     - +0.498
     - 29,315
   * - with the accumulate levers (commit a70e074)
     - +1.254
     - +0.498
     - 28,720

The levers (design review G4) are copies of the hazard flag and of
``rotated_update`` for each byte of both words, a copy of the addend's sign
for the top byte, and a Sklansky prefix carry in the low and middle blocks of
the 9/9/14 carry-select adder. The step stays one cycle. The old worst path
rippled through the low block's carry (about 2 ns) and then four ``buf_1``
fanout buffers of eight loads each on the select nets (about 0.4 ns each).
Each lever was also tried alone on the whole lane: the adder alone gave
+1.239 ns, the copies alone +1.435 ns, and both +1.735 ns for 818 um² more.
The slice reads about 0.1 ns more optimistic than the whole lane, because its
placement repair starts from fewer failing endpoints.

The lane
--------

.. list-table:: The lane at 8.000 ns, worst setup slack by class (ns)
   :header-rows: 1

   * - class
     - release 1.2's RTL, placed
     - release 2.0's RTL, placed
     - release 2.0's RTL, after the tree
   * - accumulate step
     - −0.121
     - +1.259
     - −0.034
   * - macro read
     - +0.023
     - +0.500
     - +0.232
   * - ports in
     - +0.895
     - +0.841
     - +0.600
   * - ports out
     - +0.304
     - +0.313
     - +0.359
   * - worst of all
     - −0.121
     - −0.022
     - −0.074

On release 2.0's RTL the lane's placed cell area is 439,188 um² (28,298
instances) against 438,560 um² for release 1.0 (both counted as
``scripts/utilization.tcl`` counts them, without decap, fill and spares).
Release 1.0's lane grew by 11.85% from placement (438,560 um²) to its final
database (490,534 um²), so release 2.0's lane projects to 491,236 um², a
utilization of 54.79%, inside the window of 54% ± 1 point with 4,234 um² to
spare. The placed lane is 0.022 ns short at its worst, on a rotate multiply
(``interpolate/echo_q[0]`` to ``rotate/q_sine_low[23]``), far inside 5% of
the period (0.400 ns).

After the tree the accumulate class fell to −0.034 ns, from ``sum_i[1]`` to
``sum_i[19]`` through three hold delay cells (about 2 ns) that repair put on
the sum register's input. The sum registers share their nets with the
accumulators' ``A_DIN`` pins, which need about 1 ns of hold, and now sit
beside those pins. The routed pass shows whether the later stages recover it
(see the first pass's record).

The top
-------

The top was placed on release 1.2's lane views, since the trial came before
release 2.0's lane was routed.

.. list-table:: The top at 8.000 ns, placed, worst setup slack by class (ns)
   :header-rows: 1

   * - class
     - release 1.2's RTL
     - release 2.0's RTL
     - worst path with release 2.0's RTL
   * - macro read
     - +0.497
     - +0.651
     - image macro ``A_DOUT[6]`` to its register
   * - echo handshake
     - −0.420
     - +0.612
     - ``echo_tvalid`` to ``u_distributor/credit[15]``
   * - image loop
     - −0.632
     - +0.651
     - the image macro's read (the loop's own paths +1.465 ns)
   * - combiner
     - −0.610
     - +0.725
     - ``u_combiner/x_inverted[11]`` to ``square_sum[27]``
   * - corridor into, out of the lanes
     - +1.421, +2.402
     - +1.402, +1.797
     - ``core_reset.held`` to ``u_lane3/rst_n``
   * - hops into, out of the lanes
     - not split out
     - +2.103, +3.078
     - ``scan_in[7]`` to ``u_lane0/scan_in[7]``
   * - worst of all
     - −0.632
     - +0.274
     - ``img_tready`` to ``u_image_out/port_read[1]``

The top's placed cell area is 318,485 um² against 315,744 um² (18,695
instances against 18,507).

What the top's RTL took:

- Echo handshake (design review G1). The distributor's framing is evaluated
  from registered state for each value of ``echo_tuser`` and ``echo_tlast``
  with a beat, and once with none, and ``echo_tvalid``, ``echo_tuser`` and
  ``echo_tlast`` pick one outcome (next state, send, kind, admission, stash
  load, abort, rewind, commit, error, view close, next ready and the next
  admission hold). The throttle flag uses the value with no beat, so only
  ``echo_tvalid`` is late there. No stage is added. ``view_number`` and
  ``view_weight`` load one cycle later, from header beat 0 on the echo chain,
  which the combiner reads at least two cycles after admission. An abort beat
  now carries only its two defined flag bits on the chain, and its other bits
  keep the stream's data.
- Image loop (G2). No stage is added: the read stays at ``age[3]`` and the
  write at ``age[6]``. The image store's ``port_data`` register is gone, and
  its cut moves into the combiner's adder as stage-6 registers that take the
  low sum and both high sums in the cycle after the read data lands. The
  write cycle picks one, saturates and drives the macros' data pins.
- Combiner. The FIFO holds a sign and the inverted low bits in place of a
  32-bit negate, the square's input register has an inverted copy that
  halves the fanout of each bit, and the weighted power is added in 16-bit
  pieces with the lower piece's carry as one more weight row.
- Image stream. ``img_tdata``, ``img_tuser`` and ``img_tlast`` sit behind a
  clock gate enabled by ``take``, so the late ``img_tready`` no longer drives
  34 data muxes.

The images, their timing at the ports and the throughput are release 1.2's:
the held testbench passes unchanged at 8.000, 8.04 and 8.695 ns, and
``workload`` measures 272 cycles a ping.

Result
------

The slice is 1.254 ns inside the period's 5% bound, the placed lane 0.022 ns
short and the placed top 0.274 ns clear, and the lane's projected cells fit
the window, so the grade is 125 MHz and no trial at 8.333 ns was made.

Not run in the trial: hold repair before the tree, routing and extraction
(those belong to the first pass), and the top on release 2.0's own lane
views.
