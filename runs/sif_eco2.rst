Release 1.2 ECO on the top (sif_eco2)
=====================================

Release 1.2 holds the core's serve after ``rst_n`` until the distributor's
clear has finished, by a metal-only ECO on release 1.1's routed top. The RTL
change (``eco/release_1.2/1_rtl.patch``, applied after release 1.1's patches)
adds the flag ``u_config.serve_ready`` and qualifies the serve with it. The
ECO stage (``eco/eco2.mk``) synthesizes the patched RTL and takes release
1.1's patched synthesis as the base, so the plan finds one new register and
maps its next state (``serve_ready | cleared``) onto a ``nor2_1`` and an
``inv_1``. Release 1.1's two registers sit on spares and are found through
its used list (``spare_g18_1`` is ``u_distributor.stream_throttled``,
``spare_g18_0`` is ``u_config.status_word[5]``).

Release 1.1's planner only connects pins that sit on ties, and the serve is
driven logic. ``eco/qualify.py`` reads release 1.1's final netlist, takes
the logic that ``u_config/request_sync`` feeds inside ``u_config`` (18
cells, with their inputs traced back to registers and named nets, 13 inputs)
and compares every end of it with the patched synthesis by truth table. Five
ends change: the D inputs of ``state[2]`` (CAPTURE) and ``state[3]`` (SERVE),
the configuration clock gate's enable, ``config_send``'s D input and
``bist_start``. The search then tries every net of that logic, forced high
or low while the flag is low, with every set of up to eight pins that can read
it. One solution moves four pins, the fewest:

::

    ECO QUALIFY: u_config.request_sync feeds 18 cells of u_config, 13 inputs, 11 ends, 5 of them changed
    ECO QUALIFY: 1 solutions; taken: u_config/_062_ forced high while u_config.serve_ready is low, 4 pins move, 2 gates
      move u_config/_246_/B off u_config/_062_ onto the qualified net
      move u_config/_250_/D off u_config/_064_ onto the qualified net
      move u_config/_254_/D off u_config/_064_ onto the qualified net
      move u_config/_257_/B off u_config/_062_ onto the qualified net

``_062_`` is the inverse of the serve's go term (idle and admission held, or
a read). Forced high it stops the step from SERVE to CAPTURE and keeps the
handshake in SERVE, so ``hold_request`` stays as it was (F1). The two
``nor4`` gates of the write's clock gate and of ``bist_start`` read
``_064_`` (the inverse of idle and admission held), which equals ``_062_``
for the two commands that they decode, so they take the same qualified net.
``_064_`` is then left without loads. Its driver keeps the net, and the
net's wiring is removed. The qualified net is ``nand2(inv(_062_),
serve_ready)``. The script fails when the patched synthesis changes nothing
in the logic (seen with release 1.1's patched synthesis in place of 1.2's)
and when no set of pins gives the patched ends.

Edit and routing
----------------

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - place (um)
     - function
   * - ``spare_g33_0``
     - ``sdfrbpq_1``
     - (192.96, 544.32)
     - ``u_config.serve_ready``
   * - ``spare_g33_5``
     - ``nor2_1``
     - (185.76, 540.54)
     - set term, ``serve_ready`` or ``cleared``
   * - ``spare_g33_6``
     - ``inv_1``
     - (182.88, 548.10)
     - set term
   * - ``spare_g33_7``
     - ``inv_1``
     - (182.40, 540.54)
     - the inverse of ``_062_``
   * - ``spare_g33_3``
     - ``nand2_1``
     - (186.24, 548.10)
     - the qualified net ``eco2_qualified``

The flop takes its clock from ``clknet_leaf_26_clk_strip_west_4_net_regs``,
the nearest ``clk`` leaf with room (now 6 sinks, one of them release 1.1's
flag), its reset from ``net1900`` of the ``clk`` domain's synchronized
reset, and its scan enable from ``net2710``. It joins chain 9 between
``u_config/request_sync`` and the scan input of ``u_distributor/cleared``, so
chain 9 has 611 flops. Release 1.1's spares are excluded from the chain's
candidates, so the scan hop between its two flops stays as it was.

