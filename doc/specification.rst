Corncrake-SIF image former
==========================

Corncrake-SIF is the circular-SAS backprojection image former of the seabed
target-classification sonar processor. It takes range-compressed echo windows
from the fabric, backprojects every ping onto a 32 x 32-pixel image and streams
finished images out. The image is split into four 16 x 16 tiles, one for each of
four identical lanes, and every lane makes one pixel-ping update per cycle at
125 MHz (release 2.0, which also runs at the specified 115 MHz). The block is built in IHP SG13G2 as two hardened levels: ``sif_lane``,
instantiated four times with no parameter override, and the top ``sif``, which
holds the distributor, the combiner, the two image macros, the configuration
ring and the memory BIST controller.

This document is the specification. The port and register view, with the
outcome wherever two requests meet on one resource, is in the interface
document (Corncrake-SIF interface). The lane pipeline, the port budgets and the
physical design follow in the last sections.

Operation
---------

The fabric sends pings on the echo stream. Each ping is two header beats and
128 sample beats. The distributor checks the framing, admits a ping only when
every lane has a free echo slot, and sends every beat down the echo chain, a
registered bus that passes through the four lanes from west to east. Each lane
writes its own 128-sample window into its echo banks and keeps the header in a
FIFO.

A lane then backprojects the ping onto its tile. For each pixel of the ping's
footprint box it computes the range from the sonar, reads the two neighbouring
echo samples, interpolates, rotates the result by the two-way phase and adds it
to the pixel's I and Q accumulators. A view is a run of pings that ends with a
ping whose header carries ``view_last``. When a view closes, the lane switches
accumulator slots and drains the closed slot down the drain chain to the
combiner, which adds each pixel's weighted I² + Q² into the filling image. After
the last view of an image (``image_last``) the two image macros swap and the
full one streams out.

A typical survey runs like this: the host writes the grid over the ring, the
fabric sends 64 pings in two views of 32, the second with ``image_last``, and
1,024 pixels leave on the image stream about 21,000 cycles after the first
ping (17,408 cycles of updates, the last drain and the stream-out).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.000 ns (125 MHz) in ``func`` and ``bist``, 40 ns in ``shift``
     - lanes, distributor, combiner, image output, BIST controller
   * - ``ring_clk``
     - 40 ns (25 MHz) in every mode, asynchronous to ``clk``
     - configuration ring

The modes are ``func`` (normal operation), ``shift`` (scan shift at 25 MHz,
``scan_en`` and ``scan_mode`` at 1) and ``bist`` (March C− at the ``clk`` rate, entered
over the ring while ``scan_mode`` is 0).

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring. Each is
asserted asynchronously and released through a two-flop synchronizer in its
own domain. While ``scan_mode`` is 1, each synchronizer passes its reset port
straight through, so the tester controls every flop's reset.

The core synchronizer sits in the west strip and releases the distributor, the
configuration and the BIST controller directly. The lanes, the combiner and the
image store pass its output through a two-flop reset stage of their own, so
their release is a register-to-register hop across the die and every reset
tree is local to its region. If ``rst_n`` rises before clock edge 1, the west
strip leaves reset at edge 2, and the lanes, the combiner and the image store
at edge 4. Every signal between the west and east strips is registered at both
ends with only wire between, which adds one cycle to each such path.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - effect on the other domain
   * - ``rst_n``
     - 4 ``clk`` cycles, with ``clk`` running
     - every ``clk`` register: pings buffered and in flight, the view and image
       state, both images, the configuration registers (to zero), status flags,
       counters and the BIST result
     - none. A ring transfer in progress waits. Release 1.2 serves it once
       the clear after the reset has finished, unless the ring has already
       answered it (see Crossings)
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, with both clocks running
     - the ring shift register, the ring request and the ring's view of the
       acknowledge
     - none on traffic. A configuration write that the core has not yet applied
       is dropped. One that it has applied stands. The core never applies part
       of a word

After ``rst_n`` is released, every lane writes zero to all 512 words of both
accumulators (512 cycles) and then returns its eight echo-slot credits to the
distributor, one a cycle, on ``ping_done``. ``echo_tready`` is low until every
lane has returned its credits, about 525 cycles after the release. The same
happens after BIST. No port accepts a transfer while the logic behind it is in
reset: ``echo_tready`` and ``img_tvalid`` are low during ``rst_n``, and
``ring_dout`` is 1 (busy) and ``ring_en`` and ``ring_upd`` are ignored during
``ring_rst_n``.

Why these lengths: both resets assert every flop asynchronously, so the length
only has to let the synchronizers and the crossing handshakes settle. Four
``ring_clk`` cycles (160 ns) cover the three ``clk`` cycles in which the core
sees a dropped request and lowers its acknowledge. The ring's acknowledge
synchronizer is preset to 1 by ``ring_rst_n``, so the ring accepts no new update
until it has seen the real acknowledge low for two cycles after the release.
Four ``clk`` cycles cover the core's reset synchronizer and the reset stages
of the lanes and the east strip.

Echo stream and framing
-----------------------

The echo stream is an AXI4-Stream of 128-bit beats (``echo_tdata``,
``echo_tvalid``, ``echo_tready``, ``echo_tlast``, ``echo_tuser``). A ping is
two header beats with ``echo_tuser`` high, then 128 sample beats with
``echo_tuser`` low, the last with ``echo_tlast``.

.. list-table:: Header beat 0
   :header-rows: 1

   * - bits
     - field
     - format
   * - 17:0
     - sonar x (``sx``)
     - signed, unit u
   * - 49:32
     - sonar y (``sy``)
     - signed, unit u
   * - 81:64
     - sonar height (``sz``)
     - signed, unit u
   * - 111:96
     - view number
     - unsigned
   * - 127:112
     - view weight ``w``
     - unsigned, scale 2\ :sup:`-16`
   * - others
     - reserved
     - ignored

