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

Scan chains after RTL freeze
----------------------------

Commit 0df42d9 takes the west strip's ``clk`` flops off the head of chains 0
to 7, so that ``scan_in[i]`` reaches lane 0 through its port buffer alone, and
gives them chain 9 with its own ports ``scan_in[9]`` and ``scan_out[9]`` on
the west edge. The change was reviewed by a reviewer who had no part in it.
The question was whether the new chains keep their order, their shift timing
and their port budgets in every mode, and what else the change leaves
behind.

Two databases were read. The top placed from commit 0df42d9 (global and legal
placement with ideal clocks and placement parasitics, a scratch run that is
not in runs/) was timed in OpenSTA with the SDC set of each mode as the top's
sign-off configuration lists it, at the slow and fast corners. What the clock
tree adds was read on the routed top of the second pass (old chain order,
sign-off's extraction, clocks propagated), which has the same tree scripts,
the same lane views and nearly the same east strip bands. Both read the lane
as its Liberty abstract, so every figure on a hop into or out of a lane is an
estimate. With ideal clocks OpenSTA takes the lane's own insertion (1.34 to
1.65 ns at the slow corner, 0.57 to 0.72 ns at the fast corner) out of the
lane's arcs, so the placed figures are those of a tree without skew.

.. list-table:: Shift hops of the placed top (ns, worst over the chains)
   :header-rows: 1
   :widths: 30 10 10 10 10 30

   * - hop
     - setup slow
     - setup fast
     - hold slow
     - hold fast
     - hold fast on the routed second pass
   * - ``scan_in[i]`` to lane 0
     - 17.605
     - 18.897
     - 1.893
     - 0.758
     - new hop, about 0.6 (estimate)
   * - lane k to lane k + 1
     - 36.361
     - 38.481
     - 2.517
     - 0.989
     - 0.708 (flat, every chain pin)
   * - lane 3 to the first east flop
     - 37.664
     - 38.993
     - 1.088
     - 0.399
     - 0.325
   * - east flop to east flop
     - 36.065
     - 38.436
     - 0.483
     - 0.170
     -
   * - last east flop to ``scan_out[i]``
     - 18.106
     - 19.038
     - 0.741
     - 0.279
     - 0.260
   * - ``scan_in[8]`` to the first ring flop
     - 19.189
     - 19.524
     - 0.370
     - 0.119
     - 0.270, behind one hold cell
   * - ring flop to ring flop
     - 38.538
     - 39.255
     - 0.466
     - 0.163
     -
   * - last ring flop to ``scan_out[8]``
     - 18.283
     - 19.110
     - 1.157
     - 0.471
     - 0.322
   * - ``scan_in[9]`` to the first west flop
     - 19.121
     - 19.494
     - 0.433
     - 0.145
     - 0.257 on the same flop from ``scan_in[6]``, behind one hold cell
   * - west flop to west flop
     - 37.814
     - 39.011
     - 0.483
     - 0.170
     -
   * - last west flop to ``scan_out[9]``
     - 18.994
     - 19.428
     - 0.598
     - 0.220
     - new hop, about 0.07 before repair (estimate)

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - case
     - severity
     - fix or reason
     - to recheck on the routed top
   * - C1
     - Chain order, traced pin by pin on the placed database. Chain i (0 to
       7) runs from ``scan_in[i]`` through one ``sg13g2_buf_2`` at the core
       edge into ``u_lane0/scan_in[i]``, from each lane's ``scan_out[i]``
       straight into the next lane's ``scan_in[i]``, and from
       ``u_lane3/scan_out[i]`` through 219 or 220 east strip flops to
       ``scan_out[i]``. No top flop precedes lane 0. Chain 8 holds 197
       ``ring_clk`` flops and chain 9 all 608 ``clk`` flops west of lane 0,
       so every one of the 2,563 top flops is on exactly one chain. Each of
       the six synchronizers is followed on its chain by its second stage,
       and no chain ends on a first stage (chain 8 ends on
       ``u_ring/request_word[32]``, chain 9 on
       ``u_config/view_number_arrived[11]``). No hop inverts.
     - fine
     - None needed.
     - the scan shift check and the placed-design check
   * - C2
     - Shift setup. Every hop has at least 17.6 ns at the slow corner. The
       tree adds about 3 ns on both sides of every hop, and the ports count
       from the mean arrival (3.054 ns at the slow corner on the second
       pass), so none of this margin is at stake.
     - fine
     - None needed.
     - signoff timing in ``shift``
   * - C3
     - Hold at the port hops of chains 8 and 9 after the tree. At placement
       ``scan_in[9]`` has 0.145 ns and ``scan_in[8]`` 0.119 ns at the fast
       corner. On the second pass both kinds of hop needed one
       ``sg13g2_dlygate4sd3_1`` (about 0.24 ns) from hold repair, and
       ``scan_in[6]`` into the flop that now heads chain 9
       (``u_config/phase_step[5]``) ended at 0.257 ns. The new last hop of
       chain 9 leaves a flop that was clocked 1.189 to 1.315 ns at the fast
       corner against a mean of 1.340 ns, and output hold counts from the
       mean, so up to 0.15 ns of its 0.220 ns comes off.
     - risk
     - Hold repair after the tree and after global route reaches these nets,
       since they belong to the top and the flow's constraints give
       ``scan_in[9]`` and ``scan_out[9]`` the same zero minimum as every
       sign-off mode (0.145 and 0.220 ns there too).
     - hold at the fast corner in ``shift`` from ``scan_in[9]`` and to
       ``scan_out[9]``
   * - C4
     - Hold from ``scan_in[i]`` into lane 0 after the tree. On the second
       pass lane 0's scan inputs of chains 0 and 7 ask for data no earlier
       than 0.744 and 0.619 ns at the fast corner. Port data leave the mean
       arrival (1.28 ns at the reference register) through a buffer and 190
       um of wire and arrive at about 1.36 ns, so about 0.6 ns is left
       (about 1.6 ns at the slow corner). The lane's own delay cell on
       ``scan_in`` stays, and any repair would go on the top's net before
       the lane pin.
     - fine
     - None needed (estimate on the lane's abstract).
     - hold at the fast corner in ``shift`` into ``u_lane0/scan_in*``
   * - C5
     - Hold out of lane 3 and into ``scan_out[7:0]``. The east strip is cut
       into bands as before (the first flop of chains 0 to 3 and 6 and the
       last flop of every chain are the same cells), and the second pass
       held these hops at 0.325 and 0.260 ns at the fast corner, the worst
       of them without a hold cell. There the east flops were clocked 1.225
       to 1.489 ns at the fast corner, against lane 3's pin at 0.681 to
       0.753 ns plus the lane's own 0.57 to 0.72 ns, so an east flop can be
       clocked about 0.2 ns after lane 3's last scan flop.
     - fine
     - None needed. The wires between bands 0 and 7 and the pins at the
       middle of the edge run up to 540 and 720 um, which only adds hold
       margin.
     - the same hops at the fast corner, and the flat hop out of
       ``u_lane3``
   * - C6
     - Port budgets and constraints in every mode. ``scan_in[9]`` has [0,
       3.5] and ``scan_out[9]`` [0, 3.9] on ``clk`` in ``func`` and
       ``bist`` (setup slack 4.316 and 3.789 ns at the slow corner) and [0,
       20] in ``shift``, as the shift limits ask for every port. A tester
       shifting at 25 MHz gets half the period on each side. In ``func`` and
       ``bist`` the chains carry nothing, and the budgets only keep their
       paths timed. In each mode every scan port reaches a checked endpoint,
       and the only inputs without an input delay are ``rst_n`` and
       ``ring_rst_n``, which carry the 8 ns bound.
     - fine
     - None needed.
     - signoff's constrained and port checks in every mode
   * - C7
     - ``scan_out[9]`` sits on the west edge but takes the image stream's
       3.9 ns output budget. The integration notes say that chain ports on
       ``clk`` take the budgets of the stream ports on the same edge, which
       would give it ``echo_tready``'s 3.5 ns.
     - problem (minor)
     - Either budget fits (3.789 ns of slack with 3.9). Give
       ``scan_out[9]`` the west edge's 3.5 ns, or write the rule as the SDC
       has it (echo input and image output budgets).
     - port budgets in ``func`` and ``bist``
   * - C8
     - The timing section's top port budget table and the sentence under it
       still list only ``scan_in[7:0]``, ``scan_out[7:0]`` and chain 8.
     - problem (minor)
     - Add ``scan_in[9]`` and ``scan_out[9]`` to the table and the text.
     - none (documents)
   * - C9
     - ``signoff/pending`` still holds the two ``tool:`` rows on lane 0's
       rewired scan inputs (equivalence and RTL), and the README lists them
       as open. On the placed netlist both checks pass and report that
       nothing fails under these rows, which a whole run counts as a
       failure. The README also still gives the RTL as frozen at 74f348c and
       the top with nine chains.
     - problem
     - Remove both rows, and renew the README's open items, RTL commit and
       scan row, with the routed run that shows equivalence and RTL passing.
     - signoff equiv and rtl on the routed top
   * - C10
     - The placed-design check that holds the top's chains (no flop before
       lane 0, chain 9 with every west strip ``clk`` flop) runs only in
       ``make sif-check-place``, so CI would not catch a stitcher change that
       puts a flop before lane 0 again.
     - risk
     - None in CI, because the top cannot be placed without the routed
       lane's views. Sign-off's equivalence check catches the same fault on
       the routed top.
     - ``make sif-check-place`` on the rebuilt top
   * - C11
     - The committed flat timing reports each lane's hops over its echo,
       drain and scan pins together, so the port hop into lane 0 and chain
       9's port hops have no line of their own and only the whole-design
       figures cover them.
     - risk
     - The flat timing script that times each chain's hops in either order
       must land before the routed run.
     - flat timing in ``shift`` at both corners
   * - C12
     - Scan shift on the placed netlist with the lane's netlist: 10 chains
       and 15,279 flops, every pattern intact. Chains 0 to 7 hold 1,808 to
       1,812 flops, each without the 75 to 77 west strip flops it held
       before, chain 8 holds 197 and chain 9 608, so the longest load is
       1,812 cycles (72.5 us at 25 MHz). The testbench and the four-state
       testbench tie the wider ports (read, not run here).
     - fine
     - None needed.
     - the scan shift check on the final netlists

