Timing
------

Both levels are timed at the slow corner (1.08 V, 125 C) and the fast corner,
with 5% derates early and late on every cell and net, 0.26 ns of setup and
0.05 ns of hold uncertainty on both clocks. No instance has only a typical
view, so no 10% derate is needed. Every port is driven by an ``sg13g2_buf_2``
and every output carries 20 fF.

Port budgets count from the mean clock arrival at the registers of the level
(``at_mean_arrival`` of the sign-off tools), not from the clock pin, because
the lanes and the top's own registers hang on one tree with matched insertion.
An input budget [min, max] gives the earliest and latest time after the mean
edge at which the outside may change the pin. An output budget [min, max]
gives the time the outside needs after the pin, and the pin may change from
(uncertainty − min) after the mean edge.

Modes
~~~~~

Each level has one SDC set per mode in ``constraints/sif_lane`` and
``constraints/sif``. A mode file sets the period and the case analysis, and is
read ahead of the shared clock, port and crossing files.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` period
     - case analysis
   * - ``func``
     - 8.000 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - 40 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1
   * - ``bist``
     - 8.000 ns
     - as ``func``, and ``bist_en`` = 1 at the lane
   * - flow
     - 8.000 ns
     - none

``ring_clk`` is 40 ns in every mode. In ``bist`` the lane holds ``bist_en``
high because the controller keeps it steady from two cycles before the first
macro access to two cycles after the last. Its transitions are timed in
``func``, where it is free. The top has no pin that selects BIST (the
controller's enable is a register that switches at speed), so its ``bist``
mode times the same paths as ``func``.

The flow reads ``flow.sdc`` of each level, the ``func`` constraints with the
scan controls free (and ``bist_en`` free at the lane), so that shift paths
and both sides of the BIST muxes are repaired. It is read again after the
clock tree with ``clock_tree_built`` set, which turns the port budgets into
delays from a register near the mean arrival.

Lane port budgets
~~~~~~~~~~~~~~~~~

A lane sees two kinds of neighbour. The chain ports (``ech_*``, ``drn_*``,
``scan_in``, ``scan_out``) face a register in the next lane, or the
distributor and combiner for lanes 0 and 3, across a 40 um channel. The
corridor ports face registers in the top's strips along the south corridor,
up to 5.4 mm away (the combiner to lane 0's ``drn_hold``, the reset
synchronizer and BIST controller to lane 3).

The gate figures below come from OpenSTA on small netlists with the kit's
Liberty:

.. list-table::
   :header-rows: 1

   * - step
     - slow (ns)
     - fast (ns)
   * - ``sg13g2_sdfrbpq_1`` clock to Q
     - 0.27
     - 0.12
   * - ``sg13g2_buf_2`` at a port, 20 fF
     - 0.15
     - 0.06
   * - input buffer and one ``sg13g2_dlygate4sd3_1``
     - 0.69
     - 0.29
   * - ``sg13g2_sdfrbpq_1`` setup, hold
     - 0.36, −0.26
     - 0.14, −0.10
   * - 5.4 mm of corridor from the clock, ``sg13g2_buf_8`` every 600 um
     - 2.8
     - 1.1

The 40 um channel wire adds about 0.01 ns. We also allow 0.2 ns between two
lanes that neither lane sees on its own: the derate on the trunk branches
after they split (about 0.05 ns) and up to 0.15 ns between the mean arrivals
of neighbouring lanes. Flat timing across the hops must confirm that
allowance.

For a hop from lane k to lane k+1, lane k's output is ready by
T − 0.26 − O\ :sub:`max` after its mean edge, and lane k+1 assumes it by
I\ :sub:`max`. With T = 8.000, O\ :sub:`max` = 5.0 and I\ :sub:`max` = 4.0
the data arrives by 2.74 + 0.01 + 0.2 = 2.95 ns, 1.05 ns inside the input
budget (at release 1.0's 8.695 ns it was 0.355 ns inside). On the hold side lane k keeps its output until 0.05 − O\ :sub:`min`
= −0.15 ns and the data may reach lane k+1 at −0.15 + 0.005 − 0.2 = −0.345
ns, 0.055 ns later than the input budget's −0.4 ns.

Inside the lane this leaves 2.74 ns for an output register and its port
buffer (0.42 ns used) and 3.74 ns for an input path with its delay cell and
setup (1.05 ns used). For hold at the fast corner an input must hold off data
that moves 0.4 ns before the mean edge. The input buffer and one delay cell
give 0.29 ns against the 0.35 to 0.4 ns needed, so the flow's hold repair adds
about one more small delay cell on each chain input.

The corridor carries 2.8 ns of wire and buffers at the slow corner, about
2.9 ns with the derate, so its inputs get 4.5 ns. That leaves the top 1.6 ns
for placement, whatever the period, and the lane 8.000 − 0.26 − 4.5 =
3.24 ns for its reset tree and the BIST fan-out to four macros, whose hold
delay cells alone take about 1.2 ns. Outputs on the corridor get the same
4.5 ns, of which the top needs 3.3 ns with the setup of its capturing
register, so the lane must have them ready 3.24 ns after its mean edge. On
release 1.0's routed top timed at 8.000 ns, the corridor kept 2.390 ns of
setup slack into the lanes and 2.718 ns out of them
(``scripts/path_classes.tcl``).

In ``shift`` every lane port gets 20 ns each way, as every top port does. The
hold side is the same as in ``func``, since hold does not depend on the
period, and a hop still fits: 40 − 0.26 − 20 + 0.21 = 19.95 ns.

.. list-table:: Lane port budgets (ns, against the mean arrival)
   :header-rows: 1

   * - ports
     - direction
     - ``func``, ``bist``
     - ``shift``
   * - ``ech_i_*``, ``drn_i_*``, ``scan_in``
     - in
     - [−0.4, 4.0]
     - [−0.4, 20.0]
   * - ``ech_o_*``, ``drn_o_*``, ``scan_out``
     - out
     - [0.2, 5.0]
     - [0.2, 20.0]
   * - ``rst_n``, ``lane_id``, ``drn_hold``, ``bist_*`` inputs, ``scan_en``,
       ``scan_mode``
     - in
     - [−0.4, 4.5]
     - [−0.4, 20.0]
   * - ``ping_done``, ``bist_fail``
     - out
     - [0.2, 4.5]
     - [0.2, 20.0]

``rst_n`` reaches the lane from the top's reset synchronizer, released in
step with ``clk``, so the lane times it as a corridor input even though it
releases it once more through its own synchronizer. ``lane_id`` is tied at the
top and ``scan_en``, ``scan_mode`` and ``bist_en``
are held by case analysis in some modes, but they keep a budget so that the
flow, which leaves them free, times them.

Top port budgets
~~~~~~~~~~~~~~~~

.. list-table:: Top port budgets (ns, against the mean arrival)
   :header-rows: 1

   * - ports
     - clock
     - ``func``, ``bist``
     - ``shift``
   * - ``echo_*``
     - ``clk``
     - [0, 3.5]
     - [0, 20]
   * - ``img_*``
     - ``clk``
     - [0, 3.9]
     - [0, 20]
   * - ``ring_din``, ``ring_en``, ``ring_upd``, ``ring_dout``, ``scan_in[8]``,
       ``scan_out[8]``
     - ``ring_clk``
     - [0, 20]
     - [0, 20]
   * - ``scan_in[7:0]``, ``scan_in[9]``
     - ``clk``
     - [0, 3.5]
     - [0, 20]
   * - ``scan_out[7:0]``, ``scan_out[9]``
     - ``clk``
     - [0, 3.9]
     - [0, 20]
   * - ``scan_en``, ``scan_mode``
     - ``clk``
     - [0, 1.0], flow only
     - held
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 8 ns bound
     - 8 ns bound

The chains on ``clk`` (0 to 7 and 9) take the echo stream's input budget and
the image stream's output budget, on either edge, which is what the sign-off
configuration holds every scan port to. Chain 9 has both ports on the west
edge, so its output keeps the image stream's 3.9 ns rather than the echo
output's 3.5 ns. They carry no data outside scan shift, but the
lane abstract checks ``scan_in`` against ``clk`` inside its Liberty model and
the kit's scan flops check SCD whatever SCE is, so case analysis does not
remove these paths. Chain 8 runs through the ring's flops, so its ports are
timed with the ring. The
scan controls only matter in the flow, and get 1 ns so that the corridor to
lane 3 fits after them.

Corridor repeaters
~~~~~~~~~~~~~~~~~~

The lanes block every signal layer of the top, so a top net that passes a
lane runs down its strip or channel, along the corridor and up again. From the
distributor to the combiner that is about 8 mm. The place stage gives each
such net a chain of ``sg13g2_buf_8`` repeaters along that path, starting
beside its driver, and no later repair changes them.

We size a segment between two repeaters to the 600 fF that the kit allows the
cells that start these nets at the slow corner (``sg13g2_sdfrbpq_2`` and the
port buffers' ``sg13g2_buf_2``), less the flow's 20% margin, which leaves
480 fF. A segment may carry the full fanout of 8 pins. Each counts at 9.1 fF,
the repeater's input of 8.0 fF and the antenna diode beside it, which covers
every lane and flop pin that a segment meets, so 407 fF remain for wire. The
densest layer on the routed top is Metal5 under the corridor's TopMetal1
stripes, at 0.219 fF/um in the nominal extraction and 1.12 x 0.219 =
0.246 fF/um at the slow corner. A segment may therefore be 407 / 0.246 =
1,654 um long, and the flow places repeaters at most 1,650 um of path apart.
A net counts as long when its farthest load is more than 650 um of path from
its driver, which is what a ``sg13g2_sdfrbpq_1`` (300 fF) can drive by the
same rule ((240 − 73) / 0.246 = 679 um). The repeater itself may drive 2.4 pF
and the transition limit is 2.507 ns, so it works far inside both. On the
global route of a trial build with these repeaters, the worst segment carried
430 fF and the worst transition at a segment's end was 0.99 ns at the slow
corner, with the fitted capacitance below. A segment then takes about 0.8 ns,
and the view header from the distributor to the combiner kept 3.06 ns of
setup slack.

The capacitance per um is a least-squares fit of the nominal extraction of
829 nets of the routed top (second pass, flow of commit a61f0a0) against their
routed length on each layer: 0.136, 0.204, 0.148 and 0.219 fF/um on Metal2 to
Metal5. The flow's own estimate takes Metal5 at 0.086 fF/um, so it does not
see these loads before extraction.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

The two transfers between ``clk`` and ``ring_clk`` carry a held word under a
synchronized level (see Crossings). Every path between the two clocks gets
``set_max_delay 8.0 -ignore_clock_latency`` and no hold check. The bound keeps
the word's skew against its request within one core period. The core reads
the word on the edge after the second synchronizer stage has passed the
request on, a whole period after the first stage could have taken it, so at
8.000 ns the word is still settled when it is read. The
resets ``rst_n`` and ``ring_rst_n`` have no input delay. Each gets the same
8 ns bound from its port and no hold check, because it asserts
asynchronously and is released through a two-flop synchronizer. In ``shift``
the synchronizers pass their ports straight through, and the bound then
covers the whole reset tree. No clock groups or full false paths are used.

What no sign-off mode times
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` and ``scan_mode`` are held in every sign-off mode, so the scan
enable tree is timed only by the flow, at the functional period, which is
stricter than the tester needs. The macros' ``*_BIST_EN`` pins have no timing
arc in the kit's Liberty, so they rest on the two idle cycles that the
controller leaves on each side of a BIST run.