.. list-table:: Header beat 1
   :header-rows: 1

   * - bits
     - field
     - format
   * - 11:0, 27:16, 43:32, 59:48
     - window start sample of lanes 0, 1, 2 and 3
     - unsigned
   * - 64
     - ``view_last``
     - the view closes after this ping
   * - 65
     - ``image_last``
     - the image closes after this ping, and implies ``view_last``
   * - others
     - reserved
     - ignored

The length unit u is 1/64 of the echo sample spacing Δr, so a range in u has
six fraction bits of a sample. Sample beat j (0 to 127) carries samples
4⌊j/4⌋ to 4⌊j/4⌋ + 3 of lane (j mod 4), sample 4⌊j/4⌋ + i in bits 32i + 15 to
32i (I) and 32i + 31 to 32i + 16 (Q), each a signed 16-bit integer. The
combiner uses the weight and the view number of the ``view_last`` ping.

The distributor checks every beat against the expected framing.

.. list-table:: Framing errors
   :header-rows: 1

   * - case
     - action
   * - a beat with ``echo_tuser`` low where header beat 0 is expected
     - discarded, error flag set (also right after an early ``echo_tlast``
       abort, but not while discarding up to the next header)
   * - ``echo_tlast`` on a header beat, or ``echo_tuser`` low on header beat 1
     - abort, discard up to the next beat with ``echo_tuser`` high
   * - ``echo_tlast`` on sample beat 0 to 126
     - abort, the next beat is expected to be header beat 0
   * - ``echo_tlast`` missing on sample beat 127
     - abort, discard up to the next beat with ``echo_tuser`` high
   * - ``echo_tuser`` high on a sample beat
     - abort, and that beat is taken as header beat 0 of the next ping

A sample beat with both ``echo_tuser`` and ``echo_tlast`` high aborts the ping
and is discarded, with the beats up to the next beat with ``echo_tuser`` high.
``echo_tlast`` on header beat 0 aborts without an abort beat, since nothing has
left the distributor and no credit was spent.

An abort sets the sticky error flag and increments the abort counter
(saturating at 255). It sends an abort beat down the echo chain, on which every
lane rewinds the partial echo slot and header entry, and the distributor
restores the credit itself. Header beat 1 is complete once it has been taken
with ``echo_tuser`` high and ``echo_tlast`` low. If the aborted ping's header
beat 1 was complete and carried ``view_last`` (or ``image_last``), the abort
beat carries those flags and every lane commits the ping as an empty ping with
those flags instead of rewinding. It closes the view in every lane and writes
the view FIFO, so one bad ping costs only its own updates. Its credit then
returns on ``ping_done`` like any other ping.

Admission
---------

``echo_tready`` is high in the middle of a ping, and while discarding unless
BIST runs or the lanes have not finished their clear. At header beat 0 it is
high only if all of these hold: every lane has a credit, the combiner's view
FIFO has room, no BIST is running, the lanes have finished their clear, and the
distributor is not holding for a pending configuration write or BIST start. A
pending write or BIST start holds admission at once if no image is open.
Otherwise it lets traffic run up to and including the next ping that carries
``image_last`` (a ping aborted with ``image_last`` counts), and then holds
admission until the request is served. An image is open from the commit of its
first ping until its ``image_last`` ping commits or is aborted with its flags,
so a ping admitted before the request opens its image when it commits. A header
beat 0 that arrives in place of a sample beat, or while the distributor
discards, is kept in the distributor, and ``echo_tready`` stays low until the
admission conditions hold.

The block is idle when no ping is buffered or in flight (all credits are back),
no view is open (no ping committed since the last view closed), no image is
partly filled, no view waits to drain or is draining, the combiner is empty, no
image is waiting or streaming, BIST is not running, and the echo chain has
been quiet for seven cycles (so every lane has acted on an abort or
configuration beat). A header beat 0 that waits in the distributor is not a
buffered ping, so a write or BIST start is served with it waiting and the ping
is admitted afterwards. A configuration write or a BIST start is served only
while the block is idle. Status reads are served at once. The core copies the
command from the held request word once, one cycle after the synchronized
request rises, and every decision uses that copy.

Echo chain
----------

The echo chain is ``ech_*``: ``valid``, ``kind[2:0]`` and ``data[127:0]``,
registered once in every lane and passed on unchanged on ``ech_o_*``.

.. list-table:: Echo chain kinds
   :header-rows: 1

   * - kind
     - beat
     - data
   * - 0
     - header beat 0
     - as on the stream
   * - 1
     - header beat 1
     - as on the stream
   * - 2
     - sample beat
     - as on the stream
   * - 3
     - last sample beat (commit)
     - as on the stream
   * - 4
     - configuration
     - grid and phase fields, see the table below
   * - 5
     - abort
     - bit 0 ``view_last``, bit 1 ``image_last`` of the aborted ping (0 when
       unknown). Bits 127:2 are not defined and the lanes ignore them

.. list-table:: Configuration beat
   :header-rows: 1

   * - bits
     - field
     - format
   * - 17:0
     - grid x of image column 0 (``x0``)
     - signed, unit u
   * - 49:32
     - grid y of image row 0 (``y0``)
     - signed, unit u
   * - 79:64
     - pixel pitch (``pitch``)
     - unsigned, unit u
   * - 111:96
     - phase step (``phase_step``)
     - unsigned, 2\ :sup:`-20` cycle per u

A lane counts sample beats after header beat 1 and takes beat j when
j mod 4 equals its ``lane_id``. The last sample beat commits the ping: the
header entry and the echo slot become visible to the setup unit.

Lane
----

Ingress and echo banks
~~~~~~~~~~~~~~~~~~~~~~