Fourteen nets changed. With every other net held as special wiring, the
first round left two violations against ``net4148`` (the output of the hold
cell ``hold4159`` on ``bist_running``), which keeps to Metal1 to Metal4 and
was routed again in the second round with no violation. Release 1.1's
thin-margin nets (the flag's D input ``eco1_d0``, the scan hop
``eco1_u_distributor_stream_throttled``, the flag's own scan input) and the
54 nets of the ``config_clk`` and ``status_clk`` trees were kept out of the
reroute of nets in the way (``build/sif_eco2/eco_keep.txt``); none stood in
the way. The only clock net routed again is the new flop's leaf. Layers
changed: Metal1 to Metal4 and Via1 to Via3.

.. image:: sif_eco2_change.png
   :width: 60%

The picture shows the top's own wiring on Metal1 to Metal4 and Via1 to Via3
in release 1.2 around every drawn shape that differs from release 1.1, the
changed shapes in full colour (Metal1 blue, Metal2 red, Metal3 green, Metal4
violet, vias black) and the rest pale; fill, cells, SRAMs and lanes are left
out. The window is x 57.7 to 214.4 um, y 469.5 to 691.4 um, in the west
strip. Shapes that differ: Metal1 13, Via1 13, Metal2 90, Via2 96, Metal3 43,
Via3 8, Metal4 4. It was made from the GDS of both releases in the release
run of e7d9c7a (``runs/release_1.2.rst``), in about 80 s::

    $PYTHON_EXE scripts/layout_png.py --change build/sif_eco1/final.gds \
      build/sif_eco2/final.gds sif runs/sif_eco2_change.png 900

Given the same GDS twice, the script stops with ``no drawn shape of Metal1
to Metal4 differs`` and exit 1.

Timing
------

The edit met timing on the first attempt. The worst setup (slow, func and
bist) and hold (fast) are still release 1.1's paths, from ``echo_tuser`` to
the flag's D input and the scan hop from the flag to the status flop. The new
sink on the shared leaf makes the clock 7 ps later at release 1.1's flag
(``scripts/clock_nets.tcl``), which adds 7.6 ps to that setup margin and
4.1 ps to that hold.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``sif_eco1``)
     - release 1.2 (``sif_eco2``)
   * - setup, func and bist, slow
     - +0.025 ns
     - +0.032 ns
   * - hold, fast
     - +0.006 ns
     - +0.010 ns
   * - setup and recovery, shift, slow
     - +2.457 ns
     - +2.459 ns
   * - nets rerouted (``frozen``)
     - 35
     - 17
   * - spares used, unused share
     - 8, 3.13%
     - 13, 3.11%
   * - chain 9
     - 610 flops
     - 611 flops
   * - power at typical
     - 198.16 mW
     - 198.17 mW

Final run
---------

