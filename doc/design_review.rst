Corncrake-SIF design review
===========================

The review of the plan worked concrete cases through the requirements and the
plan, and kept only the faults that a failing case shows (rows R1 to R11). A second reading of the plan found S1 to S4, and S5 turned up while
the specification was written. Every fix below is in the specification. The
last column names the testbench run (``+test=...``) or the check that covers
the row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The survey ends with a ping that carries ``view_last`` and
       ``image_last``, and nothing follows. No lane sees a new view, so the
       last view never drains and the image never leaves. After a reset the
       first ping also drained an empty slot, which shifted every weight by one
       view.
     - serious
     - A view closes after the last update of its ``view_last`` ping. The
       first ping after a reset or BIST opens slot 0 with nothing to drain.
     - ``workload`` (the stream stops after an ``image_last`` ping),
       ``reset_core`` (first ping after the reset against the model)
   * - R2
     - Three one-pixel pings on one word: A reads at n, B at n + 1 through the
       bypass, and C, held for one cycle, reads at n + 3 while B writes.
     - serious
     - Hold while any issued operation on the same word is exactly two cycles
       ahead, and check again every cycle. C issues at n + 4. Setup hands
       over a ping at most every 22 cycles, so one-pixel pings never follow
       each other this closely. The rule still binds where long boxes meet
       and at view ends.
     - ``footprint`` (long boxes that end on the next ping's first word)
   * - R3
     - Ping k's last pixel is dropped by the window test and ping k + 1 starts
       on the same word one cycle later. A hazard select fixed at issue takes a
       sum that belongs to another word.
     - serious
     - The select is formed at the accumulate stage from the operation one slot
       ahead, after the window test.
     - ``footprint``
   * - R4
     - A view ends with a one-pixel box on word 0, and the drain reads word 0
       one cycle later, before the update lands, then writes zero over it.
       After a held slot switch, the first update of word 255 one cycle after
       its drain read carries the old view's sum into the new one.
     - minor
     - Drain reads are operations in the same comparator, on the full address
       with the slot bit, and their sum is zero.
     - ``footprint``
   * - R5
     - ``echo_tlast`` on sample beat 101. The header is already in every
       lane's FIFO, 25 beats are in each slot and a credit is spent. Every
       later ping is misframed, or credits leak until ``echo_tready`` stays
       low.
     - serious
     - Lanes commit a ping at its last sample. An abort beat rewinds the slot
       and header entry, the distributor restores the credit, and the view
       FIFO is written only for committed pings.
     - ``framing``
   * - R6
     - BIST done and the 18 fail bits are made in ``clk`` and read out by
       ``ring_clk`` flops, but only the ring-to-core handshake was allowed to
       cross.
     - serious
     - The status word crosses back as held data on the same synchronized
       handshake. Status reads are answered at once.
     - ``ring``, ``bist_fault`` (each fail bit set by a planted memory fault
       and cleared by the next run), ``reset_core``, ``reset_ring``
   * - R7
     - Lane 0 has an empty footprint and lane 3 a full one, both images are
       busy with ``img_tready`` low, and lane 0 starts draining a view of the
       next image. One shared hold cannot stop lane 0 without stopping lane 3,
       so the image never completes.
     - serious
     - One ``drn_hold`` for each lane, raised for a lane that has delivered
       the oldest open view.
     - ``backpressure``
   * - R8
     - Macro data and mask pins need 0.96 to 1.03 ns of hold at the slow
       corner. A register with 0.32 ns clock-to-output and a 0.45 ns macro
       clock lead misses by 0.24 to 0.31 ns, and covering it by offset alone
       takes 0.76 ns, more than the 0.7 ns spread.
     - serious
     - No macro clock offset, since the read path keeps about 0.8 ns of slack
       without one. Delay cells on every driven macro input, about 700 a lane,
       are counted in the outline.
     - signoff timing, hold at the slow and fast corners on both levels
   * - R9
     - The lanes' TopMetal1 stripes run north to south, and top TopMetal2
       straps across them ran east to west, so no strap reached the north and
       south taps over a lane. Current then had to use 18 um TopMetal1 rails in
       the channels, about 12 mV against 8.6 to 9.6 mV.
     - serious
     - Top TopMetal2 straps run north to south on the lanes' stripes and land
       on 20 um ring sides (about 4.6 mV in the same model).
     - signoff ir on the top with the ten taps as the only sources, and the
       TopMetal2 spacing script
   * - R10
     - With the image output delay counted from the ``clk`` pin, a 2.8 ns lane
       tree and a 1.2 ns trunk miss the 3.9 ns output budget.
     - minor
     - Port budgets count from the mean clock arrival at the registers, as the
       neighbours on the same tree imply.
     - signoff timing (port budgets and clocks) at both corners
   * - R11
     - A chain hop between lanes whose clocks split before their pins sees the
       5% derate on about 2.5 ns of unshared clock, and needs about 0.55 ns of
       hold against 0.37 ns of clock-to-output and wire.
     - minor
     - A delay cell on every chain input inside the lane, and a trunk that
       shares as much path as it can between neighbours.
     - the flat timing script, hold across every hop at both corners
   * - S1
     - "Idle" allowed a configuration write or BIST in the middle of a view or
       image. Views 0 to 2 are in the filling image, ten pings of view 3 are
       accumulated, and the fabric pauses. A held write takes effect mid-view,
       or BIST overwrites the accumulators and the filling image. Under
       continuous traffic a write waited forever.
     - serious
     - Idle also needs no open view and no partly filled image. A pending write
       or BIST start stops admission after the next ``image_last`` ping.
     - ``ring``
   * - S2
     - Aborting a ping that carried ``view_last`` or ``image_last`` merged two
       views or two images.
     - serious
     - The abort beat carries the flags. The lanes commit an empty ping that
       closes the view, and the view FIFO is written.
     - ``framing``
   * - S3
     - ``drn_hold`` could reach a lane after it had sent a word of the next
       view (a round trip of about nine cycles against a slot every eight),
       and a shared input FIFO would then block.
     - serious
     - After its 256th word of a view a lane stops by itself, waits a 16-cycle
       guard and then waits for ``drn_hold`` low.
     - ``backpressure``. A guard that is too short does not show at the top's
       ports, because the hold reaches a lane 7 cycles after its word leaves,
       inside the 8-cycle slot spacing, so only a check at the lane's own
       ports could test the guard length
   * - S4
     - A reset of the ring alone during a transfer could load a mixed
       configuration into the core.
     - serious
     - The held request word has no reset, ``ring_rst_n`` clears only the
       request, the acknowledge synchronizer is preset to 1, and the minimum
       reset length covers the handshake's return.
     - ``reset_ring``, ``reset_both``
   * - S5
     - If ``rst_n`` reset the core's held status word, the word could change
       while the ring loads it after the acknowledge.
     - minor
     - The held status word has no reset, and the request is served again
       after ``rst_n``.
     - ``reset_core``