Each lane has an even and an odd echo bank (two-port 512 x 32). A word is one
complex sample, I in bits 15:0 and Q in bits 31:16. The bank holds eight slots
of 64 samples, and slot s occupies words 64s to 64s + 63. Sample n of the
lane's window is in the even bank if n is even and the odd bank if n is odd, at
word 64s + ⌊n/2⌋. A sample beat of the lane carries samples 4q to 4q + 3, and
ingress writes 4q and 4q + 2 to the even bank and 4q + 1 and 4q + 3 to the odd
bank over two cycles, on port A. Port B is read by the echo fetch. The header
FIFO has eight entries beside the eight slots and holds ``sx``, ``sy``, ``sz``,
the lane's window start, ``view_last``, ``image_last`` and an empty flag.

Datapath
~~~~~~~~

Every quantity below is exact in two's complement and is what the reference
model computes. For lane L the tile row is ⌊L/2⌋ and the tile column is
L mod 2. Tile pixel p (0 to 255) is at tile row ⌊p/16⌋ and column p mod 16,
image row R = 16⌊L/2⌋ + ⌊p/16⌋ and image column C = 16 (L mod 2) + p mod 16.

.. list-table:: Datapath quantities
   :header-rows: 1

   * - quantity
     - definition
     - format
   * - pixel position
     - px = x0 + C·pitch, py = y0 + R·pitch, wrapped to 18 bits
     - signed 18, u
   * - offsets
     - dx = px − sx, dy = py − sy, wrapped to 18 bits
     - signed 18, u
   * - squared range
     - r² = dx² + dy² + sz²
     - unsigned 36, u²
   * - range
     - r = ⌊√r²⌋
     - unsigned 18, u
   * - sample position
     - sp = r − 64·start
     - signed 19, u
   * - sample index, fraction
     - n = ⌊sp/64⌋, f = sp mod 64
     - signed 13, unsigned 6
   * - window test
     - the pixel is dropped unless 0 ≤ n ≤ 126
     -
   * - phase
     - φ = (r·phase_step) mod 2\ :sup:`20`
     - unsigned 20, 2\ :sup:`-20` cycle
   * - table index
     - k = ⌊φ / 2\ :sup:`20−b`⌋, with 2\ :sup:`b` = ``PHASE_ENTRIES``
     - unsigned b
   * - table entry
     - c = round(32767·cos(2πk/2\ :sup:`b`)), s = round(32767·sin(2πk/2\ :sup:`b`))
     - signed 16 each
   * - interpolated echo
     - v = e\ :sub:`n` + ⌊((e\ :sub:`n+1` − e\ :sub:`n`)·f + 32)/64⌋, for I and Q
     - signed 16 each
   * - rotated echo
     - a = ⌊(v\ :sub:`I`·c − v\ :sub:`Q`·s + 2\ :sup:`14`)/2\ :sup:`15`\ ⌋,
       b = ⌊(v\ :sub:`I`·s + v\ :sub:`Q`·c + 2\ :sup:`14`)/2\ :sup:`15`\ ⌋
     - signed 18 each
   * - accumulators
     - I += a, Q += b, modulo 2\ :sup:`32`
     - signed 32 each

The rounding is half up everywhere (add half, then floor). The interpolated
value always lies between its two samples, so it needs no saturation. The
rotated echo fits in 18 bits because \|v\| < 2\ :sup:`15`. A view of up to
16,384 pings cannot wrap an accumulator.

The geometry arithmetic wraps, so the host keeps \|dx\| and \|dy\| below
2\ :sup:`17` u (2,048 samples). ``PHASE_ENTRIES`` is a parameter of ``sif_lane``
(256, 512 or 1,024) and is 256. The table size was chosen from the cell
counts, because every size in range gave a lane well above the 18,000-instance
estimate and the smallest came nearest (scratch synthesis: 21,796 cells at
256, 22,053 at 512, 22,686 at 1,024). The phase table is a ROM of {c, s} pairs generated by
``rtl/gen_phase_table.py``, and an entry of a smaller table is the 1,024-entry
table's entry at k·1024/2\ :sup:`b`.

Setup
~~~~~

The setup unit works one ping ahead of the sequencer. It takes the next
committed header entry and finds sz², the per-ping constants and the footprint
box. The box is the range of tile rows and tile columns whose pixels the window
can reach: column c is in the box if \|dx\| ≤ r\ :sub:`max` for that column and
row R is in the box if \|dy\| ≤ r\ :sub:`max`, with
r\ :sub:`max` = 64·(start + 127) − 1 and dx, dy wrapped as above. The box is
conservative. Pixels inside it that the window cannot reach are dropped by the
window test. A ping with no column or no row in the box is empty.

Setup takes 21 cycles a ping and hands a new ping to the sequencer at most once
every 22 cycles. Pings with boxes of fewer than 22 pixels are therefore issued
at the setup's rate. A one-pixel box needs a pitch of about 8,130 to
8,730 u, since the window reaches at least 8,127 u.

Sequencer and hazards
~~~~~~~~~~~~~~~~~~~~~

The sequencer issues one operation a cycle: an update of a pixel of the box in
raster order (rows outer, columns inner), a drain read, or a bubble. An update
addresses accumulator word 256·slot + p, where slot is the accumulating slot.

The update pipeline has a fixed latency and no stall. The accumulator read of
an operation issued in cycle n is at edge n + A, its read data is registered at
n + A + 1, and its sum (zero for a drain read) is written on port A at
n + A + 2. An operation on the same word one cycle behind takes the previous
sum through the hazard select, which is formed at the accumulate stage from the
address and valid bit of the operation one slot ahead, after the window test.
An operation on the same word two cycles behind would read the word in the
cycle in which it is written, which the macro leaves undefined. So the
sequencer holds an operation while any issued operation on the same word
(slot bit and pixel) is exactly two cycles ahead, and checks again every cycle.
For example, if a long box ends on word w at n and the next ping's box
starts on w, the next update of w takes the sum of the first through the
hazard select when it issues at n + 1, and is held to n + 3 if a bubble or a
drain read was issued at n + 1.

