Release 2.0, second pass at 8.000 ns
====================================

This pass builds both levels again from the frozen RTL, with the fixes for
the first pass's three misses and the decap rule for every clock trunk
buffer. The machine had been replaced, so the build began empty. The lane's
stages ran under make (``make sif_lane-views``, eight threads) as the flow
changed, from commit e12489f for placement to the first detailed route and
from commit d924a4c for the ECO stages; each change restarted make from the
stage that it touched. The top ran under ``make -j 2 signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` on commit d924a4c up to its post-route ECO, and the
rest by hand (below). Both levels were then signed off with ``--record``.

Lane
----

The lane's final stages took 18 s (synthesis), 52 s (placement), 66 s
(tree), 141 s (global route), 867 s (detailed route), 43 s and 1,093 s (the
ECO and its route), 1,251 s (post-route ECO), 12 s (finish) and 81 s (seven
view sessions).

What changed, and why:

- Memory read clocks. The tree builder clocks the macros about as late as
  the latest flops, and the first pass then delayed the read registers of 41
  leaves behind up to three buffers, which made them the lane's latest
  sinks. The tree stage now moves each macro's read clock pin up the tree,
  onto the net one or two buffers above its read registers' leaves (same
  clock gate, room for one more load). Four pins moved; the read registers
  are then clocked +0.086 ns after their macros on placement estimates, and
  no register was delayed. The sink spread at the tree stage is 0.324 ns.
- Trunk decap. The tree stage puts an ``sg13g2_decap_4`` against each of the
  321 trunk buffers before legalization. Without it, four buffers around the
  accumulators' sum clock gate had no decap within 25 um, since the rows
  there held only runs of one to three free sites by the decap stage.
- Rebuffer chains. The first setup repair after global route strung 46
  ``rebuffer`` cells on a read register's side load (``i_bank.b_data[0]`` to
  ``sum_i[2]``), −1.089 ns at global route. The chains now come out between
  incremental routes, since ``remove_buffers`` inside one crashed, and the
  later setup repairs only size and swap: −0.418 ns at global route. Without
  ``-skip_buffering`` the repair after the removal strung the chain again
  (−1.077 ns).
- Recovery. The ECO stage's hold repair put an ``sg13g2_dlygate4sd3_1`` on a
  shared branch of the reset tree (``hold5668``, 0.751 ns at slow), and its
  long-net split put an ``sg13g2_buf_2`` on ``rst_n`` (0.337 ns). On the
  ECO's routed lane, recovery at the drain's flops read −0.372 ns::

      Startpoint: rst_n (input port clocked by clk)
      Endpoint: drain/word_entry[3].word_q[28]$_DFF_PN0_
                (recovery check against rising-edge clock clk)
        0.303    8.287 ^ fanout1231/X (sg13g2_buf_2)
        0.751    9.038 ^ hold5668/X (sg13g2_dlygate4sd3_1)
                                          -0.372   slack (VIOLATED)

  Removal through that cell had 0.479 ns to spare at the fast corner, and
  ``repair_timing`` does not repair recovery. The post-route ECO now gives
  such delay cells on reset nets the master ``sg13g2_buf_2`` where removal
  keeps the hold margin (5 cells), sizes up the slowest buffer on the worst
  recovery path until recovery keeps 0.05 ns (33 buffers, +0.110 ns on its
  extraction), and holds the reset nets out of its own hold repair. Two
  other ways were tried and not kept: holding the reset nets out of the ECO
  stage's hold repair cost 85 hold buffers and 83 delay cells at reset pins
  (about 2,000 um²), and taking the cells out with ``remove_buffers`` in the
  post-route ECO stopped on GRT-0703 inside the incremental route.
- Area. The lane stood within 0.05 points of its utilization ceiling after
  the ECO's route (54.95%). The post-route ECO gives each of the 1,207 delay
  cells that keeps 0.15 ns of hold as an ``sg13g2_dlygate4sd2_1`` (0.48 um
  narrower than ``sg13g2_dlygate4sd3_1``) that master: 515 cells, about
  930 um². Repeaters on every wire over 500 um, tried at global route for the
  first pass's slew miss, would have cost 764 buffers and were not kept, and
  ``repair_timing -recover_power`` on a copy of the routed lane saved 0.3% of
  area but took the macros' BIST inputs to 1.32 ns of transition against 0.6,
  so it was not used either.
- Slew. The post-route ECO replaces the driver of any net within a tenth of
  the 2.507 ns limit at the slow corner by the next size, or buffers a
  one-size cell's output. On this pass it found no such net: the
  accumulators' write enable is routed differently, and sign-off's slew check
  passes at every corner.

``signoff run signoff/sif_lane.toml --record`` first failed on one item,
because the slew row of ``signoff/pending`` no longer failed::

    FAIL  electrical   28 of 29 items passed, 657 s
            fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row sif_lane:electrical:slew/*/slow_1p08V_125C: remove the row

With the row removed, the run was made again on the same build::

    SIGNOFF PASS sif_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Lane sign-off figures (``--record`` run)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup, func and bist (ns)
     - +0.191
     - +1.360
     - +1.911
   * - setup, shift (ns)
     - +16.531
     - +17.788
     - +18.496
   * - hold, every mode (ns)
     - +0.244
     - +0.146
     - +0.056

Power 51.58 mW, IR drop 0.089%, 31,569 placed instances, DRC 0 and LVS
clean. ``scripts/path_classes.tcl`` on the final lane with sign-off's slow
extraction:

.. list-table:: Lane, worst setup slack by class at the slow corner (ns)
   :header-rows: 1

   * - class
     - first pass
     - second pass
   * - accumulate step
     - +0.165
     - +0.716
   * - macro read
     - +0.328
     - +0.544
   * - ports in
     - +0.165
     - +0.645
   * - ports out
     - +0.276
     - +0.406
   * - worst path of the lane
     - +0.106
     - +0.191 (``setup/dx[2]`` to ``setup/dx_first[5]``)

Top
---

The top's stages took 11 s (synthesis), 76 s (placement), 255 s (tree),
63 s (global route), 814 s (detailed route), about 600 s (post-route ECO),
17 s (finish) and 62 s (seven view sessions), on the lane's views of this
pass. The tree stage moved no memory clock pin, since the image stores'
read registers were already +0.152 ns after their memories, and put decap
against 229 trunk buffers.

While the top's post-route ECO ran, the invocation was stopped so that the
top's sign-off would not start on a lane report that the second lane run was
rewriting. The ECO ran on to its end, and ``make sif-views`` took the top
from there to its views without running any earlier stage again. The top was
then signed off with ``signoff run signoff/sif.toml --record``::

    SIGNOFF PASS sif: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Top sign-off figures (``--record`` run)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup, func and bist (ns)
     - +0.120
     - +1.607
     - +2.463
   * - setup, shift (ns)
     - +2.877
     - +4.703
     - +5.746
   * - hold, every mode (ns)
     - +0.246
     - +0.128
     - +0.067

Power 216.35 mW (four lanes included), IR drop 0.306%, 22,075 placed
instances, DRC 0 and LVS clean.

.. list-table:: Top, worst setup slack by class at the slow corner, final database with sign-off's extraction (ns)
   :header-rows: 1

   * - class
     - first pass
     - second pass
   * - memory read
     - +0.532
     - +0.650
   * - echo handshake
     - +0.427
     - +0.388
   * - image loop
     - +0.532
     - +0.650 (set by the image read)
   * - combiner
     - +0.450
     - +0.570
   * - corridor into, out of the lanes
     - +2.596, +2.383
     - +2.649, +1.997
   * - hops into, out of the lanes
     - +1.554, +2.819
     - +1.681, +2.996
   * - worst path of the top (``path_classes.tcl``)
     - +0.427
     - +0.180 (``img_tready`` to the image store's output clock gate)

Own checks
----------

The project's own checks (``make -k -j 3 checks``) on both runs' outputs:

.. list-table:: Own checks, first and second pass
   :header-rows: 1

   * - check
     - first pass
     - second pass
   * - lane utilization, 54% ± 1
     - 55.02% (failed)
     - 54.93%, 494,039 um²
   * - flat spread of ``clk``, at most 0.7 ns
     - 0.879 ns (failed)
     - 0.696 ns
   * - insertion, flat and in each lane
     - 3.744 ns, 1.980 ns
     - 3.528 ns, 1.758 to 1.761 ns
   * - lane's own spread
     - 0.659 ns
     - 0.393 ns
   * - decap, lane and top
     - 24.25%, 29.58%
     - 24.37% with 321 of 321 trunk buffers, 29.77% with 235 of 235
   * - spares, lane and top
     - 1.99% at 139.5 um, 3.37% at 117.8 um
     - 2.00% at 139.5 um, 3.49% at 121.1 um

The flat spread passes with 4 ps to spare. Its earliest sink is a flop of
the top's combiner (``u_combiner/view_read_pointer[0]`` at 2.832 ns) and its
latest a flop in lane 1 (3.528 ns); the top's own flops span 2.832 to
3.494 ns. The lanes now end 0.216 ns earlier than on the first pass, which
is what brought the spread under the cap.

Every other own check passed: flat timing in all nine sessions (func and
bist at slow setup +0.120 ns and hold +0.246 ns, at fast hold +0.056 ns;
shift at slow setup +1.935 ns), the ring clock's tree, TopMetal2 (5.000 um),
scan shift in the lane (8 chains, 3,196 flops) and at the top (10 chains,
15,344 flops), the X check, the memory BIST on both final netlists (19
runs), the top's read registers (128 within 24.5 um, +0.168 ns), and the
testbench on the RTL at 8.695 and 8.04 ns and on both final netlists at
8.695 ns (12 of 12 each). The lane's read register check failed::

    FAIL read_registers: 49 faults; 128 read registers, farthest 34.2 um from its pin (limit 40), clocked -0.098 ns against its memory at worst (accumulate/q_bank.b_data\[19\]$_DFF_PN0_)

The check timed every register of a memory against the clock of the first
``*_DOUT`` pin that the macro lists, which for the lane's two-port macros is
the unconnected ``A_DOUT`` of the write port, so it compared the read
registers with ``A_CLK``. Their data leaves with ``B_CLK``. On the first
pass both pins sat on the same leaves and the error did not show; on this
pass the tree stage moved ``B_CLK`` up the tree and left ``A_CLK`` on its
leaf. The check now takes the clock of each read pin's own port, and on the
same outputs it passes::

    PASS read_registers: 128 read registers, farthest 34.2 um from its pin (limit 40), clocked +0.116 ns against its memory at worst (echo_fetch/even_bank.b_data\[29\]$_DFF_PN0_)

It was seen to fail on a bad input, a copy of the final lane with
``accumulate/i_bank.macro/B_CLK`` moved onto the leaf of the lane's latest
flop::

    FAIL read_registers: 32 faults; 128 read registers, farthest 34.2 um from its pin (limit 40), clocked -0.156 ns against its memory at worst (accumulate/i_bank.b_data\[16\]$_DFF_PN0_)

The top's single-port macros have one clock, so its figure does not change.

The check reads sign-off's SPEF onto the flow's database, where 1,001 clock
nets whose names hold a ``/`` are not found (STA-1650) and so have no
parasitics. It now fails when a driver on the clock path of any pin that it
times is one of them (``report_parasitic_annotation``). None is on either
level, and both pass as above. With the SPEF entry of the lane's
``clknet_4_0__leaf_clk_regs`` removed it failed::

    5 timed clock pins behind a driver without parasitics, first accumulate/i_bank.macro/B_CLK behind clkbuf_4_0__f_clk_regs/X

Run on the flow's own extraction of the same layouts, where every name
matches, the check gave +0.116 ns on the lane and +0.248 ns on the top.

Decap check
-----------

``scripts/decap_share.tcl`` now holds every clock trunk buffer as it holds
every memory. It was seen to fail on a bad input, a copy of this pass's
global-route lane with the 23 decap cells within 25 um of one trunk buffer
removed::

    FAIL decap_share: 24.35% of row area (limit 3.0%), ..., 320 of 321 trunk buffers with decap within 25 um; no decap beside 1 clock trunk buffers (clkbuf_2_1_0_ingress\/header_entry\[0\].position_clk)

On the same lane before the tree stage placed decap against the trunk, it
failed with 317 of 321 (four buffers around the accumulators' sum clock
gate). On the final lane and top it passes with 321 of 321 and 235 of 235.

Not run: the one-invocation release run and ``make handoff`` for release
2.0 (made afterwards, ``runs/release_2.0.rst``).

Not part of sign-off: the kit's antenna deck made stricter, run by hand on
this pass's top GDS (1,067 s), listed 8 items, all in its ``Ant.b`` via
categories (Metal4, Metal5, TopMetal1 and TopMetal2, two each), on two shapes
at x = 1077.06 um near y = 183 um inside lane 0's area, each with a value of
0; the first pass's GDS gave 38. They were not analysed here (the release
2.0 record traces them).
