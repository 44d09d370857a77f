Corncrake-SIF integration notes
===============================

``sif`` is a hardened block of 7,041.60 x 1,587.60 um. It holds four hardened
``sif_lane`` blocks in one row, the distributor, ring, configuration and BIST
controller in a strip on the west side, and the combiner with the two image
SRAMs in a strip on the east side. It sits between the range-compression
fabric on its west and the image consumer on its east, on the same clock tree
as both. The block's ports, stream rules and ring protocol are given in the
interface document (Corncrake-SIF interface) and its behaviour in the
specification (Corncrake-SIF image former). These notes give what the chip
needs from the block's build and what the block needs at its pins.

Figures come from the top built on the flow of commit e7b8130 and the lane
built on the flow of 8587d63, both signed off by whole runs (SIGNOFF PASS)
and measured by the project's own checks on those runs. The top's database is
the same as that of commit de2d9d1, because the last rebuild changed only an
output budget and every stage came out identical. The release 1.0 run of
commit 131d827 rebuilt both levels from a clean checkout into the same
databases and gave the same sign-off figures (see Sign-off state). Figures
that rest on an estimate are listed at the end.

Release 2.0 is the same block at 125 MHz, built again at both levels. The
section Release 2.0 below says what changed and which figures of these notes
are release 2.0's. Every other figure is release 1.x's, from the builds named
above.

.. image:: ../runs/sif_units.png
   :width: 100%

The picture shows release 2.0's top, from its second pass, with the cells
coloured by unit, the lanes and SRAMs, and the routed clock nets that drive
no flop, with the power grid left out. The two strips are drawn again twice
as large below the die. It was made from the DEF of that top layout with the
kit's and the lane's LEF files::

    $PYTHON_EXE scripts/layout_png.py --units build/sif/final.def runs/sif_units.png 2400 \
      --detail "0:260:west strip" --detail "6120:7041.6:east strip" \
      $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
      build/sif_lane/sif_lane.lef

Outline and pins
----------------

The die is 7,041.60 x 1,587.60 um with the core from (50.40, 52.92) to
(6,991.20, 1,534.68) um. The margins between them hold the core ring and no
cells. Every signal pin sits on the die edge: the stream, ring, scan and reset
pins are Metal3 shapes of 0.60 x 0.20 um, 1.68 um apart, and ``clk`` is a
Metal2 shape of 0.20 x 0.60 um at the middle of the south edge. The echo
stream pins line up with lane 0's echo chain inputs and ``scan_in[7:0]`` and
``scan_out[7:0]`` with the lanes' scan pins, so the bit order on the edge is
the order of the chains inside.

The tables below are printed by ``scripts/pin_table.tcl`` from the routed
database of the same layout
(``INPUT=build/sif/final.odb openroad -no_init -no_splash -exit scripts/pin_table.tcl``),
and are pasted here as it prints them. The script joins evenly spaced bits of
one bus into a row, so ``scan_in[9:8]`` and ``scan_out[9:8]`` stand for pins
that alternate on the west edge (``scan_in[8]``, ``scan_out[8]``,
``scan_in[9]``, ``scan_out[9]``, 1.68 um apart).

.. list-table:: Signal pins of sif
   :header-rows: 1

   * - edge
     - pins
     - direction
     - layer
     - y (west, east) or x (south, north), um
   * - west
     - ``rst_n``
     - input
     - Metal3
     - 152.46
   * - west
     - ``scan_en``
     - input
     - Metal3
     - 154.14
   * - west
     - ``scan_mode``
     - input
     - Metal3
     - 155.82
   * - west
     - ``scan_in[7:0]``
     - input
     - Metal3
     - 692.16 (bit 0) to 703.92 (bit 7), 1.68 apart
   * - west
     - ``echo_tvalid``
     - input
     - Metal3
     - 925.68
   * - west
     - ``echo_tready``
     - output
     - Metal3
     - 927.36
   * - west
     - ``echo_tlast``
     - input
     - Metal3
     - 929.04
   * - west
     - ``echo_tuser``
     - input
     - Metal3
     - 930.72
   * - west
     - ``echo_tdata[127:0]``
     - input
     - Metal3
     - 932.40 (bit 0) to 1,145.76 (bit 127), 1.68 apart
   * - west
     - ``ring_clk``
     - input
     - Metal3
     - 1,334.76
   * - west
     - ``ring_rst_n``
     - input
     - Metal3
     - 1,336.44
   * - west
     - ``ring_din``
     - input
     - Metal3
     - 1,338.12
   * - west
     - ``ring_en``
     - input
     - Metal3
     - 1,339.80
   * - west
     - ``ring_upd``
     - input
     - Metal3
     - 1,341.48
   * - west
     - ``ring_dout``
     - output
     - Metal3
     - 1,343.16
   * - west
     - ``scan_in[9:8]``
     - input
     - Metal3
     - 1,344.84 (bit 8) to 1,348.20 (bit 9), 3.36 apart
   * - west
     - ``scan_out[9:8]``
     - output
     - Metal3
     - 1,346.52 (bit 8) to 1,349.88 (bit 9), 3.36 apart
   * - east
     - ``scan_out[7:0]``
     - output
     - Metal3
     - 692.16 (bit 0) to 703.92 (bit 7), 1.68 apart
   * - east
     - ``img_tdata[31:0]``
     - output
     - Metal3
     - 765.24 (bit 0) to 817.32 (bit 31), 1.68 apart
   * - east
     - ``img_tvalid``
     - output
     - Metal3
     - 819.00
   * - east
     - ``img_tready``
     - input
     - Metal3
     - 820.68
   * - east
     - ``img_tlast``
     - output
     - Metal3
     - 822.36
   * - east
     - ``img_tuser``
     - output
     - Metal3
     - 824.04
   * - south
     - ``clk``
     - input
     - Metal2
     - 3,520.80