Drain reads take part in the same comparison and their sum is zero, so an
update that follows the drain of its word reads zero, and a drain that follows
the last update of its word reads that update's sum.

Views and drain
~~~~~~~~~~~~~~~

Each accumulator holds two view slots of 256 words, and the slot is address
bit 8. The first ping after a reset or BIST opens slot 0 with nothing to drain.
A view closes when the lane has issued the last update of the ping that carries
``view_last`` (for an empty ping, when the sequencer issues its ping-end
mark). The lane then
switches slots and drains the closed one, reading each of its 256 words in
order and writing zero to it two cycles later. If the previous drain has not
finished when a view closes, the lane holds the slot switch, and issues no
update of the next ping, until it has.

While a ping is being issued, the sequencer inserts one drain read after every
16 updates, at most 16 a ping. The count of 16 runs on across pings. Between pings it issues a drain read in every
cycle that the drain FIFO has room. A full-footprint ping therefore takes 256
cycles, or 272 while a drain runs, and a drain of 256 words finishes within 16
full pings, inside the 32-ping minimum view. A shorter view, down to one
ping, is allowed and only costs that stall.

Drained words wait in a four-word FIFO and leave on the drain chain ``drn_*``
(``valid``, ``lane[1:0]``, ``slot``, ``pixel[7:0]``, ``i[31:0]``, ``q[31:0]``),
a registered bus from lane 0 to lane 3 and on to the combiner. The top ties
lane 0's ``drn_i_valid`` low. Lane L puts a
word on the chain only in cycles whose slot count (cycles since reset, modulo 8)
equals (3L + 3) mod 8, so words from lanes 0 to 3 reach the combiner's input
register in cycles 0, 2, 4 and 6 modulo 8, at most one every two cycles. The
slot counters of all lanes are equal because every lane leaves reset in the
same cycle, two cycles after the core synchronizer releases.

After its 256th word of a view a lane sends nothing for 16 cycles and then waits
until its ``drn_hold`` is low. ``drn_hold`` is also high while the combiner has
no room. The 16-cycle guard covers the round trip from the lane to the combiner
and back (at most 10 cycles), so the lane always sees the hold that its own last
word raised. A lane therefore never sends a word of the next view before all
four lanes have delivered the current one.

Credits and ping_done
~~~~~~~~~~~~~~~~~~~~~

``ping_done`` pulses for one cycle when the echo fetch has issued the last read
of a ping's slot (for an empty ping, when its ping-end mark passes the echo
fetch, see Lane pipeline, Ping end and credits), and once a
cycle for eight cycles after each accumulator clear. The distributor keeps a
credit count for each lane, which starts at zero after ``rst_n`` and at every
BIST start, rises on that lane's ``ping_done``, falls when a ping is admitted,
and is restored by the distributor after an abort that rewinds. The
distributor also counts the view FIFO entries itself. An entry is taken when
its view closes and is free for admission one cycle after the combiner's pop. A return and an
admission in the same cycle leave the count unchanged.

Top
---

Combiner
~~~~~~~~

The combiner takes each view's weight, view number and ``image_last`` from the
view FIFO (four entries), which the distributor writes when a ping with
``view_last`` commits or is aborted with its flags. For every drained word it
computes the pixel's contribution at full width and adds it into the filling
image with saturation.

.. list-table:: Combiner quantities
   :header-rows: 1

   * - quantity
     - definition
     - format
   * - power
     - P = I² + Q²
     - unsigned 64
   * - contribution
     - K = min(⌊P·w / 2\ :sup:`32`⌋, 2\ :sup:`32` − 1)
     - unsigned 32
   * - image pixel
     - first view of the image: K. Later views: min(pixel + K, 2\ :sup:`32` − 1)
     - unsigned 32

The image macros are single-port 512 x 64. Image pixel 32R + C is in word
⌊(32R + C)/2⌋, the even pixel in bits 31:0 and the odd one in bits 63:32. A
contribution is a read of the word and a masked write of its half (two cycles),
and the first view of an image writes without reading. The two pixels of a word
come from the same lane in consecutive words of its drain and never clash,
because each write touches only its own half.

The combiner counts 256 words from each lane for the oldest open view. It raises
``drn_hold`` for lane L from the cycle after lane L's 256th word arrives until
all four lanes have delivered the view, and raises all four while its input
FIFO (eight words) has fewer than six free entries. A word can still arrive up
to 10 cycles after a hold is raised, which is at most five words at one word
every two cycles, so six free entries are enough. A word arrives when it enters
the combiner's input register. After the 1,024th word of a view enters the
combiner it pops the view FIFO. The views-combined counter and the last view
number change when that view's last image write is issued. After the last word of a view with ``image_last``
the filling image is full. It swaps with the streaming one as soon as that one
has finished streaming, and the combiner waits for the swap before it takes the
next view's words.

Image stream
~~~~~~~~~~~~

The full image streams out on ``img_tdata[31:0]`` as 1,024 pixels in raster
order, ``img_tuser`` with pixel 0 and ``img_tlast`` with pixel 1,023, under the
AXI4-Stream rules: ``img_tvalid`` once high stays high and the data stays
unchanged until ``img_tready``. Image 0 fills first after a reset or BIST.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring is a 96-bit shift register on ``ring_clk``. While ``ring_en`` is high
it shifts one bit a cycle towards bit 0: ``ring_din`` enters bit 95 and
``ring_dout`` shows bit 0. A one-cycle pulse on ``ring_upd`` (with ``ring_en``
low) copies the shift register into the held request word and raises the
request to the core. From then until the transfer has finished, ``ring_dout``
is 1 and the ring ignores ``ring_en`` and ``ring_upd``. At the end the response
is in the shift register and ``ring_dout`` shows its bit 0, which is always 0.
The host polls ``ring_dout`` for 0 and then shifts the response out, bit 1
first, while it shifts its next request in. If ``ring_upd`` and ``ring_en`` are
high in one cycle, the update is taken and the ring does not shift. After
``ring_rst_n`` the ring also ignores ``ring_en`` and ``ring_upd`` until it has
seen the acknowledge low, and ``ring_dout`` is 1 until then, so the host polls
``ring_dout`` for 0 before its first shift. Reserved request bits are ignored,
and reserved response bits read as 0.

