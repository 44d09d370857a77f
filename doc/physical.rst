Physical design
---------------

The die is one row of regions laid out west to east in the order of the data.
The west strip takes the echo stream and the ring and holds the distributor,
the configuration and the BIST controller. The four lanes follow, each a
hardened ``sif_lane`` at R0, with 40 um channels between them. The east strip
holds the combiner between the two image macros and sends the image stream
out. A corridor along the south edge carries the clock trunk and the signals
that every lane needs from the top. Figures marked as estimates rest on a count
of cells before synthesis or on a hand model, and are set again from the first
synthesis and layout of each level. Figures marked as planned are measured by
the flow once the level is built.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - width x height (um)
   * - west strip
     - ports, distributor, ring, configuration, BIST controller, reset
       synchronizers
     - 150.24 x 1,402.38
   * - lanes 0 to 3
     - ``sif_lane`` at R0
     - 1,440 x 1,402.38 each
   * - channels
     - chain hops between neighbours, five in all
     - 39.84 x 1,402.38 each
   * - east strip
     - image 0 at the north edge (R0), combiner, image 1 at the south edge
       (MX), image port
     - 831.36 x 1,402.38
   * - south corridor
     - clock trunk, BIST bus, ``drn_hold`` and ``ping_done`` of each lane,
       ``rst_n``
     - 6,940.80 x 79.38
   * - die
     - the above, with margins of 50.40 um east and west and 52.92 um north
       and south for the core ring
     - 7,041.60 x 1,587.60

The core is 150.24 + 5 x 39.84 + 4 x 1,440 + 831.36 = 6,940.80 um wide and
1,402.38 + 79.38 = 1,481.76 um high. Every width is a whole number of sites and
every height a whole number of rows, so the lanes sit on the top's row grid,
and that puts the channels at 39.84 um, inside the specification's 40 um limit.
The west strip is 150.24 um rather than 160 um so that no TopMetal2 strap
comes within 5 um of the ring's west side. The lanes are at x = 240.48,
1,720.32, 3,200.16 and 4,680.00 um and y = 132.30 um. The channels hold only straight
Metal3 wires from one lane's east pins to the next lane's west pins at the same
height, so a hop is 40 um long.

