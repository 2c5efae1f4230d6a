=======================
Gokarna-NPA integration
=======================

Gokarna-NPA is delivered as one hard block (``npa_top``) with four hardened
slices inside. The chip sees an L-shaped outline whose notch holds the
detector. The figures below are planned, and the outline is fixed from the
measured slice at RTL freeze.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Planned value
   * - Bounding box
     - 547.2 x 342.0 um (W = 1.6 H)
   * - Notch (detector)
     - upper right, x above 328.3 um and y above 188.1 um, 218.9 x 153.9 um
   * - Block area
     - 0.153 mm\ :sup:`2`
   * - Signal layers
     - M1 to M7
   * - Power layers
     - M8 and M9, power only

The notch is outside the block, and the block places no cell or wire in it.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ports
   * - Left
     - ``smp_*``, ``reg_*``, ``reg_clk``, ``reg_rst_n``
   * - Bottom
     - ``sd_*`` under the east strip (x above 510 um), ``core_clk`` at the
       mouth of the channel between slices 0 and 1 (x near 175 um),
       ``core_rst_n``, ``scan_en``, ``scan_mode``, and the scan chains of
       slices 0 to 2 beneath each slice
   * - Top
     - Scan chains of slice 3 and of the top
   * - Notch, both inner edges
     - ``tap_*``, within about 30 um of the notch corner at (328.3, 188.1)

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
- The block's planned clock insertion is 550 ps against a limit of 650 ps,
  and the chip's clock tree must balance its other sinks against that.
- Both resets are active low and asynchronous at the pins, and are
  synchronized inside. Both clocks must run while a reset is asserted, for at
  least the minimum lengths in the interface notes.
- ``scan_mode`` bypasses the reset synchronizers, so the tester holds both
  resets high during shift.

Power
=====

The block has ``VDD`` and ``VSS`` on an M8 and M9 mesh and is fed from bump
sites over the block. The bump sites below are a planned estimate and are
replaced by the chip's bump map.

- VDD and VSS bumps alternate on a 100 um grid.
- The grid starts at (73.6, 71.0) um, which centres five columns and three
  rows in the bounding box.
- The two sites that fall in the notch are dropped, which leaves 13 sites.

The static IR limit of 2% per rail is shared as 1.5% in the top and 0.5% in
each slice, and the block's analysis takes the bump sites as ideal sources.

Hand-off views
==============

The build produces GDS, LEF, Liberty, the netlist, SPEF and the SDC of the
block. The README gives the targets against the measured results.