.. list-table:: Supply pins of sif
   :header-rows: 1

   * - edge
     - supply
     - layer
     - x (um)
     - y (um)
   * - south
     - VSS
     - TopMetal2
     - 701.00 to 721.00
     - 0.00 to 48.92
   * - south
     - VDD
     - TopMetal2
     - 2,105.24 to 2,125.24
     - 0.00 to 23.92
   * - south
     - VSS
     - TopMetal2
     - 3,509.48 to 3,529.48
     - 0.00 to 48.92
   * - south
     - VDD
     - TopMetal2
     - 4,913.72 to 4,933.72
     - 0.00 to 23.92
   * - south
     - VSS
     - TopMetal2
     - 6,317.96 to 6,337.96
     - 0.00 to 48.92
   * - north
     - VDD
     - TopMetal2
     - 675.80 to 695.80
     - 1,563.68 to 1,587.60
   * - north
     - VSS
     - TopMetal2
     - 2,080.04 to 2,100.04
     - 1,538.68 to 1,587.60
   * - north
     - VDD
     - TopMetal2
     - 3,534.68 to 3,554.68
     - 1,563.68 to 1,587.60
   * - north
     - VSS
     - TopMetal2
     - 4,938.92 to 4,958.92
     - 1,538.68 to 1,587.60
   * - north
     - VDD
     - TopMetal2
     - 6,343.16 to 6,363.16
     - 1,563.68 to 1,587.60

The supply pins are the ten taps on the TopMetal2 core ring, described under
Power below.

Hand-off views
--------------

Every view is built from a clean checkout by ``make sif_lane-views`` and
``make sif-views``, and nothing built is committed. The chip takes the views
of ``sif``. The top's netlist instantiates ``sif_lane`` four times, so the
lane's netlist and parasitics come with it for flat timing.

.. list-table::
   :header-rows: 1

   * - view
     - ``sif``
     - ``sif_lane``
   * - GDS, filled
     - ``build/sif/final.gds``
     - ``build/sif_lane/final.gds``
   * - LEF abstract
     - ``build/sif/sif.lef``
     - ``build/sif_lane/sif_lane.lef``
   * - Liberty, one file for each corner
     - ``build/sif/sif_slow.lib``, ``sif_typ.lib``, ``sif_fast.lib``
     - ``build/sif_lane/sif_lane_slow.lib``, ``sif_lane_typ.lib``,
       ``sif_lane_fast.lib``
   * - netlist, with scan chains
     - ``build/sif/final.v``
     - ``build/sif_lane/final.v``
   * - SPEF, one file for each corner
     - ``build/sif/sif_slow.spef``, ``sif_typ.spef``, ``sif_fast.spef``
     - ``build/sif_lane/sif_lane_slow.spef``, ``sif_lane_typ.spef``,
       ``sif_lane_fast.spef``
   * - SDC, one file for each mode
     - ``build/sif/sif_func.sdc``, ``sif_shift.sdc``, ``sif_bist.sdc``
     - ``build/sif_lane/sif_lane_func.sdc``, ``sif_lane_shift.sdc``,
       ``sif_lane_bist.sdc``

The corners are the kit's slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
fast (1.32 V, −40 C). Each SDC is written from the constraints of its mode in
``constraints/sif`` as the block was timed.

Antenna data
~~~~~~~~~~~~

