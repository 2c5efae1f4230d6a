=======================
Gokarna-NPA integration
=======================

Gokarna-NPA is delivered as one hard block (``npa_top``) with four hardened
slices inside. The chip sees an L-shaped outline whose notch holds the
detector. The figures below are those of the routed block (run ``troute-31``),
and positions are in um from the block's lower-left corner.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Bounding box
     - 604.58 x 377.86 um (W = 1.6 H)
   * - Notch (detector)
     - upper right, x above 362.75 um and y above 207.82 um, 241.83 x 170.04 um
   * - Block area
     - 0.187 mm\ :sup:`2`
   * - Signal layers
     - M1 to M7
   * - Power layers
     - M8 and M9, power only

The notch is outside the block, and the block places no cell or wire in it.
The block's abstract has its obstructions on the L alone, so the notch stays
free for the detector.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ports
   * - Left
     - ``smp_*`` (y 185 to 207 um, beside the backbone), ``core_rst_n``
       (y 239 um), ``reg_*``, ``reg_clk`` and ``reg_rst_n`` (y 358 to 366 um)
   * - Bottom
     - ``core_clk`` at the mouth of the channel between slices 0 and 1
       (x 193 um), ``sd_*`` at the mouth of the channel between slices 1 and
       2 (x 376 to 384 um), and the scan chains of slices 0 to 2 beneath each
       slice
   * - Top
     - ``scan_en``, ``scan_mode`` (x 257 to 270 um), and the scan chains of
       slice 3 and of the top
   * - Notch, both inner edges
     - ``tap_*``, within 27 um of the notch corner at (362.75, 207.82); some
       of the top's own scan pins lie further out on the notch's lower edge

All outputs leave flops and all inputs enter flops. The specification
gives each port's budget as a share of its clock period, counted from the mean
clock arrival at the port registers. The chip's paths to and from the block
must fit the remaining share.

Tap port
========

The detector in the notch reads the tap store through the tap port. It offers
a read with ``tap_rd`` and ``tap_addr``, the read is taken in a cycle with
``tap_ready`` high, and the word returns with ``tap_rvalid`` a fixed number of
cycles later. ``tap_ready`` is low while the engine itself uses the tap store,
for a bounded number of cycles. ``tap_done`` and ``tap_done_set`` tell the
detector that a new tap set is complete, and ``tap_pass`` shows the read
cycles of a pass. The interface notes give the exact rules and the
outcome of each collision.

Clocks and resets
=================

- ``core_clk`` runs at 1.4 GHz and ``reg_clk`` at 250 MHz, asynchronous to
  each other. In scan shift both run at 200 MHz.
- The block's clock insertion, from ``core_clk`` to its registers and
  SRAMs, is 485 to 565 ps at SS (flat timing of ``troute-31``), against a
  limit of 650 ps. The chip's clock tree must balance its other sinks against
  that.
- Both resets are active low and asynchronous at the pins, and are
  synchronized inside. Both clocks must run while a reset is asserted, for at
  least the minimum lengths in the interface notes.
- ``scan_mode`` bypasses the reset synchronizers, so the tester holds both
  resets high during shift.

Power
=====

The block has ``VDD`` and ``VSS`` on an M8 and M9 mesh, with M9 straps of
1.6 um every 10 um. It draws 522.7 mW at the workload (sign-off), 2.8 W/mm\ :sup:`2`
over the L, so it must be fed from bumps spread over the whole block, not
from its edges.

The block's own IR check (make check-top-ir) feeds it from 16 um bumps on a
30 um grid, VDD and VSS alternating like a checkerboard, which the chip's
bump map must match or improve on. On ``troute-31`` that reads 0.886% on VDD
and 0.913% on VSS against the top's share of 1.5%. The same check read
1.24% and 1.65% with a 40 um grid, 2.09% and 2.42% with 50 um, and 13.7% and
25.9% with the 100 um grid of 13 sites that these notes first planned.

The static IR limit of 2% per rail is shared as 1.5% in the top and 0.5% in
each slice.

Hand-off views
==============

``make handoff`` collects the GDS, LEF, Liberty (slow, typical and fast,
each written in a session of its own), netlist, SPEF and SDCs of the block and
of the slice. The README gives the targets against the measured results.