On the routed top with the new chains, the hops of the first table must be
read again at both corners in ``shift`` with the tree in place, with most
care at ``scan_in[8]``, ``scan_in[9]`` and ``scan_out[9]`` (C3). Lane 3's
hop into the east strip and the east strip's clock arrivals against lane 3's
registers must be read from the flat design (C5). The stale pending rows
must go (C9). Equivalence, RTL, the scan shift check and the placed-design
check must pass on it.

Release 1.1
-----------

The plan for response bit 5 as a metal-only change on release 1.0's top was
reviewed in the same way. Its faults are rows E1 to E5, and every fix is in
the ECO stage (``eco/``), its sign-off configuration or the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Two pings back to back with free credits. The distributor drops
       ``echo_tready`` for one cycle as it enters header beat 0 while the
       fabric holds header beat 0 valid, so a flag set on ``echo_tvalid`` and
       not ``echo_tready`` sets on every ping.
     - serious
     - The flag also needs the D input of the ``echo_tready`` register at 0,
       so only a wait longer than that gap sets it.
     - ``saturate`` (386 one-cycle gaps, bit clear), ``workload`` and
       ``backpressure`` (credits), ``reset_core`` (the clear after
       ``rst_n``), ``ring`` (BIST, a write waiting for idle, command 3 at a
       throttled edge), ``reset_ring``
   * - E2
     - An ordinary ECO route moves neighbouring wires and clock trunks on
       Metal5 and Via4 in the west strip, so the held layers differ from
       release 1.0's.
     - serious
     - The changed nets are routed with every other net held as special
       wiring, and only their wiring is spliced into the database. A held net
       that blocks a pin is routed again only if its old wiring stays within
       Metal1 to Metal4.
     - ``frozen`` of ``sif_eco1`` (Metal5 and above held), the mask list from
       ``scripts/gds_layers_diff.py``
   * - E3
     - The spare check takes every ``spare_*`` instance as a spare with tied
       inputs, so the used ones fail its tie test and still count in the
       share.
     - serious
     - The ECO writes the spares that it used, and the check leaves them out
       of the tie test and the share and counts the used flops as flops for
       the reach.
     - the spare check on ``sif_eco1``, and its test with the list emptied,
       which must fail
   * - E4
     - Bit 5 of the held status word is a tie-low in release 1.0, so it has no
       crossing. In release 1.1 a spare flop on ``clk`` feeds the ring's load
       gate on ``ring_clk``, and the qualified entry names only
       ``u_config.status_word``.
     - serious
     - The ECO's configuration names the new flop (``spare_g18_0``) in that
       entry, with the same reason.
     - ``crossings`` of ``sif_eco1``
   * - E5
     - The tree is built in clusters of eight and sign-off holds clock nets to
       a fanout of 8, so a ninth sink on the nearest leaf fails the electrical
       check.
     - serious
     - Each new flop takes the nearest leaf of its tree with fewer than eight
       sinks.
     - ``electrical`` and ``clocks`` of ``sif_eco1``, the flat clock tree
       check with both new flops among the sinks