The east strip is set by the image macro (RM_IHPSG13_1P_512x64_c2_bm_bist,
784.48 x 191.34 um in the kit's LEF) with a 10 um halo on each side. Both image
macros turn their pin edge toward the combiner, which fills the 877 um between
them. The west strip and the corridor are sized from the top's estimate of
12,500 instances and its wiring, and are set again from its first synthesis.

.. list-table:: Top pin edges
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``echo_*``, ``ring_*``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in[9:0]``, ``scan_out[9:8]``
   * - east
     - ``img_*``, ``scan_out[7:0]``
   * - south
     - ``clk``, at the middle of the edge
   * - north and south
     - ten TopMetal2 supply taps

Lane outline
~~~~~~~~~~~~

A lane holds four two-port macros (RM_IHPSG13_2P_512x32_c2_bm_bist, 685.49 x
219.77 um in the kit's LEF): the even and odd echo banks along the north edge
at R0, and the I and Q accumulators along the south edge at MX. Every signal
pin of the macro lies on one long edge, so both rows face the middle band with
their pins, and the pipeline runs from the echo fetch beside the north pins,
through range, index, interpolation and multiply, to the accumulate as a bit
slice along the south pins.

The width comes from two macros side by side with a 60 um gap between them:
2 x 685.49 + 60 = 1,431 um, which is 1,431.36 um of whole sites inside a
1,440 um die. The gap in the south row brings the lane's ``clk``, ``rst_n``,
``lane_id``, ``bist_*``, ``scan_en``, ``scan_mode``, ``drn_hold`` and
``ping_done`` pins in from the corridor.

The height comes from the utilization. Utilization counts standard cells
(without fill, decap and spares) and macros over the core. The macros take
4 x 685.49 x 219.77 = 602,600 um². Before synthesis the cells were estimated
at 375,000 um²:

.. list-table:: Lane cell estimate
   :header-rows: 1

   * - cells
     - count
     - area (um²)
   * - scan flops, ``sg13g2_sdfrbpq_1`` class (about 65 um² each)
     - 3,000
     - 195,000
   * - other logic (about 11 um² each)
     - 15,000
     - 165,000
   * - hold delay cells on macro and chain inputs
     - about 900
     - 15,000
   * - total (estimate)
     -
     - 375,000

The first synthesis of the lane (``PHASE_ENTRIES`` 512) gave 26,563 cells and
381,000 um², placement with its repairs 28,093 instances and 433,800 um², and
the clock tree and hold repair about 475,000 um² (flow runs on the lane RTL of
commit 29020f6). At 54% the core must then be (602,600 + 475,000) / 0.54 =
1,995,600 um², or 1,394 um high at 1,431.36 um. We take 369 rows
(1,394.82 um) in a 1,402.38 um die. The band between the macro rows is
1,394.82 − 2 x 219.77 = 955 um high. Decap and spares are placed inside this outline, which never grows for
them.

RTL freeze and the held outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 74f348c, the last change to ``rtl/``. From here on
an RTL change needs a reason from a report, a review or a failing test, and
the commit that makes it names that reason. The outline is held with it:

.. list-table:: Held outline
   :header-rows: 1

   * - level
     - die (um)
     - die area (um²)
     - core (um)
   * - ``sif_lane``
     - 1,440.00 x 1,402.38
     - 2,019,427
     - 1,431.36 x 1,394.82
   * - ``sif``
     - 7,041.60 x 1,587.60
     - 11,179,244
     - 6,940.80 x 1,481.76

At 54% the lane's core of 1,431.36 x 1,394.82 = 1,996,490 um² holds
0.54 x 1,996,490 − 602,600 = 475,500 um² of standard cells besides its four
macros, and one point of utilization is about 20,000 um². The routed lane
before its ECO had 483,900 um² of cells without fill, decap and spares, or
54.4%, and the project's own utilization check holds the final database to
54% within one point. The top's die follows from the lane. Its core is the
west strip, four lanes, five channels and the east strip wide
(150.24 + 5 x 39.84 + 4 x 1,440 + 831.36 = 6,940.80 um) and a lane plus the
corridor high (1,402.38 + 79.38 = 1,481.76 um), and the ring margins of 50.40 um
and 52.92 um make the die 7,041.60 x 1,587.60 um.

.. list-table:: Lane pins
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west and east, at equal heights
     - ``drn_i_*`` and ``drn_o_*`` from 300 um, ``scan_in`` and ``scan_out``
       from 560 um, ``ech_i_*`` and ``ech_o_*`` from 800 um, 1.68 um apart
     - Metal3
   * - south, in the gap between the accumulators
     - ``clk``, ``rst_n``, ``lane_id``, ``scan_en``, ``scan_mode``,
       ``bist_*``, ``drn_hold``, ``ping_done``, 0.96 um apart
     - Metal2

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals and clock
     - supply
   * - ``sif_lane``
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps over the macros, TopMetal1 stripes
   * - ``sif``
     - Metal1 to Metal5, in the strips, channels and corridor only
     - TopMetal1 and TopMetal2

The macros block Metal1 to Metal4 over their whole area, so over a lane's
macro rows only Metal5 is free for signals, and it also carries the macro
straps. The top has no signal layer above Metal5 and a lane's abstract blocks
Metal1 to Metal5, so no top net crosses a lane. Every top net runs in the
strips, the channels or the corridor, which is why the corridor exists.

Fill keeps Metal1 to Metal5 between 35% and 60% and TopMetal1 and TopMetal2
between 25% and 70% in every 200 um window, the kit's density rules. A
TopMetal2 strap of 10 um on every lane stripe covers about 40% of a lane.
The lane is judged on its own GDS too, so it carries TopMetal2 fill in the
columns between the straps' footprints, 3 um clear of them, drawn in its GDS
alone (27.7%). The top keeps its own TopMetal2 fill off the lanes. The top's
die margins hold no cells, so the top's GDS gets Activ, Metal2 and Metal3
fill there to keep those layers over 35% across the die.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the south edge and runs west along the
corridor for 335 um to a point below the channel between lanes 1 and 2. There
it splits into two legs of 1,480 um, which end below the channels between
lanes 0 and 1 and between lanes 2 and 3. Each leg splits again into two
branches of 740 um to the lane clock pins in the south gaps. Every lane pin is
thus 2,555 um of trunk from ``clk`` with the same topology, and neighbouring
lanes share their path down to the last split (lanes 1 and 2 down to the
first). The west strip's sinks branch off lane 0's branch and the east strip's
off lane 3's, each padded to the lanes' mean arrival.

.. list-table:: Clock budget at the slow corner
   :header-rows: 1

   * - quantity
     - limit
     - planned
   * - insertion, ``clk`` pin to every flop and macro
     - 5.1 ns
     - about 4.3 ns
   * - trunk, ``clk`` pin to a lane pin
     -
     - about 1.3 ns (estimate)
   * - insertion inside a lane, lane pin to every flop and macro
     - 3.0 ns
     - up to 3.0 ns
   * - spread over every flop and macro pin of the die
     - 0.7 ns
     - within 0.7 ns

The trunk estimate scales the corridor figure of the timing section (5.4 mm
of buffered wire in 2.8 ns) to 2,555 um. The project's clock script measures
insertion and spread on the flat design at the slow corner.

The read path from a macro's clock pin to the register at its read pins has
under half a nanosecond of slack at the slow corner at 8.000 ns, so that
register sits in the nearest free row at its pin (the place stage fixes it
there before global placement), and it must not be clocked before the macro.
The tree builder clocks the macros about as late as the latest flops, so the
clock tree stage moves each macro's read clock pin up the tree, onto the net
one or two buffers above the leaves of its read registers (behind the same
clock gate, and with room for one more load). The macro's read port is then
clocked about one buffer earlier than its read registers, and no sink gets
later. A two-port macro's write port (``A_CLK``) stays on its leaf, since
only ``B_DOUT`` carries read data. Any read
register still clocked less than 0.05 ns after its macro then goes behind one
more buffer on its leaf. The
earlier macro clock also takes a little from the hold that the macro inputs
need, and costs their setup paths the same, which have about 5 ns to spare.

.. list-table:: Read path at the slow corner
   :header-rows: 1

   * - item
     - ns
   * - period
     - 8.000
   * - macro access, 6.912 ns on release 1.0's routed lane (0.033 ns clock
       slew, 7 fF) with the 5% late derate
     - −6.91
   * - setup uncertainty
     - −0.26
   * - setup of the ``sg13g2_sdfrbpq_1`` read register
     - −0.36
   * - derate on the short clock path that the macro and the register do not
       share (estimate)
     - −0.05
   * - slack
     - 0.42

The macro inputs need 0.96 to 1.03 ns of hold at the slow corner with sharp
edges (up to 1.4 ns with slow ones) and 0.34 to 0.40 ns at the fast corner.
A register gives about 0.27 ns of clock-to-output, so an offset alone would
have to lead the macro clock by about 0.8 ns, more than the whole 0.7 ns
spread, and it would take the same time from every setup path into the macro.
Every driven macro input therefore gets a delay cell in the lane, BIST ports
included, about 700 cells and 11,000 um² a lane (estimate). Every chain input
of a lane (``ech_i_*``, ``drn_i_*``, ``scan_in``) also gets one, because a hop
between lanes sees the derate on the clock paths that the two lanes do not
share. The hop budgets are derived in the timing section.

The clock gates (wrapped ``sg13g2_slgcp_1``) are part of the tree and count
in its insertion and spread.

Power grid
~~~~~~~~~~

The lane grid has Metal1 rails along the rows and TopMetal1 stripes over the
whole lane, which are the lane's supply pins. The stripes are 8 um wide, run
north to south, and repeat every 50.4 um for each supply, with VDD and VSS
25.2 um apart. Narrow via stacks join the rails to the stripes and leave most
vertical tracks free. Over each macro, Metal5 straps 4 um wide every 20 um
cross the macro's Metal4 supply pins and climb to the stripes. Note that the
macro has two power pins on the same supply. ``VDD!`` covers the 47 um of
periphery along the pin edge (39 um on the image macro) and ``VDDARRAY!`` the
array, so the straps must cross both bands and both are joined to ``VDD``.

The top grid is planned as follows. TopMetal2 straps run north to south over
the whole die, against the layer's preferred direction. Over a lane each strap
is placed on a TopMetal1 supply pin of the lane, found by query on the lane's
abstract, and joined to it along its length. The top has its own TopMetal1
stripes in the strips, channels and corridor. A core ring on TopMetal1 and
TopMetal2, one side of 20 um for each supply and 5 um between them, runs in
the 50 um margin. Every strap lands on the north and south sides of the ring.
Where a strap crosses the other supply's side it passes over that side's
TopMetal1, so that side's TopMetal2 is cut there. A tap of the inner side's
supply crosses the outer side in the same way. The lanes are abstracts in
the top's analysis, so the straps are the only path from the taps across a
lane.

The top is fed only at ten TopMetal2 taps on the ring, which are its supply
pins and the sources of its IR analysis:

.. list-table:: Supply taps (x in um from the west die edge)
   :header-rows: 1

   * - edge
     - 705
     - 2,115
     - 3,525
     - 4,935
     - 6,345
   * - north
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - south
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um (the kit's TM2.bR). This holds for the straps, the
two ring sides and the tap stubs. A strap on a lane stripe can be at most
25.2 − 5 = 20.2 um wide, and we plan 10 um. The project's own script measures
the rule on the final top layout.

The IR limit is 2% of the supply on each rail at 1.25 times the peak-workload
power. Static drop scales with current, so this is 1.6% at the workload's own
power, which is the power of the sustained testbench run (all lanes at full
footprint, the combiner draining). Since the drops of the two levels add, each
level gets 0.8%, which is 9.6 mV at the typical corner's 1.2 V.

.. list-table:: Power and drop (estimates)
   :header-rows: 1

   * - level
     - power at the typical corner
     - drop limit
     - estimated drop
   * - lane
     - 60 mW each, 29 mW of it from about 250 pJ of macro access a cycle
     - 9.6 mV
     - set by the via stacks, measured by signoff
   * - top
     - 40 mW of its own, 280 mW through its taps
     - 9.6 mV
     - 5 to 7 mV

The top's estimate comes from a resistor model of the two ring sides and the
straps with the lanes' current spread evenly under the straps (233 mA, about
47 mA a tap). Most of the drop is along the ring between taps. The model is not
part of the flow and the signoff IR run replaces it.

Decap and spare cells
~~~~~~~~~~~~~~~~~~~~~

Each level places decap of at least 3% of its row area. In a lane the rows
cover the core less the macros and their 10 um halos, about 1,152,000 um², so
the lane needs about 34,600 um² (about 2,700 ``sg13g2_decap_8``, estimate).
They go first into the rows along each macro's pin edge, where ``VDD!``
enters, and then along the lane's clock spine. Every clock trunk buffer (a
clock buffer that drives no flop or macro) also gets an ``sg13g2_decap_4``
against it at the clock tree stage, before the rows around it fill, and the
project's decap script fails on any trunk buffer without decap within 25 um. The top's rows in its strips,
channels and corridor cover about 1,755,000 um², so it needs about 52,700 um²
(estimate), beside the image macros' pin edges and along the clock trunk.

