=======================
Gokarna-NPA integration
=======================

Gokarna-NPA is delivered as one hard block (``npa_top``) with four hardened
slices inside. The chip sees an L-shaped outline whose notch holds the
detector. The figures below are those of the routed block (run ``troute-35``, rebuilt
by the clean build of commit 20c1c4b), and positions are in um from the block's lower-left corner.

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
  SRAMs, is 486 to 547 ps at SS (flat timing of ``troute-35``), against a
  limit of 650 ps. The chip's clock tree must balance its other sinks against
  that.
- Both resets are active low and asynchronous at the pins, and are
  synchronized inside. Both clocks must run while a reset is asserted, for at
  least the minimum lengths in the interface notes.
- ``scan_mode`` bypasses the reset synchronizers, so the tester holds both
  resets high during shift.

Power
=====

The block's supply pins are its M9 straps, and the chip connects to them from
the layer above M9 through V9 via arrays. The block draws 522.5 mW at the
workload and 0.7 V (sign-off of the clean build of commit 20c1c4b), 2.8
W/mm\ :sup:`2` over the L, so each rail must be fed over the whole block, not
from its edges.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Pin layer and direction
     - M9, vertical straps, 1.6 um wide
   * - VSS straps
     - centred at x = 3.08 + 10 k um, 61 straps
   * - VDD straps
     - centred at x = 5.68 + 10 k um, 60 straps
   * - Strap extent
     - y = 1.07 um to the top edge, and to y = 206.82 um east of the notch's
       west edge at x = 362.75 um
   * - Current per rail
     - 746 mA on average at the workload
   * - Feed sites
     - 16 um landing pads on a 30 um grid, VDD and VSS alternating like a
       checkerboard, 96 a rail, about 7.8 mA each
   * - Vias
     - a full V9 array under each pad onto every strap of its rail that it
       covers (one or two at a 10 um pitch)

The block's own IR check (``make check-top-ir``) feeds it from that grid, with
each slice's current spread over its supply pins, and reads 1.02% on VDD and
1.04% on VSS against the top's share of 1.5%. The chip's bump map must match
it or be denser. From the same check (``make check-top-ir-variants``): a 40 um
grid reads 1.30% and 1.65%, 50 um reads 2.09% and 2.42%, and 100 um reads
12.05% and 17.76%. Fed along the whole length of every M9 strap it reads 0.87%
and 0.88%.

The static IR limit of 2% per rail is shared as 1.5% in the top and 0.5% in
each slice.

Hand-off views
==============

``make handoff`` collects the GDS, LEF, Liberty (slow, typical and fast,
each written in a session of its own), netlist, SPEF and SDCs of the block and
of the slice. The README gives the targets against the measured results.