Release 1.2
-----------

The written plan for the fix of the status read cut by ``rst_n``, as a
metal-only change on release 1.1's top, was reviewed in the same way, against
release 1.1's RTL, patches, ECO scripts and records. Its faults are rows F1
to F4, and every fix is in release 1.2's RTL patch, its ECO stage, make or the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``rst_n`` cuts a configuration write that waits for idle, and the
       fabric holds header beat 0 valid through the clear. With the whole
       handshake held by the new flag, the core takes the request only after
       ``cleared`` rises, while ``echo_tready`` rises in the next cycle. The
       ping is admitted first, the open image keeps admission open, and the
       write waits a whole image, which is formed on the zero grid that the
       reset left.
     - serious
     - Only the serve is held by ``serve_ready``. The core takes the request
       and raises ``hold_request`` during the clear as before, so admission
       is held when ``cleared`` rises and the write is served before the
       ping.
     - ``reset_core``, a write shifted in during ``rst_n`` with header beat 0
       held valid through the clear, served before that ping, and the first
       image equal to the model on the new grid
   * - F2
     - Make applied every patch in ``eco/`` to release 1.1's copy of the
       sources, and release 1.1's stages hash their scripts. A release 1.2
       patch or script edit would then change release 1.1's netlist, and
       ``sif_eco1`` would sign off another design.
     - serious
     - Each release's patches are named in make. Release 1.1's copy gets
       release 1.1's patches alone, and release 1.2's copy gets release
       1.1's and then its own. Release 1.1's ECO scripts stay as they are,
       or new behaviour is off for release 1.1.
     - the release run, whose release 1.0 and 1.1 databases and netlists
       must equal the digests in release 1.1's release record
   * - F3
     - Sign-off refuses a testbench that reaches inside the design, and the
       netlist runs have no such names, so a testbench assertion on the
       status word cannot be written. After a reset the held word and a new
       capture also carry the same zero counters and idle bit, so a cut read
       passes whatever the ring loaded.
     - serious
     - An RTL assertion in the patched ring that the held status word is
       unchanged over the ring cycle that ends in its load. An aborted ping
       before each cut read leaves the error flag and an abort count of 1 in
       the held word, which the reset clears, so the held word differs from
       a new one.
     - the assertion in every bench run of the patched RTL, and ``reset_core``,
       the reads cut by ``rst_n`` judged on all 96 bits
   * - F4
     - Release 1.1's planner builds cones only for new registers and refuses
       to move a driven pin, and release 1.1's registers sit on spares under
       spare names. Run on release 1.1's synthesis it cannot find release
       1.1's registers, and run on release 1.0's it makes release 1.1's
       change again.
     - serious
     - The ECO takes release 1.1's patched synthesis as its base and finds
       release 1.1's registers through release 1.1's used-spare list
       (``spare_g18_0`` holds ``u_config.status_word[5]``). It names every
       driven pin that moves, keeps each new net to a fanout of 8, and keeps
       release 1.1's thin-margin nets out of the reroute.
     - ``equiv`` of ``sif_eco2``, with the pins moved listed in the ECO's
       log