The final run was ``signoff run signoff/sif_eco2.toml --record`` on release
1.1's build folder, with the ECO stage of 79475e1 and the testbench patch
that 3969adc committed. It took 2,751 s and wrote ``sif_eco2``'s rows into
``runs/signoff.csv`` (excerpt, in the log's order)::

    PASS  equiv        6 of 6 items passed, 188 s
    PASS  slack        60 of 60 items passed, 189 s
    PASS  frozen       10 of 10 items passed, 192 s
    PASS  bench        16 of 16 items passed, 356 s
    PASS  lvs          11 of 11 items passed, 1070 s
    PASS  gatesim      24 of 24 items passed, 2057 s
    PASS  drc          3 of 3 items passed, 2256 s
    PASS  mutants      2 of 2 items passed, 2745 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=198.17 period_ns=8.695 setup_slack_ns=0.032211 hold_slack_ns=0.010279 ...
    SIGNOFF PASS sif_eco2: 31 passed; not applicable: rebuilt, faults, record

A run of the same configuration before it, made while the testbench patch
was still being written (its bench runs show release 1.1's checks on the
patched RTL), gave the same 104 figures apart from the RTL simulation time,
and failed only ``record`` because no row existed yet. ``equiv`` proves
every register's next state and every output of the ECO's netlist equal to
the patched synthesis (2,566 registers), which covers the four moved pins.
``frozen`` finds no change in base layers, pins, outline, placement, Metal5,
Via4 or the top metals against release 1.1's final database, 0 cells in each
of the four goals, and 17 nets rerouted by its count, among them the 14
changed nets and ``net4148``. ``gatesim`` runs the twelve bench runs, the
reads cut by ``rst_n`` among them, on the patched synthesis and on the ECO's
final netlist.

Release 1.2's own checks ran on the layout files of the run before it,
which are byte for byte those of the final run, and all passed. The clock
checks ran again after ``rise_arrival`` moved into
``scripts/flat_design.tcl`` and gave the same figures; the release run makes
every check again with the committed scripts.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and bist, slow and fast
     - setup +0.032 ns, hold +0.010 ns (fast)
   * - flat timing, shift, slow and fast
     - setup +0.898 ns, hold +0.010 ns
   * - clock tree, ``clk``
     - insertion 3.518 ns, spread 0.664 ns, the three ECO flops among the
       sinks
   * - clock tree, ``ring_clk``
     - 1.536 ns, spread 0.032 ns
   * - clock nets routed again
     - one leaf, 6 sinks, old sinks moved by +0.007 ns at most (limit
       0.020); the check fails with a sink of the reference moved by 0.05 ns
   * - decap
     - 29.85%
   * - spares (used list of both releases)
     - 3.11% unused, 0 untied inputs, farthest flop 120.8 um; fails with the
       list emptied
   * - TopMetal2 spacing
     - 5.000 um
   * - scan shift
     - 10 chains, 15,282 flops, chain 9 of 611
   * - netlist BIST
     - 19 runs pass, ``BIST_EN`` 5,124 cycles at every macro
   * - X check on the patched RTL
     - no control output unknown at 1,718 core and 373 ring clock edges
   * - mask lists
     - 10 layers against release 1.1's GDS and the same 10 against release
       1.0's: Metal1 to Metal4 drawing, Via1 to Via3, fill of Metal2 to
       Metal4
   * - release 1.0 and 1.1 files against release 1.1's record
     - 24 of 24 digests equal on release 1.1's build after 1.2's scripts
       were in place (its ECO stage ran again and gave the same databases);
       the check fails with one digest changed

The kit's antenna deck made stricter, as in the earlier records, was run by
hand on this build's GDS of release 1.2 (``build/sif_eco2/final.gds``, lanes
merged; klayout, 1,393 s, exit 0): 31 categories, no item.

Testbench
---------

The new checks of the testbench were first run on release 1.1's RTL, where
they fail in ``reset_core`` and ``reset_both``::

    test=reset_core  BENCH FAIL: reset_core: the read cut by rst_n 0 cycles after ring_upd answers 000000000000000000000000 (...), neither the held response 061100020001000000000138 nor a new one 000000000000000000000010
    test=reset_both  BENCH FAIL: reset_both: the first status read was answered before the clear

On release 1.2's RTL all twelve runs pass, in 13.5 s through ``tb/run.sh``
and 8.2 s of RTL simulation by sign-off's figure. Of the 54 cut reads, 44
give the held response and 10 (the cuts 0 to 9 cycles after the update) a
new one, and the read during ``rst_n`` is answered 552 cycles after the
release. With the bench made to go on past a
failure, the read cut 10 cycles after its update answered 0x274 on release
1.1, the held word 0x138 moved up one bit behind an extra 1, which is the
fault that gave 0x24 for 0x10. Scratch copies of the RTL with other wrong
fixes, run while the testbench was written and not kept, also fail: the whole handshake held by the flag (``reset_core``, the
image formed on the zero grid), a flag that follows ``cleared`` (a read
during BIST takes 1,034 ring cycles), serving held in the clear after BIST
(84 ring cycles) and a flag without reset.

The ring's assertion did not fire on release 1.1's RTL in any cut read with
the specified 4-cycle ``rst_n``, nor in 60 further trials over every ring
phase. It fires at offset 9 with a 1-cycle ``rst_n``, and with the status
capture gate tied on it stops ``reset_core`` and ``workload``. At the
specified clocks the two synchronizers delay a second capture to at least
about 7 ns after the ring's load, so the assertion is a guard that the bench
cannot make fail at the ports. No mutant of the draw lands in
``serve_ready``; the three survivors are the lane's, as in releases 1.0 and
1.1.

Not run here: the one ``make signoff`` invocation from a clean checkout,
which builds releases 1.0, 1.1 and 1.2 again from nothing.
