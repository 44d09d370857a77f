Corncrake-SIF integration notes
===============================

``sif`` is a hard block of 7,041.60 x 1,587.60 um that contains four
hardened ``sif_lane`` blocks and two image macros. It sits between the
range-compression fabric on its west side and the image consumer on its east
side, on the same clock tree as its neighbours. These notes cover what the chip
needs from the block's build and what the block needs at its pins. Ports,
stream rules and the ring are specified in the interface document
(Corncrake-SIF interface).

Hand-off views
--------------

Every view is built from a clean checkout by ``make``, and nothing built is
committed. The chip takes the views of ``sif``. The top's netlist instantiates
``sif_lane`` four times, so the lane's netlist and parasitics come with it for
flat timing.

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
     - ``build/sif/final_slow.spef``, ``final_typ.spef``,
       ``final_fast.spef``
     - the same names under ``build/sif_lane``
   * - SDC, one set for each mode
     - ``constraints/sif``: ``func.sdc``, ``shift.sdc`` or ``bist.sdc``, then
       ``clocks.sdc``, ``io.sdc`` and ``crossings.sdc``
     - ``constraints/sif_lane``: the mode file, then ``clocks.sdc`` and
       ``io.sdc``

The corners are the kit's slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
fast (1.32 V, −40 C). A mode's SDC is the mode file followed by the shared
files, in the order given.

Clock and reset
---------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``clk``
     - 115 MHz (8.695 ns) in ``func`` and ``bist``, 25 MHz in ``shift``. The
       block's own insertion from its ``clk`` pin to every flop and macro is at
       most 5.1 ns, matched to the neighbours on the same tree. Port budgets
       count from the mean clock arrival at the block's registers, so the chip
       balances the block's pin against its neighbours with the insertion that
       the block's Liberty reports.
   * - ``ring_clk``
     - 25 MHz in every mode, asynchronous to ``clk``.
   * - ``rst_n``
     - Asserted asynchronously, at least 4 ``clk`` cycles long with ``clk``
       running. The release is synchronized inside.
   * - ``ring_rst_n``
     - Asserted asynchronously, at least 4 ``ring_clk`` cycles long with both
       clocks running. The release is synchronized inside.
   * - ``scan_mode``, ``scan_en``
     - Held at 0 outside scan test. In scan shift both are 1 and ``clk`` runs
       at 25 MHz.

The port budgets of every mode are derived in the timing section of the
specification. The echo stream has 3.5 ns and the image stream 3.9 ns of
outside delay at 115 MHz, and the ring ports 20 ns.

Power
-----

The block is fed only through ten TopMetal2 taps on its core ring, five for
``VDD`` and five for ``VSS``, alternating along the north and south edges at
x = 705, 2,115, 3,525, 4,935 and 6,345 um from the west die edge (planned). The
north edge carries VDD, VSS, VDD, VSS, VDD from west to east and the south
edge the opposite. The chip grid must reach every tap. At the estimated
280 mW (typical corner, sustained workload) a tap carries about 47 mA. The
block's 2% drop limit at 1.25 times peak power is shared between the lane and
the top and ends at the taps, so the chip's own drop up to the taps is not
included in it. The block's power straps cover the whole die on TopMetal2,
the kit's top layer, so no chip wiring can cross the block.

Programming over the ring
-------------------------

Every ring transfer is: shift a 96-bit request in on ``ring_din`` with
``ring_en`` high (bit 0 first), pulse ``ring_upd`` for one cycle, poll
``ring_dout`` until it reads 0, then shift the 96-bit response out on
``ring_dout`` while shifting the next request in. After ``ring_rst_n`` the
host polls ``ring_dout`` for 0 before the first shift. After ``rst_n`` the
configuration is zero, so the host writes the grid again.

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
     - ``2000 0080 0000 1900 03f8 0001``, configuration write
     - ``ring_dout`` reads 0 once the block is idle. The response is the status
       after the write.
   * - 2
     - ``0000 0000 0000 0000 0000 0000``, status read
     - The response arrives a few ``ring_clk`` cycles after the update. Bit 4
       (idle) is 1, bits 15:8 and bit 3 are 0.
   * - 3
     - ``0000 0000 0000 0000 0000 0002``, BIST start
     - The response has bit 2 (running) set. ``echo_tready`` stays low.
   * - 4
     - status reads, repeated
     - Poll until bit 1 (done) is 1, about 45 us after the start. Bits 33:16
       must then all be 0. The lanes then clear their accumulators, and
       ``echo_tready`` rises about 5 us later.
   * - 5
     - none
     - Pings can be sent. BIST keeps the configuration, so the grid of step 1
       still holds.

Each transfer takes about 100 ``ring_clk`` cycles (4 us) when the block
answers at once. A write or BIST start during traffic is served only once the
current image has streamed out, and the ring stays busy until then.

Not signed off yet
------------------

The block is not signed off. The lane passes its whole sign-off run. The
open items of the top stand in ``signoff/pending`` with their figures. In
short:

- Five drivers of nets that run the corridor from the west strip past the lanes
  see up to 681 fF against 600 fF at the slow corner, and one
  input sees a 2.597 ns slew against 2.507 ns. Their repeaters stand 2 to
  3 mm apart.
- Chains 0 to 7 reach lane 0's scan inputs through the west strip's flops,
  which the sign-off command's equivalence check cannot be told about. The
  project's scan shift check shifts every chain through them.
- The top's row of sign-off figures is not recorded yet.
- The supply taps are those that the top's grid stage prints, and the tables
  above give the hand-off paths that ``make sif_lane-views`` and
  ``make sif-views`` write.