OpenROAD writes the abstracts without antenna data, so a chip check that
reads ``sif.lef`` cannot judge the wires that the chip draws to the block's
pins. Each abstract therefore also comes as a copy with antenna data
(``build/sif_lane/sif_lane_antenna.lef`` and ``build/sif/sif_antenna.lef``,
and ``make handoff-antenna`` hands them off under the plain names).
``scripts/antenna_lef.py`` writes the copy from the
level's final database, and ``scripts/antenna_lef.mk`` keeps it only after
``scripts/antenna_lef_check.py`` has found its geometry equal to the plain
abstract's and OpenROAD has read it back without new messages. Only antenna
lines are added to the pins, in the LEF 5.8 form of the kit's SRAM abstracts,
and the supply pins get none.

.. list-table::
   :header-rows: 1

   * - property
     - pins
     - value (um²)
   * - ``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``
     - inputs, the clocks included
     - sum of the kit's gate areas of the cell inputs on the pin's net inside
       the block
   * - ``ANTENNADIFFAREA``
     - outputs, and inputs whose net has an ``sg13g2_antennanp``
     - diffusion area of the driving cell's output and of any diode on the net
   * - ``ANTENNAPARTIALMETALAREA``, one line per layer
     - every signal pin
     - area of the net's routed wire inside the block on that layer, with via
       pads and the router's patches, overlaps counted once
   * - ``ANTENNAPARTIALCUTAREA``, one line per cut layer
     - every signal pin
     - cut area of the net's vias on that layer

Gate and diffusion areas are given on the pin's own layer. Most inputs of
both levels reach a single gate of 0.1092 um², the input of a hold delay cell
(``sg13g2_dlygate4sd3_1``), and each clock input reaches the root buffers of
its tree.

.. list-table::
   :header-rows: 1

   * - level (database)
     - signal pins
     - largest gate area
     - largest partial metal area on one layer
   * - ``sif_lane`` (release 1.0)
     - 459 (238 inputs, 221 outputs)
     - 2.9016 um² (``clk``)
     - 118.97 um² on Metal2 (``clk``)
   * - ``sif`` (release 1.0)
     - 198 (151 inputs, 47 outputs)
     - 2.9016 um² (``ring_clk``)
     - 152.26 um² on Metal2 (``ring_clk``)
   * - ``sif_lane`` (release 2.0)
     - 459 (238 inputs, 221 outputs)
     - 2.9016 um² (``clk``)
     - 129.34 um² on Metal2 (``clk``)
   * - ``sif`` (release 2.0)
     - 198 (151 inputs, 47 outputs)
     - 2.9016 um² (``ring_clk``)
     - 126.33 um² on Metal2 (``ring_clk``)

The chip should read the annotated copy wherever it checks antennas.
Placement and routing can keep either file, because the geometry is the same.
The block's inputs have no diodes of their own, and the wire inside already
takes part of the kit's cumulative ratio of 200. On release 1.0's top, 200
times an input's gate area less the sum of its partial metal areas leaves
between 2.8 and 382 um² for the chip's wire, and 7.2 um² on the median input,
which is about 36 um of 0.2 um wire. The chip should therefore place a diode
beside each input pin, as the top does beside the lanes' inputs, unless its
own check finds the wire short enough.

OpenROAD's ``check_antennas`` (26Q2) takes a block pin's gate and diffusion
areas from the block's master in the database, that is from the LEF that was
read when the database was made, and it leaves the partial areas out. With it
the chip must keep that margin itself. A database whose block master came
from the plain abstract takes the data afterwards with::

    openroad -python -no_init -no_splash scripts/antenna_master.py IN.odb sif_antenna.lef OUT.odb --macro sif

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own registers,
not from the clock pin, because the block and its neighbours hang on one tree
with matched insertion. An input budget [min, max] gives the earliest and the
latest time after that mean edge at which the outside may change the pin. An
output budget [min, max] gives the time that the outside needs after the pin
(its wire and setup for max, its hold for min). The block times its inputs as
driven by an ``sg13g2_buf_2`` and its outputs into 20 fF, so the chip must
drive each input at least as strongly and load each output with no more.