.. list-table:: Request word
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - command: 0 status read, 1 configuration write, 2 BIST start, 3 status
       read that then clears the error flag and the abort counter
   * - 25:8
     - ``x0``
   * - 49:32
     - ``y0``
   * - 79:64
     - ``pitch``
   * - 95:80
     - ``phase_step``
   * - others
     - reserved, write 0

.. list-table:: Response word (status)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - 0
   * - 1
     - BIST done (sticky until the next BIST start or ``rst_n``)
   * - 2
     - BIST running
   * - 3
     - framing error (sticky)
   * - 4
     - idle, at the capture (so a BIST start answers with idle 0 and a
       configuration write with idle 1)
   * - 5
     - stream throttled (sticky, release 1.1; 0 in release 1.0)
   * - 15:8
     - abort count
   * - 33:16
     - BIST fail: bit 16 + 4L + m for lane L and macro m (0 even echo bank, 1
       odd echo bank, 2 I accumulator, 3 Q accumulator), bit 32 image 0, bit 33
       image 1
   * - 63:48
     - images streamed out (modulo 2\ :sup:`16`)
   * - 79:64
     - views combined (modulo 2\ :sup:`16`)
   * - 95:80
     - view number of the last view combined

A configuration write puts ``x0``, ``y0``, ``pitch`` and ``phase_step`` into the
core's configuration registers and sends one configuration beat down the echo
chain. The response is the status captured after the command has been served,
so a BIST start answers with BIST running set. Command 3 captures the status
and clears the error flag, the abort counter and stream throttled on the same
edge, so an abort in that cycle is counted after the clear, and a throttled
cycle at that edge sets stream throttled again.

Stream throttled is a flop in the distributor, beside the ``echo_tready``
register. It is set at every ``clk`` edge at which ``echo_tvalid`` is 1,
``echo_tready`` is 0 and the D input of the ``echo_tready`` register is 0, so
it sees a beat that waits for more than the one cycle without ready that the
distributor leaves at every header beat 0. ``rst_n`` clears it. The held
status word takes it as bit 5 at the capture, like its other bits.

Crossings
~~~~~~~~~

Two transfers cross between the clocks and nothing else does. The request is a
level from a ring register, synchronized into ``clk``. The core serves a
request while the synchronized request is high (a write or BIST start waits
for idle), captures the status word into a held register, and one cycle later
raises its acknowledge, a level that is synchronized into ``ring_clk``. The ring
then loads the held status into the shift register and drops the request, and
the core drops the acknowledge when it sees the request low. The ring takes a
new update only when its synchronized acknowledge is low.

Both held words (the request in the ring, the status in the core) are
registers without reset, loaded only at an update or a capture. A reset of one
domain alone therefore never changes a word that the other domain may be
reading. If ``ring_rst_n`` drops the request before the core has served it, the
core does not serve it. The crossing of the status word rests on the held
word staying unchanged over the ring cycle that ends in its load into the
shift register.

After ``rst_n`` the core serves no request until the distributor's clear after
the reset has finished. The flag ``serve_ready`` in ``sif_config`` is cleared
by the ``clk`` domain's synchronized reset, set when the distributor's
``cleared`` register is high (about 525 cycles after the release), and
cleared by nothing else, so the clear after BIST leaves it set. Only the
serve is held by it. The core still takes the synchronized request and raises
``hold_request`` for a waiting write or BIST start, so admission is held when
``cleared`` rises and that request is served before the first ping after the
reset. A request that the ring answered before the reset drops within about
five ``ring_clk`` cycles (fewer than 25 ``clk`` cycles), long before the clear
ends, and the core returns to waiting without serving it. A request that the
ring did not answer is served after the clear, with a new capture. The host
therefore reads either the held response or a new one. Releases 1.0 and 1.1
have no such flag and serve the request as soon as the core leaves reset,
which is the fault that release 1.2 fixes.

Size
----

The requirements estimated about 18,000 instances a lane and 12,500 at the
top. The limits plan twice that (36,000 and 25,000), and sign-off's size check
holds the synthesized cells, buffers and ties aside, to one and a half times
the plan (24,229 of at most 54,000 in a lane, 14,797 of 37,500 at the top).
The lane's figure was made before the RTL from about 3,000 scan flops and
15,000 other cells (the physical design section gives the estimate). As
routed, a lane has 31,504 placed instances and the top 21,796, counted as
sign-off counts them, without decap, fill and macros.

The table splits them by kind. It is printed by ``scripts/cell_kinds.tcl``,
which sorts the cells by master and by the names that each stage of the flow
gives the cells it adds, and stops on a buffer or delay cell whose name no
stage gives. The figures are from the final databases of the lane signed off
on the flow of 8587d63 and of the top built on the flow of e7b8130 (the same
database as the layout of commit de2d9d1), both signed off by whole runs on
the RTL of commit 0df42d9. The script is run
again on each new final database and the table renewed from it::

    INPUT=build/sif_lane/final.odb openroad -no_init -no_splash -exit scripts/cell_kinds.tcl
    INPUT=build/sif/final.odb openroad -no_init -no_splash -exit scripts/cell_kinds.tcl