Spare cells are at least 1.5% of the cell area of each level, with every input
tied, and every flop lies within 150 um of a spare group. A group (planned) is
two flops, two NAND2, two NOR2, two inverters, a MUX2 and a buffer, about
200 um². In a lane the groups sit on a grid of 7 columns and 4 rows over the
middle band (204 x 203 um), so no point of the band is more than 144 um from a
group, and one more group sits in each 60 um gap, where the input registers
of the south pins can be placed. That makes 30 groups, about 6,000 um², or
1.6% of the estimated cell area. The top's flops are all in its two strips.
One column of six groups covers the 160 um west strip and a grid of 4 by 5
groups the combiner between the image macros. We expect the corridor and the
channels to hold only buffers and delay cells. If placement puts a flop there,
a group is added beside it. The flow's own script checks the share and the
150 um coverage on the placed design.

Test structures
~~~~~~~~~~~~~~~

Scan replaces every flop. A lane has 3,179 flops in eight chains of 397 or
398 (about 3,000 and 375 were estimated), which the flow stitches after
placement from ``scan_in`` on the west edge to ``scan_out`` on the east edge.
At the top, chains 0 to 7 run from ``scan_in[i]`` on the west edge straight
into lane 0, through lanes 0 to 3 and then through one of eight bands of the
east strip's flops to ``scan_out[i]`` on the east edge. The west strip's
``clk`` flops cannot join them, because a flop between ``scan_in[i]`` and
lane 0 would rewire a lane input that the equivalence check compares with the
RTL. They form chain 9, and the ``ring_clk`` flops chain 8, and both start
and end beside the ring's pins on the west edge. The two clocks never share a
chain, so no lockup latches are needed.