.. list-table:: Port budgets of sif (ns, against the mean arrival)
   :header-rows: 1

   * - ports
     - direction
     - clock
     - ``func``, ``bist``
     - ``shift``
   * - ``echo_tdata``, ``echo_tvalid``, ``echo_tlast``, ``echo_tuser``
     - in
     - ``clk``
     - [0, 3.5]
     - [0, 20]
   * - ``echo_tready``
     - out
     - ``clk``
     - [0, 3.5]
     - [0, 20]
   * - ``img_tready``
     - in
     - ``clk``
     - [0, 3.9]
     - [0, 20]
   * - ``img_tdata``, ``img_tvalid``, ``img_tlast``, ``img_tuser``
     - out
     - ``clk``
     - [0, 3.9]
     - [0, 20]
   * - ``scan_in[7:0]``, ``scan_in[9]``
     - in
     - ``clk``
     - [0, 3.5]
     - [0, 20]
   * - ``scan_out[7:0]``, ``scan_out[9]``
     - out
     - ``clk``
     - [0, 3.9]
     - [0, 20]
   * - ``ring_din``, ``ring_en``, ``ring_upd``, ``scan_in[8]``
     - in
     - ``ring_clk``
     - [0, 20]
     - [0, 20]
   * - ``ring_dout``, ``scan_out[8]``
     - out
     - ``ring_clk``
     - [0, 20]
     - [0, 20]
   * - ``scan_en``, ``scan_mode``
     - in
     - ``clk``
     - held at 0
     - held at 1
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     - 8 ns from the pin, no hold check
     - 8 ns from the pin, no hold check

The echo stream takes 3.5 ns of the 8.695 ns period outside the block and the
image stream 3.9 ns, so the block has the rest less the 0.26 ns of setup
uncertainty. Chain ports on ``clk`` take the budgets of the stream ports on
the same edge. ``scan_en`` and ``scan_mode`` are static in every mode and get
1 ns only in the flow's own constraints. The resets assert asynchronously
and are released through a synchronizer, so they have a bound and no budget.

Clock
-----

``clk`` enters at x = 3,520.80 um on the south edge and ``ring_clk`` at
y = 1,334.76 um on the west edge. Inside, the trunk runs along the south
corridor to the four lane clock pins, and the strips' trees are padded to the
lanes' mean register arrival. The chip's tree must deliver ``clk`` to the pin
early enough that the block's registers, at the insertion below, see the same
edge as the neighbours' registers.

.. list-table:: Clock arrival after the pin, slow corner
   :header-rows: 1

   * - figure
     - ``clk``
     - ``ring_clk``
   * - earliest flop or macro clock pin
     - 2.854 ns
     - 1.504 ns
   * - latest, the insertion delay (specification: at most 5.1 ns)
     - 3.518 ns
     - 1.534 ns
   * - spread over every flop and macro (specification: at most 0.7 ns)
     - 0.664 ns
     - 0.030 ns
   * - mean arrival at the port registers, which the budgets count from
     - 3.275 ns
     - 1.520 ns

The first three rows are from the project's own clock tree check on the flat
design, with the lanes' netlists and parasitics in place
(``make checks-clock-tree-top checks-clock-tree-ring``). The latest pin is in
lane 0, whose registers see 1.654 ns of insertion from the lane's own clock
pin. The last row is from sign-off's port skew check on the same layout,
which also gives the mean arrival at the typical corner (2.096 ns for
``clk``, 0.951 ns for ``ring_clk``) and at the fast corner (1.429 ns,
0.621 ns). The clock slew at the registers is at most 50 ps at the typical
corner.

Note that the clock tree paths in ``sif_slow.lib`` do not give the insertion.
Its ``max_clock_tree_path`` on ``clk`` is 1.861 ns (rise), which matches the
arrival at the lanes' clock pins (1.824 to 1.864 ns) rather than at their
registers, and its ``min_clock_tree_path`` is 2.854 ns. The chip should
balance on the table above until the Liberty model carries the lanes' own
trees.

``clk`` runs at 115 MHz in ``func`` and ``bist`` and at 25 MHz in ``shift``.
``ring_clk`` runs at 25 MHz in every mode and is asynchronous to ``clk``. Only
the ring's handshake crosses between the two, through synchronizers, so the
chip needs no phase relation between them.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - while low
     - after release
   * - ``rst_n``
     - 4 ``clk`` cycles, with ``clk`` running
     - ``echo_tready`` and ``img_tvalid`` are 0, and every ``clk`` register
       is cleared, the configuration included
     - the lanes clear their accumulators, and ``echo_tready`` stays low for
       about 525 cycles
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, with both clocks running
     - ``ring_dout`` is 1, and ``ring_en`` and ``ring_upd`` are ignored
     - ``ring_dout`` stays 1 until the ring has seen the core's acknowledge
       low, so the host polls it for 0 before the first shift

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. A reset of one domain leaves the other alone,
as the specification's reset section gives. After ``rst_n`` the configuration
is zero, so the host writes the grid again. While ``scan_mode`` is 1 the
synchronizers pass their ports straight through, so the tester controls every
flop's reset.

Power
-----