.. list-table:: Placed instances by kind (lane on the flow of 8587d63, top layout of de2d9d1)
   :header-rows: 1

   * - kind
     - ``sif_lane``
     - area (um²)
     - ``sif``
     - area (um²)
   * - logic
     - 21,005
     - 201,794
     - 12,204
     - 109,318
   * - flops (scan)
     - 3,179
     - 201,883
     - 2,563
     - 162,799
   * - clock gates
     - 45
     - 1,388
     - 30
     - 925
   * - tie cells
     - 796
     - 5,777
     - 410
     - 2,976
   * - clock tree buffers and delay cells
     - 884
     - 30,453
     - 776
     - 30,498
   * - hold delay cells
     - 949
     - 15,497
     - 927
     - 15,138
   * - delay cells on chain inputs
     - 216
     - 3,527
     - none
     -
   * - port buffers
     - 242
     - 2,201
     - 196
     - 1,804
   * - repeaters and repair buffers
     - 3,246
     - 26,512
     - 2,347
     - 28,370
   * - spare cells
     - 666
     - 9,869
     - 774
     - 11,469
   * - antenna diodes
     - 276
     - 1,502
     - 1,569
     - 8,540
   * - placed instances
     - 31,504
     - 500,402
     - 21,796
     - 371,836
   * - decap, not counted above
     - 28,330
     - 330,518
     - 44,666
     - 532,866
   * - fill, not counted above
     - 59,592
     - 524,077
     - 84,877
     - 880,595
   * - macros, not counted above
     - 4 SRAMs
     - 602,601
     - 2 SRAMs, 4 lanes
     - 300,205, 8,077,709

The kit has no tap cells. Two things make the difference to the estimate.
Synthesis gave more logic than we expected, and the physical flow adds cells
that the estimate left out as instances.

In the lane, synthesis gave 24,229 cells that the final database still holds
(flops, clock gates and logic, without the synthesis buffers that the
floorplan removes). The 3,179 flops are close to the estimated 3,000. The
21,005 logic cells are 40% more than estimated but smaller (9.6 um² on
average against 11 um²), so flops and logic take 405,000 um² against the
estimated 360,000 um². The phase table, which the requirements name as the
main lever, does not explain it, since scratch synthesis moved by less than
900 cells over its whole range (see Datapath). The physical flow then added
7,275 cells: 3,488 port buffers and repeaters, 1,165 delay cells (19,024 um²,
where the estimate had 15,000 um² of them), 884 clock tree cells, 796 tie
cells, 666 spare cells and 276 antenna diodes.

At the top, synthesis gave 14,797 such cells (2,563 flops, 30 clock gates and
12,204 logic cells), 18% more than the whole estimate, and the flow added
6,999: 2,543 port buffers and repeaters, 1,569 antenna diodes, 927 delay
cells, 776 clock tree cells, 774 spare cells and 410 tie cells. Of the
repeaters, 438 are the long-net repeaters (``long_net_repeater_*``) that
placement sets along the nets that pass a lane. Of the diodes, 1,052 stand at
the lanes' edges, because the lane's abstract carries no antenna values and
the router cannot judge a wire that ends on a lane input or that a lane output
drives, and 439 (``long_net_diode_*``) at the gates on the repeated nets. Of
the delay cells, 434 sit at the inputs of the image SRAMs for their hold.

Both levels stay inside twice the estimate. The outline was set from the
lane's first synthesis and held at RTL freeze, so these counts do not move
the floorplan.

Memory BIST
-----------

The BIST controller runs March C− on all 18 macros in lockstep with solid
backgrounds and every mask bit set:

.. list-table:: March C− elements
   :header-rows: 1

   * - element
     - order
     - operations
   * - M0
     - either (ascending here)
     - w0
   * - M1
     - ascending
     - r0, w1
   * - M2
     - ascending
     - r1, w0
   * - M3
     - descending
     - r0, w1
   * - M4
     - descending
     - r1, w0
   * - M5
     - either (ascending here)
     - r0

A two-port macro is written on port A and read on port B through its BIST
ports, and a single-port macro uses port A for both. A read and the following
write at one address take two cycles, so a run takes 512 + 4·1,024 + 512 =
5,120 cycles, plus two cycles before the first and after the last operation
around the change of ``BIST_EN``, where the macros allow no access.

The controller drives the lanes' ``bist_*`` ports: ``bist_en`` (the macros'
``*_BIST_EN``), ``bist_wr``, ``bist_rd``, ``bist_addr[8:0]``, ``bist_wdata``
(replicated over the word), ``bist_expect`` and ``bist_clear``. Each lane
compares its four macros' registered read data with the expected background two
cycles after the read and keeps a sticky fail bit for each macro on
``bist_fail[3:0]``, which ``bist_clear`` resets at the start of a run. ``bist_expect`` is valid in
the cycle of ``bist_rd``. A lane's ``bist_fail`` shows a mismatch at most four
cycles after ``bist_rd`` at its pins, the controller sets done only after that,
and the fail bits are final once done is set. The top
does the same for the image macros. BIST is started over the ring and only while
the block is idle. ``echo_tready`` is low while it runs. Afterwards the lanes
clear their accumulators and return their credits, and the block behaves as
after a reset, but keeps its configuration and status.

Test
----

Scan replaces every flop. Each lane has eight chains of about 375 flops on
``scan_in[7:0]`` and ``scan_out[7:0]``. At the top, chain i (0 to 7) runs from
``scan_in[i]`` straight into lane 0, through lanes 0 to 3 and then through the
east strip's flops to ``scan_out[i]``. No top flop sits before lane 0, so every
lane scan pin is wired as in the RTL and only top ports are rewired. Chain 8
holds the ``ring_clk`` flops and chain 9 the west strip's ``clk`` flops, and
both start and end on the west edge. No chain ends on a synchronizer's first
stage. Register banks with a common enable are gated through a wrapped
``sg13g2_slgcp_1`` whose test enable is ``scan_mode``. The RTL joins
``scan_in[7:0]`` through the lanes to ``scan_out[7:0]`` and ties
``scan_out[8]`` and ``scan_out[9]`` to zero. The flow stitches the top's flops
into the chains.