.. list-table:: Top scan chains (flops, top placement with chain 9)
   :header-rows: 1

   * - chain
     - clock
     - path
     - flops
   * - 0 to 7
     - ``clk``
     - lanes 0 to 3 (397 or 398 each), east strip (219 or 220)
     - 1,808 to 1,812
   * - 8
     - ``ring_clk``
     - ring
     - 197
   * - 9
     - ``clk``
     - west strip
     - 608

The figures come from the scan shift check on the netlist of the top's global
placement with this chain order, on the routed lane of the top's second pass.
The longest chain takes about 73 us to load at 25 MHz. Chain 9 is a third as
long as chains 0 to 7, so it needs no second port pair. No chain ends on a
synchronizer's first stage. With ``scan_mode`` high every reset synchronizer
passes its port straight through and every clock gate is open.

The BIST controller sits in the west strip. Its command bus (``bist_en``,
``bist_wr``, ``bist_rd``, ``bist_addr[8:0]``, ``bist_wdata``,
``bist_expect``, ``bist_clear``) runs along the corridor to the south pins of
every lane and to the image macros, and each lane's ``bist_fail[3:0]`` comes
back the same way. A run takes 5,120 cycles of March C− and four idle cycles
around ``bist_en``, about 41 us at 125 MHz.

Throughput
~~~~~~~~~~