The same reading found the fix sound at every phase of ``rst_n`` against the
handshake, since the ring catches or misses the dropped acknowledge within
about five ring cycles and the clear takes about 525 ``clk`` cycles. It also
found no fault with ``ring_rst_n`` alone or both resets together, status
reads during BIST, ordinary reads and throughput, the timing of the qualified
request beside release 1.1's flag, the spare types, chain 9 at 611 flops and
the spare share of about 3.1%.

Release 2.0
-----------

The plan for the 125 MHz grade, an all-layer respin of both levels with
release 1.2's function, was reviewed against release 1.x's RTL, constraints,
run records and the kit's Liberty and LEF. Its faults are rows G1 to G5, and
every fix is in the specification's section on release 2.0, the RTL or the
flow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The path from ``echo_tuser`` and ``echo_tvalid`` (3.5 ns input delay)
       through the framing logic to the D input of the ``echo_tready``
       register met by 0.13 ns at 8.695 ns, and release 1.2's worst path ends
       at the throttle flag that reads that D input (+0.032 ns). At 8.000 ns
       both miss by about 0.6 ns, and the ready register must see the current
       beat, so no stage can be added.
     - serious
     - The next ready and flag values are formed from registered state for
       each value of the late inputs, which pick one in the last gate beside
       the west pins, within 3.88 ns.
     - the top's trial placement at 8.000 ns with the echo class reported on
       its own (``scripts/path_classes.tcl``), and the top's sign-off timing
   * - G2
     - The combiner reads the image at ``age[3]`` and writes at ``age[6]``,
       on even and odd cycles. One added stage makes the distance 4, so with
       every lane draining a write lands on another word's read and that
       read is lost.
     - serious
     - Stages inside the loop from read to write go in pairs or before the
       read, and registers are moved before any is added.
     - the testbench's drain runs (``workload``, ``backpressure``,
       ``footprint``) on the changed combiner, and sign-off's netlist runs
   * - G3
     - The lane's core holds 495,470 um² of cells at 55% beside its macros,
       and release 1.0 used 490,534 um². Decap and spares are not counted,
       the phase table cannot shrink without changing the images that the
       held vectors check, and the macro hold cells stay. The plan had no
       source for more cells.
     - serious
     - The grade may add about 4,900 um² to the lane, and registers are moved
       before any is added. The trial projects the final cell area and
       decides the grade (125 MHz, else one trial at 120 MHz, else the job
       stops).
     - the trial's synthesis and placement figures, and the utilization
       check on the final lane
   * - G4
     - The carry-select adder and the late select that the plan named are in
       release 1.0, whose signed-off worst path is the ahead path
       ``sum_i[0]`` to ``sum_i[26]`` (flat +0.144 ns), not the path that the
       plan cited. The macro's pins are spread over its 685 um edge, and
       ``hazard`` and ``rotated_update`` each drive 128 mux inputs along it.
     - serious
     - Copies of those nets and of the addend's sign for each byte, sum
       registers beside their ``A_DIN`` pins and a prefix carry in the low
       and middle blocks, tried first on the accumulate slice alone at
       8.000 ns.
     - the slice's trial placement within 5% of the period, before the grade
       is fixed
   * - G5
     - The testbench's 40 ns ``ring_clk`` is five periods of an 8.000 ns
       ``clk``, so sign-off's runs see one ring phase, and the 115 MHz claim
       would rest on timing alone, while release 1.2's crossing fault was
       found by simulation at 115 MHz.
     - serious
     - The project's own checks run the testbench unchanged, with its period
       on the command line, on release 2.0's RTL at 8.695 ns and at 8.04 ns
       and on its final netlists at 8.695 ns.
     - those runs, in ``make signoff``

The same reading found sound the locked period as an upper bound with the
grade as the project's own goal, the macro read path with its register at the
pins (about 0.4 ns left while that register is clocked no earlier than the
macro), hold and the macros' hold cells, insertion and spread, power of about
215 mW and IR drop of about 0.33% at the top and 0.09% in a lane, the ring
crossing's bound at 8.000 ns, the chain hop (2.95 ns against a 4.0 ns input
budget), throughput and the hazard distance, the cell ceilings, and the
testbench's reset-cut window, which scales with the period.
