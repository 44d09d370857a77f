Corncrake-SIF interface
=======================

``sif`` takes pings from the fabric on a 128-bit echo stream and sends finished
32 x 32 images on a 32-bit image stream. Both streams are AXI4-Stream on
``clk``. The host programs the imaging grid, starts the memory BIST and reads
the status over a serial configuration ring on its own clock, ``ring_clk``.
This document gives what is seen at the ports of ``sif`` and of the hardened
lane ``sif_lane``, and the outcome wherever two requests can meet on one
resource. Field formats, the datapath and the minimum reset lengths are in the
specification, which this document follows.

Ports of sif
------------

The reset column gives an output's value while its own domain is in reset
(``rst_n`` for ``clk`` ports, ``ring_rst_n`` for ``ring_clk`` ports). An
output marked "not defined" may take any value while the signal that the last
column names is low.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 12 48

   * - port
     - dir
     - width
     - clock
     - in reset
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock. 125 MHz in ``func`` and ``bist`` (any period from 8.000 to 8.695 ns), 25 MHz in ``shift``.
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - Core reset, low active, asserted asynchronously.
   * - ``echo_tdata``
     - in
     - 128
     - ``clk``
     -
     - A header beat or four complex samples.
   * - ``echo_tvalid``
     - in
     - 1
     - ``clk``
     -
     - The fabric offers a beat.
   * - ``echo_tready``
     - out
     - 1
     - ``clk``
     - 0
     - The block takes the offered beat.
   * - ``echo_tlast``
     - in
     - 1
     - ``clk``
     -
     - Last sample beat of a ping.
   * - ``echo_tuser``
     - in
     - 1
     - ``clk``
     -
     - Header beat.
   * - ``img_tdata``
     - out
     - 32
     - ``clk``
     - not defined
     - Image pixel, unsigned. Defined while ``img_tvalid`` is high.
   * - ``img_tvalid``
     - out
     - 1
     - ``clk``
     - 0
     - A pixel is offered.
   * - ``img_tready``
     - in
     - 1
     - ``clk``
     -
     - The fabric takes the offered pixel.
   * - ``img_tlast``
     - out
     - 1
     - ``clk``
     - not defined
     - Pixel 1,023 of an image. Defined while ``img_tvalid`` is high.
   * - ``img_tuser``
     - out
     - 1
     - ``clk``
     - not defined
     - Pixel 0 of an image. Defined while ``img_tvalid`` is high.
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 25 MHz in every mode, asynchronous to ``clk``. It may be
       stopped while ``ring_rst_n`` is low.
   * - ``ring_rst_n``
     - in
     - 1
     - none
     -
     - Ring reset, low active, asserted asynchronously.
   * - ``ring_din``
     - in
     - 1
     - ``ring_clk``
     -
     - Serial data into bit 95 of the ring.
   * - ``ring_en``
     - in
     - 1
     - ``ring_clk``
     -
     - Shift the ring by one bit.
   * - ``ring_upd``
     - in
     - 1
     - ``ring_clk``
     -
     - One-cycle pulse that sends the ring's content to the core as a request.
   * - ``ring_dout``
     - out
     - 1
     - ``ring_clk``
     - 1
     - Bit 0 of the ring, or 1 while a transfer is in progress.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     -
     - Scan shift enable. 0 outside scan test.
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - Scan test. 0 outside scan test.
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``clk``
     -
     - Scan chains 0 to 7 (the lanes, then the east strip's flops).
   * - ``scan_in[8]``
     - in
     - 1
     - ``ring_clk``
     -
     - Scan chain 8 (the ring's flops).
   * - ``scan_in[9]``
     - in
     - 1
     - ``clk``
     -
     - Scan chain 9 (the west strip's ``clk`` flops).
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``clk``
     - not defined
     - Scan chains 0 to 7. Defined only in scan shift.
   * - ``scan_out[8]``
     - out
     - 1
     - ``ring_clk``
     - not defined
     - Scan chain 8. Defined only in scan shift.
   * - ``scan_out[9]``
     - out
     - 1
     - ``clk``
     - not defined
     - Scan chain 9. Defined only in scan shift.

The supplies ``VDD`` and ``VSS`` enter at ten TopMetal2 taps on the north and
south edges, as the integration notes describe.

Echo stream
-----------

A beat is transferred in a cycle in which ``echo_tvalid`` and ``echo_tready``
are both high. A ping is header beat 0 and header beat 1 with ``echo_tuser``
high, then 128 sample beats with ``echo_tuser`` low, the last one with
``echo_tlast``. The fields of the header beats and the sample order are given
in the specification (Echo stream and framing). The fabric may leave
``echo_tvalid`` low between any two beats, for as long as it likes, and this
is never an error.

``echo_tready`` is high from header beat 1 to the last sample beat of a ping,
and while the distributor discards a broken ping. Where header beat 0 is
expected it is high only if every lane has a free echo slot, the view FIFO has
room, no BIST is running, the lanes have finished their clear, and no
configuration write or BIST start holds admission. The cycle in which
``echo_tready`` rises once these conditions hold is not specified, so a
testbench must not count on it. Within a ping the block takes one beat a
cycle. At full footprint it finishes a ping every 272 cycles at most, so a
fabric that sends faster meets ``echo_tready`` low at header beat 0.

From release 1.1 the status word tells the host when the fabric had to wait.
Stream throttled (response bit 5) is set at every ``clk`` edge at which
``echo_tvalid`` is high and ``echo_tready`` is low in that cycle and stays low
in the next one. The single cycle without ready that the block leaves at
every header beat 0 therefore never sets it, and a fabric that streams pings
back to back while every lane has a free slot keeps it clear. A beat that
waits for credits, for the clear after ``rst_n``, for a BIST run or behind a
configuration write that waits for idle sets it. At the survey rate a set bit
means that the image former fell behind the sonar.

The distributor checks the framing of every beat. The cases and the action in
each are listed in the specification (Echo stream and framing). At the ports
an abort is seen only in the status word, where the framing error flag is set
and the abort count rises by one, and in the images, which are those of the
committed pings alone. A ping aborted after a complete header beat 1 that
carried ``view_last`` or ``image_last`` still closes its view or image as an
empty ping.

Image stream
------------

A finished image leaves as 1,024 pixels in raster order, pixel 32R + C for
row R and column C, with ``img_tuser`` on pixel 0 and ``img_tlast`` on pixel
1,023. A pixel is the saturated sum over the image's views of the weighted
power of that pixel (specification, Combiner). Once ``img_tvalid`` is high it
stays high, with ``img_tdata``, ``img_tlast`` and ``img_tuser`` unchanged,
until ``img_tready`` is high. Between two pixels ``img_tvalid`` may be low for
any number of cycles. Images leave in the order in which they were completed,
and the fabric may hold ``img_tready`` low for as long as it likes. The block
then stops taking pings, as described below, and loses nothing.

Configuration ring
------------------

The ring is a 96-bit shift register. A host transfer runs as follows.

1. Hold ``ring_en`` high for 96 cycles with the request on ``ring_din``, bit 0
   first. Bit k enters bit 95 and reaches bit k after the last shift.
2. Pulse ``ring_upd`` for one cycle with ``ring_en`` low. The ring copies its
   content into the held request word and raises its request to the core.
3. Poll ``ring_dout`` until it reads 0. It is 1 until the core has served the
   request, the response is in the ring and the handshake has finished.
4. Shift the response out while the next request is shifted in. Before the
   first shift ``ring_dout`` shows response bit 0, which is always 0, and
   after k shifts it shows bit k.

While a transfer is in progress the ring ignores ``ring_en`` and ``ring_upd``,
so a second update is lost rather than queued. There is never more than one
request in flight.

.. list-table:: Request word
   :header-rows: 1

   * - bits
     - field
     - format
   * - 1:0
     - command: 0 status read, 1 configuration write, 2 BIST start, 3 status
       read that then clears the framing error flag and the abort count
     - unsigned
   * - 25:8
     - ``x0``, grid x of image column 0
     - signed, unit u
   * - 49:32
     - ``y0``, grid y of image row 0
     - signed, unit u
   * - 79:64
     - ``pitch``, pixel pitch
     - unsigned, unit u
   * - 95:80
     - ``phase_step``
     - unsigned, 2\ :sup:`-20` cycle per u
   * - others
     - reserved, written as 0
     -

The grid fields are used only by a configuration write.

.. list-table:: Response word (status)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - always 0
   * - 1
     - BIST done, sticky until the next BIST start or ``rst_n``
   * - 2
     - BIST running
   * - 3
     - framing error, sticky until command 3 or ``rst_n``
   * - 4
     - idle
   * - 5
     - stream throttled, sticky until command 3 or ``rst_n`` (release 1.1;
       reads 0 in release 1.0)
   * - 15:8
     - abort count, saturating at 255
   * - 33:16
     - BIST fail: bit 16 + 4L + m for lane L and macro m (0 even echo bank, 1
       odd echo bank, 2 I accumulator, 3 Q accumulator), bit 32 image 0, bit 33
       image 1
   * - 63:48
     - images streamed out, modulo 2\ :sup:`16`
   * - 79:64
     - views combined, modulo 2\ :sup:`16`
   * - 95:80
     - view number of the last view combined

.. list-table:: Commands
   :header-rows: 1

   * - command
     - served
     - effect
     - response
   * - 0 status read
     - at once
     - none
     - status in the cycle of capture
   * - 1 configuration write
     - while idle
     - loads ``x0``, ``y0``, ``pitch``, ``phase_step`` and sends one
       configuration beat down the echo chain
     - status after the write
   * - 2 BIST start
     - while idle
     - starts March C− on all 18 macros
     - status with BIST running set
   * - 3 status read and clear
     - at once
     - clears the framing error flag, the abort count and stream throttled
       after the capture
     - status before the clear

The block is idle when no ping is buffered or in flight, no view is open, no
image is partly filled, no view waits to drain or is draining, the combiner is
empty, no image is waiting or streaming, and BIST is not running. ``ring_dout``
reads 0 within 10 ``ring_clk`` cycles after the update of a status read
(outside the clear after ``rst_n``). A write or BIST start takes as long as the
block needs to become idle, which under traffic includes the rest of the
current image and its stream-out.

From release 1.2 the block serves no request between ``rst_n`` and the end of
the clear that follows it, so a status read made in that time is answered
about 550 ``clk`` cycles after the release (about 4.8 us, or 120
``ring_clk`` cycles), since the clear takes about 525 cycles and the read a
few ring cycles after it. ``ring_dout`` stays 1 until then. The clear after
BIST does not delay reads. Releases 1.0 and 1.1 answer such a read as soon as
the core leaves reset.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - port
     - while ``rst_n`` is low
     - after ``rst_n`` ends
     - ``ring_rst_n``
   * - ``echo_tready``
     - 0
     - 0 until every lane has cleared its accumulators and returned its eight
       credits, about 525 cycles
     - no effect
   * - ``img_tvalid``
     - 0, and an image being streamed is lost
     - 0 until the first image is complete
     - no effect
   * - ``ring_dout``
     - no effect, and a transfer in progress stays in progress
     - 1 until a waiting request has been answered. From release 1.2 no
       request, a status read included, is served before the clear has
       finished (about 525 cycles), and a write or BIST start is served once
       the block is idle. Releases 1.0 and 1.1 serve a waiting status read at
       once
     - 1 while low, and 1 after the release until the ring has seen the core's
       acknowledge low
   * - ``ring_en``, ``ring_upd``
     - no effect
     - no effect
     - ignored while low and until ``ring_dout`` is 0 after the release

``rst_n`` clears the configuration registers to zero, both images, the status
flags, the counters and the BIST result, so the host writes the grid again
after every ``rst_n``. ``ring_rst_n`` leaves the core's configuration and
status alone. A beat offered in the first cycle after ``rst_n`` ends is not
taken, because ``echo_tready`` is low. A ring update in that cycle is taken by
the ring and, from release 1.2, answered once the clear has finished. After
``ring_rst_n`` the host polls ``ring_dout`` for 0 before its first shift.

Ports of sif_lane
-----------------

Every lane port is on ``clk``. The top ties ``lane_id`` and connects the
chains from lane 0 in the west to lane 3 in the east. The inputs ``drn_i_*`` of
lane 0 are tied low.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 56

   * - port
     - dir
     - width
     - in reset
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset from the top's synchronizer, asserted asynchronously and
       released on a ``clk`` edge in the same cycle in all four lanes.
   * - ``lane_id``
     - in
     - 2
     -
     - Lane number, 0 to 3 from west to east. Selects the tile and the drain
       slot.
   * - ``ech_i_valid``, ``ech_i_kind``, ``ech_i_data``
     - in
     - 1, 3, 128
     -
     - Echo chain from the west: a beat of the kind given in the specification
       (Echo chain).
   * - ``ech_o_valid``, ``ech_o_kind``, ``ech_o_data``
     - out
     - 1, 3, 128
     - valid 0
     - Echo chain to the east: the input beat one cycle later, unchanged.
   * - ``drn_i_valid``, ``drn_i_lane``, ``drn_i_slot``, ``drn_i_pixel``,
       ``drn_i_i``, ``drn_i_q``
     - in
     - 1, 2, 1, 8, 32, 32
     -
     - Drain chain from the west.
   * - ``drn_o_valid``, ``drn_o_lane``, ``drn_o_slot``, ``drn_o_pixel``,
       ``drn_o_i``, ``drn_o_q``
     - out
     - 1, 2, 1, 8, 32, 32
     - valid 0
     - Drain chain to the east: the input word one cycle later, or in the
       lane's own slot the lane's own word.
   * - ``drn_hold``
     - in
     - 1
     -
     - The lane may put no word on the drain chain.
   * - ``ping_done``
     - out
     - 1
     - 0
     - One-cycle pulse that returns an echo-slot credit.
   * - ``bist_en``
     - in
     - 1
     -
     - Selects the macros' BIST ports.
   * - ``bist_wr``, ``bist_rd``, ``bist_addr``
     - in
     - 1, 1, 9
     -
     - Write on port A, or read on port B, of all four macros at
       ``bist_addr``.
   * - ``bist_wdata``, ``bist_expect``
     - in
     - 1, 1
     -
     - Write background and expected background, each replicated over the
       32-bit word. ``bist_expect`` comes with ``bist_rd``.
   * - ``bist_clear``
     - in
     - 1
     -
     - Clears ``bist_fail`` at the start of a run.
   * - ``bist_fail``
     - out
     - 4
     - 0
     - Sticky mismatch of macro m (0 even echo bank, 1 odd echo bank, 2 I
       accumulator, 3 Q accumulator).
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - not defined
     - The lane's eight scan chains.

The data fields of both chains are not defined while their valid bit is low.

Echo chain
~~~~~~~~~~

The echo chain has no ready. A lane takes every header, configuration and
abort beat, and the sample beats j with j mod 4 equal to its ``lane_id``. The
last sample beat (kind 3) commits the ping. A configuration beat loads the
lane's grid and phase step, and is only ever sent while the block is idle.

Drain chain
~~~~~~~~~~~

A drained word carries the lane number, the slot bit of the view, the tile
pixel p (0 to 255, in that order within a view) and the pixel's I and Q sums,
signed 32 bits. Lane L puts a word on ``drn_o`` only in a cycle whose slot
count (cycles since reset, modulo 8) equals (3L + 3) mod 8. The slots are
chosen so that a lane's own slot never meets a word that passes through it,
and the words of lanes 0 to 3 reach the combiner in cycles 0, 2, 4 and 6
modulo 8.

After its 256th word of a view a lane sends nothing for 16 cycles and then
waits until ``drn_hold`` is low. The top raises a lane's ``drn_hold`` from the
cycle after that lane's 256th word of the oldest open view arrives until all
four lanes have delivered the view, and raises all four while the combiner's
input FIFO has fewer than six free entries. The round trip from a lane to the
combiner and back is at most 10 cycles, inside the 16-cycle guard.

``ping_done`` and the BIST ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ping_done`` pulses once when the echo fetch has issued the last read of a
ping's slot (for an empty ping, at the time given in the specification, Lane
pipeline, Ping end and credits), and once a cycle for eight cycles after each
accumulator clear. A lane clears both accumulators (512 cycles) after ``rst_n``
ends and after every BIST run.

``bist_en`` is high from two cycles before the first macro access of a run to
two cycles after the last. A lane compares the registered read data of its
four macros with ``bist_expect`` two cycles after the read and sets the sticky
bit of every macro that differs.

Where requests meet
-------------------

Each row below is a case in which two requests reach one address or resource
in the same or nearby cycles, and the outcome that the testbench checks. "Free"
means that the block may take either order and the testbench must accept
both.

Accumulators
~~~~~~~~~~~~

An operation is an update or a drain read, issued by the sequencer at cycle n.
It reads its word at n + A, and writes the sum (zero for a drain read) at
n + A + 2. Two operations meet when they address the same word, that is the
same slot bit and pixel.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - second operation one cycle behind
     - Issued at once. It takes the first one's sum through the hazard select.
       If the window test dropped the first, it reads the stored word.
   * - second operation two cycles behind
     - Held. The sequencer issues it once no issued operation on the word is
       exactly two cycles ahead, checked every cycle.
   * - second operation three or more cycles behind
     - Reads the written sum.
   * - drain read after the last update of its word
     - The drain read gets that update's sum, by the rules above.
   * - update after the drain read of its word (after a held slot switch)
     - The update reads zero and starts the new view from zero.
   * - a view closes before the previous view's drain has finished
     - The slot switch is held, and no update of the next ping issues, until
       the drain has finished. The lane stalls and its ``ping_done`` comes
       later.

The outcome in every case equals performing the operations one at a time in
issue order, which is what the reference model does.

Echo stream and admission
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``ping_done`` and an admission for the same lane in one cycle
     - The credit count is unchanged and no credit is lost. When a returned
       credit first counts for admission is free.
   * - ``ping_done`` and a restore after an abort in one cycle
     - The count rises by two.
   * - a configuration beat and a ping
     - Configuration beats are sent only while the block is idle and
       admission is held, so they never fall between the beats of a ping.
       Every ping admitted after the write uses the new grid.
   * - header beat 0 offered while a write or BIST start is pending and no
       image is open
     - Not admitted until the request has been served.
   * - a write or BIST start pending while an image is open
     - Pings are admitted up to and including the next one that carries
       ``image_last`` (a ping aborted with ``image_last`` counts). Admission
       then stays closed until the request has been served.
   * - the view FIFO full at header beat 0
     - Not admitted until the combiner pops a view.
   * - ``echo_tuser`` high on a sample beat
     - The ping is aborted, and the beat is kept as header beat 0 of the next
       ping. ``echo_tready`` stays low until that ping can be admitted.
   * - more than eight broken pings in a row
     - Every credit is restored or returned, and the next good ping is
       admitted.
   * - BIST starts while the distributor discards the rest of a broken ping
     - ``echo_tready`` is low during the run and the clear that follows, and
       the discard goes on afterwards.

Configuration ring and BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - status read during traffic
     - Answered at once with a snapshot of one ``clk`` cycle.
   * - status read while BIST runs
     - Answered at once, with BIST running set and done clear. The fail bits
       are final only once done is set.
   * - status read and clear (command 3) in the cycle of an abort
     - The response shows the status before the abort. The abort counts after
       the clear, so the flag is set and the count is 1.
   * - status read and clear (command 3) at an edge that sets stream throttled
     - The response shows the bit as it was before that edge, and the bit is
       set again after the clear.
   * - configuration write or BIST start during traffic
     - Held as above, then served once the last image has streamed out and the
       block is idle. The ring stays busy meanwhile.
   * - configuration write or BIST start while BIST runs
     - Served after the run and the accumulator clear, once the block is idle.
   * - ``ring_upd`` or ``ring_en`` while a transfer is in progress
     - Ignored.
   * - ``ring_upd`` and ``ring_en`` high in one cycle
     - The update is taken and the ring does not shift.
   * - BIST start
     - After the run the lanes clear their accumulators and return eight
       credits each, and admission starts again from those credits alone.
       Image 0 fills first, and the configuration and status are kept.

Drain and image
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a lane finishes a view before the others
     - Its ``drn_hold`` rises and it sends no word of the next view until all
       four lanes have delivered the current one.
   * - the filling image is full while the other is still streaming
     - The swap waits until the streaming image's pixel 1,023 has been taken.
       The combiner takes no word of the next view before the swap, its input
       FIFO fills, and all four holds rise.
   * - ``img_tready`` held low
     - The lanes go on updating until a view closes while its previous drain
       is unfinished. They then stall, stop returning credits, and
       ``echo_tready`` stays low at header beat 0. Nothing is lost and the
       stream resumes with ``img_tready``.
   * - two pixels of one image word
     - Written as separate halves of the 64-bit word, so they never clash.

Resets during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~

Both held words of the crossing (the request in the ring, the status in the
core) have no reset, so a reset of one domain never changes a word that the
other may be reading.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``rst_n`` before the core has served the request
     - The request is still high when the core leaves reset. From release 1.2
       it is served once the clear after the reset has finished. A waiting
       write or BIST start holds admission through the clear, so it is served
       before the first ping after the reset. Releases 1.0 and 1.1 serve a
       status read as soon as the core leaves reset.
   * - ``rst_n`` after the core has served it and before the ring has taken
       the response
     - Free. Either the ring still sees the acknowledge and takes the held
       response, or it misses the acknowledge and the request is served again,
       from release 1.2 after the clear and with a new capture. From release
       1.2 the host reads the held response or the new one, whole on all 96
       bits. A write that is served again leaves the new grid in place, and
       otherwise the grid is zero. A BIST start that is served again runs
       after the clear. In releases 1.0 and 1.1 the core can serve a request
       again that the ring has already answered. Its second acknowledge then
       holds the ring busy for one cycle of the shift-out, so the response
       comes out one bit late (0x24 in place of 0x10). With ``rst_n`` shorter
       than specified, the held word can also change while the ring loads it.
   * - ``ring_rst_n`` before the core has served the request
     - The request is dropped and not served. The response is lost.
   * - ``ring_rst_n`` after the core has served it
     - The command stands (a write is applied, a BIST runs). The response is
       lost.
   * - both resets together
     - No request survives. The block starts as after ``rst_n``.
   * - ``rst_n`` during a ping, a drain or a stream-out
     - Everything in flight is lost. The first ping after the reset opens
       slot 0 and image 0 fills first.