Release 1.1
-----------

Release 1.1 adds stream throttled, response bit 5 (Configuration ring). The
host uses it to learn that the fabric had to wait for the block, which at the
survey rate means that the image former fell behind. Nothing else in the
block changes. Release 1.1 (commit 0e06658) made the change as a patch that
make applied to a copy of release 1.0's sources, so that release 1.0 stayed
buildable as it was. Release 2.0's RTL holds it.

The bit needs three registers' worth of logic in the west strip: the flag
beside the distributor's ``echo_tready`` register, bit 5 of the held status
word, and the ring's load of that bit, which took a tie-low in release 1.0. The
top had spare cells placed for such a change, so we made it in metal on release
1.0's routed top. Two spare scan flops, five spare gates and a spare buffer
are connected, and one pin of the ring's load gate moves from its tie onto the
new status flop.
No cell is added, removed, moved or resized, so every base layer (wells,
implants, Activ, GatPoly, Cont and their fill) stays release 1.0's. The new
wires run on Metal1 to Metal4, which leaves Metal5, the top metals and their
vias unchanged as well. The masks that change are Metal1 to Metal4 and Via1 to
Via3, with the fill of Metal2 to Metal4. The lanes are not touched, and their
GDS and timing views are release 1.0's.

Both new flops join scan chain 9, which grows from 608 to 610 flops. The flag
takes the ``clk`` domain's synchronized reset. The status word has no reset, so
its new flop takes a tie-high on its reset pin, like the word's other bits.

The same change reroutes the input of the image store's hold delay cell
(``u_image_out/memory_hold_49246``) with a jumper on Metal4 near the gate. In
release 1.0 that net reached a cumulative antenna ratio of 200.6 to Metal3
under the kit's antenna rules made stricter, against a limit of 200.

Release 1.2
-----------

