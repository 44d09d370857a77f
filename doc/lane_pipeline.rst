Lane pipeline
-------------

The update pipeline of ``sif_lane`` has a fixed latency and never stalls. An
operation issued in cycle n sits in the sequencer's issue register during
cycle n and in stage k of the table below during cycle n + k. Edge n + k is the
clock edge that starts cycle n + k. Every stage carries the operation's kind
(update, drain read or ping end) in registers that load every cycle, and its
data in a bank whose clock gate opens only when the stage before holds an
operation, so idle stages do not toggle.

.. list-table:: Update pipeline
   :header-rows: 1

   * - stage
     - unit
     - registered
   * - 0
     - sequencer
     - kind, accumulator word (slot bit and pixel), echo slot, dx, dy, sz²
   * - 1
     - range
     - three partial products of dx² and of dy², split at bit 9, and sz²
   * - 2
     - range
     - dx², and dy² + sz²
   * - 3
     - range
     - r²
   * - 4 to 12
     - range
     - two root bits a stage with the remainder and the rest of r², so that
       stage 12 holds r
   * - 13
     - index
     - window test, fraction, the even and odd bank addresses, and the two
       partial products of r·phase_step
   * - 14
     - index
     - phase table index. The echo banks read at edge n + 14.
   * - 15
     - echo fetch, interpolate
     - echo read data at the macro pins, {cos, sin} from the table
   * - 16
     - interpolate
     - e\ :sub:`n` and e\ :sub:`n+1` − e\ :sub:`n` for I and Q
   * - 17
     - interpolate
     - v\ :sub:`I` and v\ :sub:`Q`. The word in this stage drives port B of
       the accumulators.
   * - 18
     - rotate
     - eight 16 x 8 half products. The accumulators read at edge n + 18.
   * - 19
     - rotate, accumulate
     - a and b, accumulator read data at the macro pins, the hazard select
   * - 20
     - accumulate
     - the sums written on port A, a drained word in the drain FIFO

The accumulator read offset A of the specification is therefore 18: the read
is at edge n + 18, its data is registered at n + 19 and the sum is written at
n + 20. The echo fetch offset is 14. Updates that fail the window test leave the
pipeline at stage 13 and neither read nor write the accumulators. A drain read
passes through the range, index and interpolation stages as a bare word and
only uses the accumulate stage.

Ping end and credits
~~~~~~~~~~~~~~~~~~~~

The last update of a ping carries a ping-end mark, and so does the single
operation that the sequencer issues for an empty ping, which has no word and
touches no memory. The mark reaches stage 13 in cycle n + 13, and ``ping_done``
is high in cycle n + 14, after the last echo read of the slot. For an empty
ping the mark issues in the cycle after the sequencer's take, so ``ping_done``
comes 15 cycles after the take. The eight credit pulses after a clear come from
the clear counter and can never meet a ping end, because no ping is in flight
during a clear.

Sequencer and setup timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup unit needs 21 cycles for a ping: one to select the header entry, one
to fetch it, one to form the offsets of column and row 0, and 18 to walk the 16
columns and rows while it squares sz. It starts on the next committed entry in
the cycle after the sequencer has taken the previous result, so it delivers at
most one ping every 22 cycles. The sequencer takes a ready ping in the cycle in
which it issues the last update of the current one, so full pings follow each
other without a gap, and pings with fewer updates wait for setup.

The hold rule compares the candidate word with the word issued two cycles
earlier. We form the comparison a cycle early, while that word is still in the
issue register, against each word that the next cycle can offer (the same
pixel, the next pixel of the raster, the first pixel of a newly taken ping, and
the current or next drain word), and select with what the sequencer did. The
slot bit is compared in the cycle itself, so a slot switch needs no special
case.

Reset, drain and BIST timing at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - timing in the lane
   * - reset release
     - ``rst_n`` passes through the lane's own two-flop synchronizer, so the
       lane leaves reset two cycles after ``rst_n`` rises. Its first cycle out of
       reset has slot count 0 and writes word 0 of the clear.
   * - clear
     - 512 cycles (0 to 511), one word of both accumulators a cycle, then
       ``ping_done`` in cycles 513 to 520
   * - drain slot
     - lane L loads its own word into its ``drn_o`` register at the edge that
       ends a cycle whose slot count is (3L + 3) mod 8
   * - ``drn_hold``
     - registered at the input, so a word can still appear on ``drn_o`` in the
       cycle after ``drn_hold`` rises at the pin, and none after that
   * - BIST command
     - every ``bist_*`` input is registered once before the macros. A read with
       ``bist_rd`` at the pins in cycle c reaches the macros in cycle c + 1, is
       compared in cycle c + 3 with the ``bist_expect`` of cycle c, and sets
       ``bist_fail`` in cycle c + 4.
   * - clear after BIST
     - starts two cycles after ``bist_en`` has fallen at the macros, three
       after it falls at the pin