The block is fed only at the ten TopMetal2 taps in the supply pin table, five
for ``VDD`` and five for ``VSS``, alternating along the north and south edges
with three ``VDD`` taps on the north edge and three ``VSS`` taps on the south
edge. Each tap is 20 um wide. A ``VDD`` tap on the south edge reaches 23.92 um
into the die, to the ring's outer side, and a ``VSS`` tap 48.92 um, across the
outer side to the inner one, and the same from the north edge. The chip grid
must reach every tap on TopMetal2 at the die edge. The block's straps cover
the whole die, so no chip supply crosses it.

Sign-off's workload run (the sustained testbench run with all lanes at full
footprint and the combiner draining, ``func`` mode, typical corner) gives
198.2 mW for the block. It counts each lane with the 47.2 mW of the lane's own
run, so 188.8 mW is the four lanes, 9.0 mW the top's own cells and 0.4 mW the
image SRAMs. At 1.2 V that is 165 mA through each supply, or 33 mA a tap if
the taps share it evenly.

The requirements allow a static drop of 2% on each rail at 1.25 times the
peak workload's power (247.7 mW), and the specification shares it as 0.8% in
each level at the workload's own power. Measured, the two levels use much
less. Static drop scales with current, so the table adds the two levels'
worst drops and scales them by 1.25.

.. list-table:: Static IR drop, typical corner
   :header-rows: 1

   * - figure
     - ``VDD``
     - ``VSS``
   * - lane, its own analysis
     - 0.079%
     - 0.074%
   * - top, with the lanes as abstracts
     - 0.191%
     - 0.299%
   * - both levels at the workload's power
     - 0.270%
     - 0.372%
   * - both levels at 1.25 times that power
     - 0.337%
     - 0.466%
   * - left to the chip within 2%, up to the taps
     - 1.663% (20.0 mV)
     - 1.534% (18.4 mV)

The sum is conservative, since the worst point of the lane and that of the top
are not in the same place. The top's figure rests on the lanes' abstracts.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - layer
     - use inside the block
   * - Metal1
     - cell rails and pins
   * - Metal2 to Metal5
     - signals and clock, the ``clk`` pin on Metal2 and the other signal pins
       on Metal3, and Metal5 straps over the lanes' SRAMs
   * - TopMetal1
     - the lanes' supply stripes, the top's own stripes and the core ring
   * - TopMetal2
     - straps over the whole die, the core ring and the ten taps

The LEF abstract blocks Metal1 to TopMetal2 over the whole outline, so the
block leaves no layer free and chip nets must go around it. The keep-outs
for the chip are these:

- No chip cell, wire, via or fill inside the outline. The filled GDS carries
  its own fill up to the die edge, Activ, Metal2 and Metal3 in the margins
  included, and the kit's density windows that straddle the edge see it.