A ping is 1,024 updates, 256 in each lane. At full footprint a lane issues one
update a cycle, and while a drain runs the sequencer adds one drain read after
every 16 updates, at most 16 a ping, so a ping takes at most 256 + 16 = 272
cycles. At 115 MHz that is 1,024 / 272 x 115 MHz = 433 million updates a
second, against the survey's 420 million, which would allow
1,024 x 115 / 420 = 280 cycles. The margin is 8 cycles a ping (3%) for stalls.
At release 2.0's 125 MHz the same 272 cycles give 471 million updates a
second, and the survey would allow 305 cycles a ping.
At full footprint there are none, because consecutive pings meet on no word
within two cycles (the last update of a ping is pixel 255 and the first of the
next is pixel 0) and drain reads address the other slot.

The rest of the data flow keeps up with that rate:

.. list-table::
   :header-rows: 1

   * - resource
     - load for one ping
     - capacity in 272 cycles
   * - echo stream
     - 130 beats
     - 272 beats
   * - echo bank port A (ingress) in each lane
     - 64 cycles
     - 272 cycles
   * - echo bank port B (fetch) in each lane
     - 256 reads
     - 272 reads
   * - drain chain slot of each lane
     - 16 words
     - 34 slots
   * - combiner and image macro (two cycles a word)
     - 64 words, 128 cycles
     - 272 cycles

A view's 256 drain reads finish within 16 full pings, inside the 32-ping
minimum view. An image streams out in 1,024 cycles while the next takes at
least 32 pings (8,704 cycles) to fill, so the swap never waits while
``img_tready`` stays high. The workload run of the testbench prints the
longest interval between two ping completions of all four lanes in steady
state at full footprint while a drain runs, and the specification's limit
holds it to 272 cycles.