Release 1.2 fixes a fault of the status read cut by ``rst_n``, which release
1.1's testbench found and which releases 1.0 and 1.1 share. When ``rst_n``
cuts a status read after the core has raised its acknowledge, the ring can
still catch that acknowledge and load the held status word. The core's reset
drops the acknowledge before the ring has dropped the request, so the core,
once out of reset, sees the request still high and serves it again, although
the ring may already have answered it. The second acknowledge reaches the
ring after the host has seen ``ring_dout`` at 0 and begun to shift. It holds
the ring busy for one cycle, and the response comes out one bit late (0x24 in
place of 0x10 in the testbench's ``reset_core`` run). With ``rst_n`` held
for fewer than the specified four cycles, the same second serve can also
capture the status word again while the ring loads it, which breaks the
condition that the status crossing rests on. At the specified length the two
synchronizers put that capture no sooner than about 7 ns after the load in
the testbench's runs.

The fix is in the core, and the ring is not changed. The core serves no
request after ``rst_n`` until the clear has finished (``serve_ready``, see
Crossings), so a request that the ring has answered drops unserved, and one
that the ring missed is served with a new capture. A status read waiting at
``rst_n`` is therefore answered about 550 cycles after the release (the
clear and then the read), in place of a few ring cycles. Reads at every other time, during BIST included, are
answered as before, and nothing else at the ports changes.

The testbench cuts status reads by ``rst_n`` at every ``clk`` offset from the
update to the end of the handshake and at least five ``ring_clk`` cycles
beyond, and judges every response on all 96 bits as the held one or a new
one. An aborted ping before each cut read leaves the error flag and an abort
count of 1 in the held word, which the reset clears, so a shifted or
recaptured response cannot pass. The bench cannot reach inside the design, so
the crossing's condition is an assertion in the ring's RTL, which checks at
every ``ring_clk`` edge that loads the held status word that the word equals
its value at the edge before.

The fix needs one flop and a few gates in ``sif_config``, so we make it in
metal on release 1.1's routed top, as we did for release 1.1. One spare scan
flop near ``u_config`` in the west strip holds ``serve_ready``, and spare
gates beside it form its set term and the qualified serve. Four driven
pins in the logic of the synchronized request move onto the qualified serve,
each new net keeps a fanout of 8 at most, and sign-off's equivalence check
proves the result. No cell is added, removed, moved or resized, so every base layer stays
as in releases 1.0 and 1.1. The new wires run on Metal1 to Metal4, which
leaves Metal5, the top metals and their vias unchanged. The masks that change
are Metal1 to Metal4, Via1 to Via3 and the fill of Metal2 to Metal4, ten
layers against release 1.1 and the same ten against release 1.0.
The lanes are not touched.

The new flop takes the ``clk`` domain's synchronized reset and its clock from
a ``clk`` leaf with fewer than eight sinks, and it joins scan chain 9, which
grows from 610 to 611 flops. Release 1.2 is commit e7d9c7a, and release
2.0's RTL holds its change and its assertion.

Release 2.0
-----------

Release 2.0 is a 125 MHz speed grade. Both levels are built again at a
``clk`` period of 8.000 ns in ``func`` and ``bist``, in the same outline and
with release 1.2's function, so every mask changes. Everything else stands as
in release 1.0: the levels, both clocks, the modes, the ports, the 18 macros,
the 256-entry phase table, uncertainty, derates and corners, the insertion and
skew caps and the I/O delays. The specification's limits bound the period at
8.695 ns. The grade is our own target, set in the SDC of each level, in each
design description and as a goal on ``period_ns`` in each sign-off
configuration. A part signed off at 8.000 ns also runs at 115 MHz, because
every setup check then gains 0.695 ns and hold does not move.

The RTL of releases 1.1 and 1.2 is now the RTL, and release 1.2's testbench
is the testbench, unchanged. Releases 1.0 to 1.2 are rebuilt from their own
commits.

Ceiling
~~~~~~~

The macros' read access sets how fast the block can go. On release 1.0's
routed lane at the slow corner, with extracted wires, the two-port macro gives
``B_DOUT`` 6.912 ns after ``B_CLK`` (late derate included, 0.033 ns clock
slew, about 7 fF of load), and on the routed top the single-port macro gives
``A_DOUT`` 6.766 ns after ``A_CLK``. With the capture register's setup
(0.32 to 0.36 ns) and 0.26 ns of uncertainty, a read path needs 7.53 ns even
with its register at the pins and clocked no earlier than the macro, so no
design with registered read data goes much past 130 MHz. At 8.000 ns that
leaves about 0.47 ns for the wire, the clock derate and any clock skew
between the macro and its register. The flow therefore puts every register
that takes read data in the nearest free row at its pin (Physical design), and
no useful skew moves it, since that time would come out of the accumulate
step. In release 1.0 those registers sat up to 230 um from their pins behind
two wire buffers and were clocked up to 0.16 ns before the macro.

Path classes
~~~~~~~~~~~~

Four classes of path decide the grade. ``scripts/path_classes.tcl`` reports
the worst setup slack of each at the slow corner, on a placed or routed
database of either level. The budgets are for one 8.000 ns cycle less the
0.26 ns uncertainty.

.. list-table:: Path classes at 8.000 ns
   :header-rows: 1
   :widths: 18 42 40

   * - class
     - paths
     - budget and rule
   * - accumulate step
     - registered read data ``b_data`` or the sum ``sum_i``, ``sum_q``, the
       32-bit add of the rotated addend and the hazard select, into port A
       (``A_DIN``) of both accumulators and into the sum registers
     - one cycle, fixed by the requirements. 8.000 − 0.26 − 0.27 (clock to Q)
       − 0.46 (setup at a slow input) = 7.0 ns for the adder, the select and
       the wire along the 685 um pin edge
   * - echo handshake
     - ``echo_tvalid``, ``echo_tuser`` and ``echo_tlast`` (3.5 ns input
       delay) through the framing logic into the ``echo_tready`` register
       and the throttle flag
     - 8.000 − 0.26 − 3.5 − 0.36 = 3.88 ns for the input buffer, the last
       gate and the wire. No stage can be added, because the ready register
       must see the current beat
   * - image loop
     - the image macro's read (``age[3]``) to its write (``age[6]``) in the
       combiner and image store, ``read_pick`` to ``port_data`` among them
     - one cycle a stage. Reads fall on even and writes on odd cycles, so a
       stage added between read and write must come in a pair or go before
       the read
   * - corridor and lane ports
     - the lanes' chain hops and south corridor pins
     - the lane's port budgets below

On release 1.0's routed databases, timed again at 8.000 ns, the accumulate
step misses by 0.553 ns, the macro read by 0.444 ns, the echo handshake by
0.410 ns and the image loop by 0.285 ns. The combiner's weight and square
path misses by 0.445 ns and the image stream's ``img_tready`` into the image
output registers by 0.568 ns, so those two join the image loop's class. The
corridor keeps 2.390 ns into the lanes and 2.718 ns out of them, and the hops
1.699 ns and 2.600 ns.

Fixes by class:

- Accumulate step: copies of ``hazard``, ``rotated_update`` and the addend's
  sign for each byte, since each drove 128 mux inputs along the pin edge, a
  prefix carry in the low and middle blocks of the carry-select adder, and
  the sum registers beside their ``A_DIN`` pins. Never a second cycle.
- Echo handshake: the next ready and flag values are formed from registered
  state for each value of the late inputs, which only pick one in the last
  gate beside the west pins.
- Image loop: registers moved, not added, so the read and write stay on
  their cycles.
- Corridor: the lane's port budgets are derived again at 8.000 ns (Timing,
  Lane port budgets) and stay as in release 1.0, with the hop 1.05 ns inside
  its input budget. The repeater pitch of 1,650 um follows from the segments'
  load, not from the period, and stays.

RTL freeze
~~~~~~~~~~

The trial (runs/trial_2.0.rst) placed the accumulate slice, the lane and the
top at 8.000 ns and found the grade of 125 MHz, with the lane's projected
cells inside the window. Release 2.0's RTL is frozen at commit bc61098, with
the outline held. Its changes against release 1.2 are the accumulate step's
copies and prefix carry (G4), the distributor's framing evaluated ahead of the
late echo inputs (G1), the combiner's adder taking the image store's write
register (G2), the combiner's square and weight pieces, and the clock gate on
the image output registers. None is seen at the ports: the testbench passes
unchanged, and a ping still takes at most 272 cycles. One change came after
the freeze and adds no logic: the ring's assertion on the status crossing now
waits for the first ring reset, because sign-off's netlist runs of the lane
start ``reset_both`` from an all-ones state with neither reset asserted, and
the assertion fired on that power-up state 27 ns into the run.

Cell budget
~~~~~~~~~~~

The outline does not grow, and that bounds the cells. The lane's core of
1,996,490 um² holds its macros' 602,601 um² and, at the top of the
utilization window of 54% ± 1 point, 495,470 um² of cells. Release 1.0's lane
used 490,534 um² as routed, so the grade can add about 4,900 um², some 75
scan flops. One 36-bit register stage takes about 2,300 um². Timing is
therefore met by moving existing registers and by structure (registers at the
macro pins, fanout copies, the adder) before any stage is added, and never by
upsizing everywhere. The trial projects the lane's final cell area from its
placed area with release 1.0's growth from placement to route, 11.85%
(438,560 um² placed, 490,534 um² routed).

.. include:: lane_pipeline.rst

.. include:: timing.rst

.. include:: physical.rst
