Release 1.1 ECO on the top (sif_eco1)
=====================================

Release 1.1 adds response bit 5, stream throttled, to release 1.0's routed
top by a metal-only ECO (``eco/``). The ECO stage synthesizes the patched RTL,
finds the two registers it adds (``u_distributor.stream_throttled`` and
``u_config.status_word[5]``), copies the flag's fan-in cone from the patched
RTL's generic gates up to signals that release 1.0 already has, maps it onto
the spare types with ABC, and connects spares of the west strip by metal. The
ring's load gate ``u_ring/_712_`` takes the new status flop on its B pin in
place of its tie-low. The changed nets are routed on Metal1 to Metal4 with
every other net held as special wiring, and only their wiring is spliced into
the database. The same stage puts an antenna jumper on the input of
``u_image_out/memory_hold_49246``.

Every figure below is from this build folder (release 1.0's build, the ECO
made on its ``build/sif/final.odb``), with sign-off runs into scratch folders
for the attempts and into ``build/signoff/sif_eco1`` for the final one.

Timing of the flag
------------------

The flag's next state needs the D input of the ``echo_tready`` register
(``u_distributor/_0020_``, driven by the ``sg13g2_a22oi_1`` ``_1392_``). That
net ends the distributor's longest path, which release 1.0 meets by 0.13 ns at
slow, and the nearest spare group lies about 80 um away. The first edit missed
setup on it, and four more runs followed, each with its cause read from the
worst path.

.. list-table::
   :header-rows: 1
   :widths: 6 50 14 30

   * - run
     - cone and places
     - setup at slow
     - what the path showed
   * - 1
     - ABC's own mapping, three gates after the D input, all spares in group
       g36 at (61, 650) um, ``echo_tvalid`` taken on its port net
     - −0.261 ns
     - the three gates (0.39 ns) and 123 um of wire on the weak
       ``a22oi_1``; also a port without a buffer (electrical) and hold
       −0.007 ns between the two new flops
   * - 2
     - cone split on the late input, which drives only an ``o21ai`` as the
       last gate; a spare buffer behind the port; group g36
     - −0.105 ns
     - ``a22oi_1`` at 0.366 ns with 28.7 fF, then 0.243 ns in the ``o21ai``
   * - 3
     - the late input's driver copied as well, its two late pins (10.20 and
       10.40 ns) two gates from the flop; 12 gates spread over g18, g36 and g0
     - −0.269 ns
     - the copies' long wires on the weak ``nor2_1`` and ``nor2b_1`` cost more
       than the gates saved
   * - 4
     - as 2, gates in g18 nearest the late input, flops near the cone's mean
       (g36)
     - −0.407 ns
     - 160 um from the last gate to the flag's D input
   * - 5
     - as 4, the flops beside the last gate in g18
     - +0.025 ns
     - met; hold +0.006 ns

Run 5 is the ECO as committed: the split on the late input with the last gate
and the flops in group g18. The copy of the driver (run 3) stays in
``eco/plan.py`` behind ``ECO_COPY_DRIVER=1`` and is off.

Routing
-------

The first whole run (after run 1) failed routing with three Metal2 spacing
errors between new wires and held nets and three minimum-area errors on the
jumpered net. The held nets had been held without the router's patches, which
``dbWirePathItr`` leaves out, so the router placed new wires against patches
it could not see. The jumper dropped the same patches when it wrote the net
again. Both now read patches from the wire's raw stream (``eco/wires.py``),
and routing passes. A held net that stands on a spare's pin is routed again in
the next round only if its old wiring keeps to Metal1 to Metal4; one that does
not (``x0[12]`` on Metal5, over ``spare_g18_7``) keeps its wiring, and the spare
is left out of the next edit.

Final run
---------

The ECO as committed at 39a2e98 gave the report below, from
``signoff run signoff/sif_eco1.toml --record`` on release 1.0's build (the
run that wrote ``sif_eco1``'s rows into ``runs/signoff.csv``)::

    PASS  frozen       10 of 10 items passed, 123 s
    PASS  slack        60 of 60 items passed, 114 s
    PASS  routing      6 of 6 items passed, 570 s
    PASS  lvs          11 of 11 items passed, 844 s
    PASS  drc          3 of 3 items passed, 1619 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=198.16 period_ns=8.695 setup_slack_ns=0.024635 hold_slack_ns=0.006152 ...
    SIGNOFF PASS sif_eco1: 31 passed; not applicable: rebuilt, faults, record

The run before it failed only the goal ``cells_removed`` (1). The sweep had
destroyed the net of the tie that the ring's load gate no longer used, and a
cell with no connection left counts as removed. The tie now keeps its net,
which has nothing to route.

``frozen`` found no change in base layers, pins, outline, placement, Metal5,
Via4 or the top metals, and 35 nets rerouted. The mask list from
``scripts/gds_layers_diff.py`` (release 1.0's GDS against 1.1's, 13 s) is
Metal1, Metal2, Via1, Via2, Metal3, Via3 and Metal4, with the fill of
Metal2, Metal3 and Metal4 (10 layers). The fill of Metal1 was drawn again and
came out the same.

The own checks (``make checks-eco1``) on that run's outputs all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func slow and fast
     - setup +0.025 ns, hold +0.006 ns (fast)
   * - flat timing, shift slow and fast
     - setup +0.896 ns, hold +0.006 ns
   * - clock tree, ``clk``
     - insertion 3.518 ns, spread 0.664 ns, both new flops among the sinks
   * - clock tree, ``ring_clk``
     - 1.536 ns, spread 0.032 ns
   * - decap
     - 29.85%
   * - spares (used list given)
     - 3.13% unused, 0 untied inputs, farthest flop 120.8 um
   * - spares with the used list emptied
     - fails on the used spares' untied inputs, as it must
   * - TopMetal2 spacing
     - 5.000 um
   * - scan shift
     - 10 chains, 15,281 flops, chain 9 of 610
   * - netlist BIST
     - 19 runs pass, BIST_EN 5,124 cycles at every macro
   * - X check on the patched RTL
     - no control output unknown
   * - layer difference test (one moved cell)
     - lists the base layers and no Metal2

The kit's antenna deck made stricter, as in release 1.0's record, was run by
hand on 1.1's GDS (``klayout -b -r strict.drc``, 1,070 s, 31 rule
categories): no item. On release 1.0's GDS the same deck flagged the input of
``u_image_out/memory_hold_49246`` at a cumulative ratio of 200.6 to Metal3.
The jumper cut that net's 105.12 um Metal3 run 0.96 um from the gate and
bridged it on Metal4 from x = 6,447.84 to 6,448.80 um.

``make handoff-1.1`` built release 1.1's set in ``build/handoff_1.1``
(21 files, the lane's seven views byte for byte release 1.0's, both LEFs with
antenna data) and every read-back passed; its manifest names commit 77471a5
with a clean tree and the runs of ``sif_lane`` and ``sif_eco1``.

Not run here: the one ``make signoff`` invocation from a clean checkout, which
would build release 1.0's levels and the ECO again from nothing and sign off
all three.