- The ring's 20 um TopMetal2 sides lie 1.40 um inside the west and east edges
  and 3.92 um inside the north and south edges. They are wider than 5 um, so a
  chip TopMetal2 line that runs beside an edge for more than 50 um must keep
  5 um from them (the kit's TM2.bR), that is 3.60 um outside the west and east
  edges and 1.08 um outside the north and south edges, except where it lands
  on a tap.
- Signal pins are reached at the die edge on their own layer.

Scan
----

Scan replaces every flop, and the flow stitches ten chains. The chip's tester
holds ``scan_mode`` and ``scan_en`` at 1 and shifts at 25 MHz on ``clk`` and
``ring_clk``. With ``scan_mode`` at 1 every clock gate is open and every reset
synchronizer passes its port through. The two clocks never share a chain, so
there are no lockup latches.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - input
     - path
     - output
     - clock
     - flops
   * - 0 to 7
     - ``scan_in[i]``, west
     - lanes 0 to 3, then the east strip's flops
     - ``scan_out[i]``, east
     - ``clk``
     - 1,808 (chains 0, 1, 2, 4, 6), 1,811 (3, 7), 1,812 (5)
   * - 8
     - ``scan_in[8]``, west
     - the ring's flops
     - ``scan_out[8]``, west
     - ``ring_clk``
     - 197
   * - 9
     - ``scan_in[9]``, west
     - the west strip's ``clk`` flops
     - ``scan_out[9]``, west
     - ``clk``
     - 608

Each lane holds 397 or 398 flops of each of chains 0 to 7 and the east strip
219 or 220, as the placement logs of both levels give them. The 15,279 flops
of the ten chains are every flop of the block. The load time of a pattern is
the longest chain times 40 ns, 72.5 us for 1,812 flops. The project simulates
shifting through every chain of the final netlists (``scripts/scan_shift``),
and the block comes with no test patterns.

Bring-up and BIST over the ring
-------------------------------

Every ring transfer is: shift a 96-bit request in on ``ring_din`` with
``ring_en`` high (bit 0 first), pulse ``ring_upd`` for one cycle, poll
``ring_dout`` until it reads 0, then shift the 96-bit response out on
``ring_dout`` while shifting the next request in. A transfer that the block
answers at once takes about 100 ``ring_clk`` cycles (4 us): 96 shifts, the
update and the handshake through two synchronizers each way.

A bring-up sequence, with a grid of 32 x 32 pixels at a pitch of two samples
(128 u), column 0 at x = −2,048 u, row 0 at y = 6,400 u, and a phase step of
8,192 (2\ :sup:`-20` cycle per u, a sample spacing of a quarter wavelength):

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - step
     - request (hex, bit 95 first)
     - what to check
   * - 1
     - none
     - After ``ring_rst_n`` and ``rst_n``, poll ``ring_dout`` for 0.
   * - 2
     - ``2000 0080 0000 1900 03f8 0001``, configuration write
     - ``ring_dout`` reads 0 once the block is idle. The response is the status
       after the write.
   * - 3
     - ``0000 0000 0000 0000 0000 0000``, status read
     - Bit 4 (idle) is 1, bits 15:8 and bit 3 are 0.
   * - 4
     - ``0000 0000 0000 0000 0000 0002``, BIST start
     - The response has bit 2 (running) set. ``echo_tready`` stays low.
   * - 5
     - status reads, repeated
     - Poll until bit 1 (done) is 1. Bits 33:16, one fail bit for each of the
       18 SRAMs, must then all be 0.
   * - 6
     - none
     - The lanes clear their accumulators and ``echo_tready`` rises. Pings
       can be sent, and the grid of step 2 still holds.

.. list-table:: BIST timing at 115 MHz
   :header-rows: 1

   * - phase
     - ``clk`` cycles
     - time
   * - March C− on all 18 SRAMs in lockstep
     - 5,120
     - 44.5 us
   * - idle cycles around the change of ``bist_en``
     - 4
     - 0.03 us
   * - accumulator clear and credit return after the run
     - 512 + 8
     - 4.5 us
   * - BIST start to ``echo_tready``
     - about 5,650
     - about 49 us

Polling adds at most one status transfer (4 us) to the time at which done is
seen. A configuration write or BIST start during traffic is served only once
the current image has streamed out, and the ring stays busy until then.

Estimates
---------

These figures rest on an estimate or an abstract:

- the top's power (198.2 mW) counts each lane with its own run's power, and
  the activity comes from a simulation without cell delays, so glitch power is
  left out,
- 33 mA a tap assumes that the taps share the current evenly,
- the top's IR drop (0.191% and 0.299%) takes the lanes as abstracts, and the
  drop left to the chip adds two worst points that lie in different places,
- the ring transfer of about 100 ``ring_clk`` cycles and the BIST start to
  ``echo_tready`` of about 5,650 ``clk`` cycles are counted from the protocol
  and the March C− elements, not measured,
- about 525 cycles from ``rst_n`` to ``echo_tready`` is the specification's
  figure for the clear and the credit return.

Sign-off state
--------------

These views are release 1.0, commit 131d827. On a fresh clone of that
commit with an empty build folder, ``make -j 2 signoff SIGNOFF_ARGS=--release``
built both levels and gave SIGNOFF PASS at both with the release bars and
``signoff/pending`` empty, and every own check passed; ``make handoff`` then
built this set and read every view back. The release build's databases,
netlists, LEF and Liberty views equal, byte for byte, those of the earlier
whole runs whose figures this note quotes (the release record in ``runs/``).

Release 1.1 is commit 0e06658. On a fresh clone of that commit with an empty
build folder, one invocation of ``make -j 2 signoff SIGNOFF_ARGS=--release``
built the lane, release 1.0's top and the ECO, and gave SIGNOFF PASS at
``sif_lane``, ``sif`` and ``sif_eco1`` with the release bars and
``signoff/pending`` empty, and every own check of both releases passed;
``make handoff-1.1`` then built release 1.1's set and read every view back.
The lane's views and release 1.0's top came out byte for byte as in release
1.0's build, so this note's lane figures hold for both releases (the release
1.1 record in ``runs/``).

Release 1.2 is commit e7d9c7a. On a fresh clone of that commit with an empty
build folder, one invocation of ``make -j 2 signoff SIGNOFF_ARGS=--release``
built the lane, release 1.0's top and both ECOs and gave SIGNOFF PASS at
``sif_lane``, ``sif``, ``sif_eco1`` and ``sif_eco2`` with the release bars
and ``signoff/pending`` empty, and every own check of the three releases
passed, release 1.0's and 1.1's files equal to release 1.1's 24 digests
among them. ``make handoff-1.2`` then built release 1.2's set and read every
view back. Release 1.2's databases, netlists and views equal those of the
run whose figures this note quotes (the release 1.2 record in ``runs/``).

Release 2.0 is commit dccbc4d. On a fresh clone of that commit with an empty
build folder, one invocation of ``make -j 2 signoff SIGNOFF_ARGS=--release``
built both levels and gave SIGNOFF PASS at ``sif_lane`` and ``sif`` with the
release bars and ``signoff/pending`` empty, and every own check passed.
``make handoff`` then built release 2.0's set and read every view back, and
``make handoff-antenna`` (commit 1d19cb9, which changes no stage of the
flow) the same set with the annotated abstracts. Every sign-off figure that
``runs/signoff.csv`` records from the second pass equals the release run's
(the release 2.0 record in ``runs/``).

Release 2.0
-----------

Release 2.0 runs ``clk`` at 8.000 ns (125 MHz) in ``func`` and ``bist``, with
release 1.2's function at the ports. Both levels are placed, routed and
filled again, so every layer of both GDS files is new, and so are the
netlists, the LEF, Liberty and SPEF views and the SDC by mode. The outline,
the pins and the supply pins stay: the lane's abstract has release 1.x's
size and the same 461 pins with the same shapes. The port budgets above are
unchanged, and the SDC of each mode now sets 8.000 ns.

The same views serve a 115 MHz clock. Their arcs do not depend on the period,
so a chip that runs the block at 8.695 ns uses them as they are with its own
period, and every setup check then gains 0.695 ns while hold does not move.
Any period from 8.000 to 8.695 ns is covered in the same way.

The grade rests on the macros' read paths. At the slow corner a two-port
macro gives its read data about 6.9 ns after its clock and a single-port one
about 6.8 ns (5% derate included), so with setup and uncertainty a read
needs about 7.5 ns of the 8.000. Each register that takes read data sits at
its macro's pins. On release 2.0's second pass the lane's worst read path
keeps +0.544 ns and the image store's +0.650 ns at the slow corner.
``scripts/read_registers.tcl`` finds every read register within 34.2 um of
its pin in the lane and 24.5 um at the top, and clocked at least 0.116 ns
after its memory's read port. Nothing at the chip's level changes these
paths, but a supply droop that slows the macros eats into them first.

The Liberty views of the top now give the clock tree paths from the whole
latency, lanes included. In release 1.x the top's views gave a maximum below
the minimum (1.861 against 2.854 ns at slow), because ``write_timing_model``
picked the latest register inside a lane but wrote only the arrival at the
lane's pin. On release 1.x's top the corrected pair is 2.854 to 3.498 ns at
slow against 2.854 to 3.518 ns on the flat design. The maximum stays up to
0.020 ns below the flat figure, since the lane's own view gives one clock
tree path for any slew at its pin, so a chip that balances to the block's
latest register should add 0.02 ns or use the flat figures of the clock
check.

Release 2.0 is signed off (Sign-off state above). The read path slacks in
this section come from its second pass (runs/second_pass_2.0.rst), whose
sign-off figures its release run repeated; the read register figures are
the release run's own checks.

Under the kit's antenna deck made stricter (``scripts/antenna_strict.sh``, no
part of sign-off), one net in each lane reaches a cumulative ratio of 203.04
against 200 at Metal4: the lane's input ``B_BIST_ADDR[1]`` of its
accumulate stage's ``q_bank`` memory, where the memory's own Metal2 gives 62
of it. It lies wholly inside the lane, where the chip draws no wire; sign-off's antenna check and the kit's deck pass (the release
2.0 record in ``runs/``).

Release 1.1
-----------

Release 1.1 adds response bit 5, stream throttled (interface document,
Configuration ring), by a metal-only change on release 1.0's routed top. The
lanes, the pins, the outline and every cell's place are release 1.0's, so the
floorplan, the pin table and the lanes' views above hold for both releases.
The top's own views (GDS, LEF, Liberty, SPEF, netlist and SDC) are rebuilt from
the ECO's database, and the hand-off set of release 1.1 comes from
``make handoff-1.1``.

Only these GDS layers differ from release 1.0's, as ``scripts/gds_layers_diff.py``
lists them shape by shape (header dates aside). They are the masks that change.

.. list-table:: Layers changed in release 1.1
   :header-rows: 1

   * - layer
     - GDS layer and datatype
   * - Metal1
     - 8/0
   * - Metal2, and its fill
     - 10/0, 10/22
   * - Metal3, and its fill
     - 30/0, 30/22
   * - Metal4, and its fill
     - 50/0, 50/22
   * - Via1, Via2, Via3
     - 19/0, 29/0, 49/0

The change uses eight spare cells of the west strip, and one pin of the ring's
load gate for response bit 5 (``u_ring/_712_/B``) moves from its tie-low onto
the new status flop. The flag logic sits in the group nearest the ready
register's D input, because that input ends a path with little slack and
drives the flag's last gate.

.. list-table:: Spare cells used by release 1.1
   :header-rows: 1

   * - instance
     - cell
     - place (um)
     - function
   * - ``spare_g18_1``
     - ``sg13g2_sdfrbpq_1``
     - 191.04, 684.18
     - stream throttled flag, on ``clk``
   * - ``spare_g18_0``
     - ``sg13g2_sdfrbpq_1``
     - 191.04, 687.96
     - bit 5 of the held status word
   * - ``spare_g18_12``
     - ``sg13g2_o21ai_1``
     - 186.24, 684.18
     - flag's last gate, on the ready register's D input
   * - ``spare_g18_6``, ``spare_g18_2``, ``spare_g18_4``, ``spare_g18_11``
     - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``
     - 176.64 to 183.84, 684.18
     - flag logic
   * - ``spare_g31_10``
     - ``sg13g2_buf_2``
     - 75.84, 956.34
     - buffer of ``echo_tvalid`` for the flag logic

Both new flops are on scan chain 9, which holds 610 flops in release 1.1, so
the longest load is still 1,812 cycles. ``build/sif_eco1/spares_used.txt``
lists the used spares, and every other spare keeps its tied inputs for the
next change.

Release 1.2
-----------

Release 1.2 fixes the status read cut by ``rst_n`` (specification, Release
1.2). After ``rst_n`` the block serves no ring request, a status read
included, until the clear after the reset has finished (about 525 ``clk``
cycles), and ``ring_dout`` stays 1 until then (interface document, Resets at
the ports). Nothing else at the pins changes, and a bring-up that polls
``ring_dout`` for 0 works as before. The change is made in metal on release
1.1's routed top. The lanes, the pins, the outline and every cell's place are
those of releases 1.0 and 1.1, so the floorplan, the pin table and the lanes'
views above hold for all three releases. The top's own views are rebuilt from
the ECO's database, and ``make handoff-1.2`` collects release 1.2's set into
``build/handoff_1.2/``, which is release 1.1's set with the top's views
replaced.

``scripts/gds_layers_diff.py`` compares the GDS shape by shape, header
dates aside. Only the ten layers below differ from release 1.1, and the same
ten differ from release 1.0. The fill of
Metal1 was drawn again and came out the same.

.. image:: ../runs/sif_eco2_change.png
   :width: 50%

The picture shows the top's drawn Metal1 to Metal4 and Via1 to Via3 in the
west strip (x 57.7 to 214.4 um, y 469.5 to 691.4 um), the shapes that differ
from release 1.1 in full colour and the rest pale, without fill, cells,
SRAMs or lanes. The ECO's run record in ``runs/`` gives the command and the
count of changed shapes on each layer.

.. list-table:: Layers changed in release 1.2
   :header-rows: 1

   * - layer
     - GDS layer and datatype
   * - Metal1, Metal2, Metal3, Metal4
     - 8/0, 10/0, 30/0, 50/0
   * - Via1, Via2, Via3
     - 19/0, 29/0, 49/0
   * - Metal2, Metal3, Metal4 fill
     - 10/22, 30/22, 50/22

The change uses spare cells near ``u_config`` in the west strip, one scan
flop for ``serve_ready`` and a few gates for its set term and the qualified
serve. Four driven pins in the logic of the synchronized request move onto
the qualified net (``u_config/_246_/B``, ``_250_/D``, ``_254_/D`` and
``_257_/B``), and the scan input of ``u_distributor/cleared`` moves onto the
new flop, as the ECO's log lists them.

.. list-table:: Spare cells used by release 1.2
   :header-rows: 1

   * - instance
     - cell
     - place (um)
     - function
   * - ``spare_g33_0``
     - ``sg13g2_sdfrbpq_1``
     - (192.96, 544.32)
     - ``serve_ready``, on ``clk``
   * - ``spare_g33_5``, ``spare_g33_6``
     - ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - (185.76, 540.54), (182.88, 548.10)
     - set term of ``serve_ready``
   * - ``spare_g33_7``, ``spare_g33_3``
     - ``sg13g2_inv_1``, ``sg13g2_nand2_1``
     - (182.40, 540.54), (186.24, 548.10)
     - the qualified serve

The new flop is on scan chain 9, which holds 611 flops in release 1.2, so the
longest load is still 1,812 cycles. ``build/sif_eco2/spares_used.txt``
lists the spares used by releases 1.1 and 1.2, and every other spare keeps its
tied inputs for the next change. The top's abstract with antenna data is
``build/sif_eco2/sif_antenna.lef``, handed off as ``sif.lef``.
