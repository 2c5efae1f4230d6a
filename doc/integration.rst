=======================
Gokarna-NPA integration
=======================

Gokarna-NPA is delivered as one hard block, ``npa_top``, with its four hardened
slices inside. The block is an L, and the detector sits in the notch of the L.
Release 1.3's layouts come from the build of commit b000b36 (run record
"Release 1.3"), whose slice is release 1.2's. The clock, power, IR, port budget,
SRAM path and sign-off figures below were read on them; where a figure names
release 1.1 (the clean build of commit bdbc596, ``troute-37`` and ``route-26``),
it was not read again, and the outline, macros, pins and supply grid are the same
in all three. Where a section names
``troute-35`` or ``route-25``, the figures are release 1.0's layouts' and were not
measured again: the outline, macro placement, pin placement and supply grid are
the same in both, while the cells, the clock tree's figures and the timing changed
with the new layouts. Positions are in um from the block's lower-left corner.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Bounding box
     - 604.58 x 377.86 um (W = 1.6 H), 228,447 um\ :sup:`2`
   * - Notch (detector)
     - x above 362.75 um and y above 207.82 um, 241.83 x 170.04 um
   * - Block area, the L
     - 187,326 um\ :sup:`2`
   * - Signal layers
     - M1 to M7
   * - Power layers
     - M8 and M9, power only, with the supply pins on M9

The outline is the routed DEF's six-point die area. The notch is outside the
block, which has no row, cell, wire or power strap there. The block's abstract
obstructs the routing layers over the L alone, so the detector may use the notch
on every layer. It obstructs M1 to M9 over the L and leaves the layer above M9
(Pad) open for the supply pads. The chip routes no signal across the L itself and
must take nets between the detector and the left or bottom edge around it.

Pins
====

The table is read from the routed DEF of ``troute-35`` by ``scripts/pin_table.py``.
Left-edge pins are on M4, notch pins on M4 (vertical edge) and M5 (horizontal
edge), and the others on M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 26 34 16 24

   * - Interface
     - Ports
     - Edge
     - Position (um)
   * - Samples
     - ``smp_valid``, ``smp_ready``, ``smp_data``
     - left
     - y 185.29 to 206.99
   * - Core reset
     - ``core_rst_n``
     - left
     - y 238.86
   * - Register port
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - left
     - y 357.90 to 365.58
   * - Core clock
     - ``core_clk``
     - bottom
     - x 193.04
   * - Soft decisions
     - ``sd_valid``, ``sd_ready``, ``sd_data``, ``sd_index``
     - bottom
     - x 375.95 to 384.11
   * - Tap port, request and data
     - ``tap_rd``, ``tap_addr``, ``tap_rdata``
     - notch, vertical edge
     - y 209.82 to 234.68
   * - Tap port, status
     - ``tap_ready``, ``tap_rvalid``, ``tap_done``, ``tap_done_set``,
       ``tap_pass``
     - notch, horizontal edge
     - x 364.76 to 369.95
   * - Test control
     - ``scan_mode``, ``scan_en``
     - top
     - x 257.00, 270.22
   * - Scan, slices 0, 1 and 2
     - ``scan_in`` and ``scan_out`` bits of the slice
     - bottom
     - x 13.74 to 180.50, 201.71 to 368.46 and 389.65 to 556.33
   * - Scan, slice 3
     - the same
     - top
     - x 13.74 to 180.50
   * - Scan, the top's own chains
     - ``scan_in[129:112]``, ``scan_out[129:112]``
     - left, top and notch
     - left y 243.95 to 246.25 (5 pins), top x 190.48 to 329.36 (23),
       notch horizontal edge x 372.78 to 567.90 (8)

- ``core_clk`` enters at the mouth of the channel between slices 0 and 1, and the
  soft decisions at the mouth of the channel between slices 1 and 2.
- The tap port lies within 27 um of the notch corner at (362.75, 207.82). The
  router kept each pin 0.1 um clear of the notch, so after routing every pin on
  the notch's edges (85 tap, 8 scan) gets a second shape of its own layer and
  width from the pin out to the edge, on its own track; the pins reach the
  outline. ``make check-pin-access`` wires the abstract into a test chip with the
  layout's router, from chip pins on the chip's top edge to the 85 tap pins and
  two west-edge control pins, and all 87 route with no violation. Release 1.0's
  pins stood 0.1 um inside the edges and were left with 470 violations.
- Every functional input goes into a flop and every functional output comes from
  one, as the interface notes state. The timing assumes a ``BUFx4_ASAP7_75t_R``
  driving each input and 5 fF on each output.

Slice
=====

The slice (``npa_slice``) is a hard macro of 177.93 um square inside the block. The
chip never places it, but its views are needed for flat timing and for any check
that looks inside the block. It is placed four times (``troute-35``):

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Instance
     - Orientation
     - Lower-left corner (um)
   * - ``u_slice0``
     - R0
     - (10.032, 5.040)
   * - ``u_slice1``
     - R0
     - (197.952, 5.040)
   * - ``u_slice2``
     - R0
     - (385.872, 5.040)
   * - ``u_slice3``
     - MX
     - (10.032, 194.958)

In the R0 frame the slice has its broadcast, control, clock and reset pins on the
north edge (``core_clk`` at x 122.80), ``cfg_`` and ``upd_`` on the east edge from
y 89.0 to 175.9, and its scan pins on the south edge (``route-25`` DEF,
``scripts/pin_table.py``). Its supply pins are 33 VDD and 33 VSS straps on M6,
horizontal across its width, which the top's M7 straps reach. Only R0 and MX are
built and checked. Both keep the straps horizontal, and MX turns the scan pins of
slice 3 towards the top edge.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - Clock
     - Functional
     - Shift
     - Insertion at SS, pin to sinks
     - Insertion at FF
   * - ``core_clk``
     - 714 ps
     - 5.0 ns
     - 488.1 to 533.7 ps
     - 323.8 to 361.1 ps
   * - ``reg_clk``
     - 4.0 ns
     - 5.0 ns
     - 210.5 to 212.1 ps
     - 140.5 to 142.2 ps

The two clocks are asynchronous. The insertion figures are the late arrivals, with
the constraints' derates, at every register and SRAM clock pin of the flat block
(39,301 sinks of ``core_clk``, 133 of ``reg_clk``), from the project's clock tree
check. The latest ``core_clk`` sink is a tap-store SRAM. From a slice's own clock
pin to its registers and SRAMs the tree takes 227.2 to 241.0 ps at SS.

The block uses 45.7 ps of skew at SS (37.3 ps at FF) of the 120 ps that the
specification allows across the hierarchy. That leaves 74.3 ps for the skew
between the chip's registers at the block's ports and the block's own port
registers.

Port budgets
============

Each port's external delay is a share of its clock's period. It counts from the
arrival of the clock at a reference register of the block: of the top's own
registers of that clock whose arrival lies within 1 ps of their mean at the
corner, the one whose name sorts first (``constraints/port_reference.tcl``).
A session without parasitics, such as sign-off's crossing search, can find no
register in that band, and then counts from the register nearest the mean.
A register nearest the mean would do as well by the specification, but
thousands stand within a picosecond of it, and hundredths of a picosecond
between two timers then made them choose different registers, whose late
arrivals stood up to 1.76 ps apart. Sign-off measures that mean, midway
between the early and late arrival, at 456.3 ps (SS), 358.3 ps (TT) and 306.4 ps
(FF) for ``core_clk``, and 194.1, 152.7 and 130.8 ps for ``reg_clk``. The port
registers lie within 12.5 ps of it (sign-off's clock check, limit 5% of the
period).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 21 21

   * - Interface
     - Share
     - Period
     - Outside the block
     - Inside the block
   * - Samples
     - 50%
     - 714 ps
     - 357 ps
     - 357 ps
   * - Soft decisions
     - 40%
     - 714 ps
     - 286 ps
     - 428 ps
   * - Tap port
     - 35%
     - 714 ps
     - 250 ps
     - 464 ps
   * - Register port
     - 50%
     - 4.0 ns
     - 2,000 ps
     - 2,000 ps
   * - Scan ports, functional mode
     - 50%
     - 714 ps
     - 357 ps
     - 357 ps
   * - ``reg_clk`` chain's scan ports, functional mode
     - 50%
     - 4.0 ns
     - 2,000 ps
     - 2,000 ps
   * - Every port, shift
     - 50%
     - 5.0 ns
     - 2,500 ps
     - 2,500 ps

The outside share is the chip's. A chip register clocked away from the reference
arrival takes that skew out of the outside share for setup. For hold the block
assumes no delay outside, so a chip register that launches into the block with an
earlier clock than the reference needs at least that much delay on its path.

The reset pins have no budget. Inside the block the path from each reset pin to
its synchronizers is held to one ``core_clk`` period, and it has no hold check.

Tap port
========

The detector reads the tap store through the tap port. A read is accepted in a
cycle with ``tap_rd`` and ``tap_ready`` high, and the word returns with
``tap_rvalid`` exactly 3 cycles later (RTL, checked by the testbench on every
read). ``tap_ready`` is low while the engine uses the tap store itself, for at
most 17 cycles in a row. ``tap_done`` and ``tap_done_set`` announce a new tap set,
at most 64 cycles after the last position of a pass (52 measured by the
testbench's workload run), and ``tap_pass`` shows the read cycles of a pass. The
interface notes give the exact rules and the outcome of each collision.

Resets
======

Both resets are active low and asynchronous at the pins, and each is synchronized
inside by three flops of its clock. Both clocks must run while a reset is low, and
a reset must stay low for at least:

- ``core_rst_n``: 64 ``core_clk`` cycles and 4 ``reg_clk`` cycles
- ``reg_rst_n``: 8 ``reg_clk`` cycles

The specification derives these lengths and the testbench applies them. No port
accepts a transfer while the logic behind it is in reset.

Scan
====

Every flop is a scan flop except the 12 stages of the four reset synchronizers.
Each chain stays in one clock domain, so no chain needs a lock-up latch. The
chains below are traced from the routed netlists by the scan shift check's
tracer (``tests/scan_shift/scan_chains.py``). The clean build's scan shift
simulation, which runs on the placed netlists, shifted through all 130.

.. list-table::
   :header-rows: 1
   :widths: 22 18 24 18 18

   * - Domain
     - Chains
     - Bits
     - Flops a chain
     - Flops
   * - ``core_clk``, slices
     - 112, 28 a slice
     - ``[28s+27:28s]`` for slice s
     - 294 or 295
     - 33,008
   * - ``core_clk``, top
     - 17
     - ``[128:112]``
     - 365 or 366
     - 6,211
   * - ``reg_clk``, top
     - 1
     - ``[129]``
     - 127
     - 127

- Shift runs at 200 MHz on both clocks with ``scan_mode`` and ``scan_en`` high.
  The longest chain is 366 flops, so a load takes 366 cycles (1.83 us).
- ``scan_mode`` selects test mode. It bypasses the reset synchronizers, so the
  reset pins reach the flops directly and the tester holds both high during shift.
- ``scan_en`` selects the scan input of every flop and holds every clock gate open.
- The chain on ``scan_in[129]`` is clocked by ``reg_clk`` and must be shifted with
  it. Its two pins take their budgets from ``reg_clk`` in every mode, so their
  setup and hold are checked as every other scan pin's are against ``core_clk``.
- A chain starts and ends on ordinary scan flops. Only buffers and inverters
  stand between the ``scan_in`` pin and the first flop, and the slices' chains
  pass through the top with no top flop on them. At the top every ``scan_out``
  is driven from the last flop through an AND with ``scan_mode`` and a buffer,
  so it is 0 in functional mode.
- The flops shift through their inverting output, so a chain inverts where its
  flops and inverters add up to an odd number (92 of the 130 at the top). The
  netlist gives each chain's polarity.

Only shift is constrained and simulated. No capture-mode constraints or test
patterns were made.

Power
=====

The block's supply pins are its M9 straps, and the chip connects to them from the
layer above M9 through V9 via arrays. The block draws 519.2 mW at the workload and
0.7 V (sign-off), 2.8 W/mm\ :sup:`2` over the L, so each rail
must be fed over the whole block, not from its edges.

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
     - y = 1.07 to 376.66 um west of the notch, and to y = 206.82 um east of
       x = 362.75 um
   * - Current per rail
     - 742 mA on average at the workload
   * - Feed sites
     - 16 um landing pads on a 30 um grid, VDD and VSS alternating like a
       checkerboard, 96 a rail, about 7.7 mA each
   * - Vias
     - a full V9 array under each pad onto every strap of its rail that it
       covers (one or two at a 10 um pitch)

The static IR limit of 2% per rail is shared between the levels, because their
drops add, as 0.5% in each slice and 1.5% in the top. Sign-off reads 0.32% in the
slice. The top's own check (``make check-top-ir``) feeds it from the grid above,
with each slice's current spread over its supply pins, and reads 0.935% on VDD and
0.981% on VSS. The chip's bump map must match that grid or be denser. From the same
check (``make check-top-ir-variants``), a 40 um grid reads 1.37% and 1.64%, 50 um reads
2.25% and 2.41%, and 100 um reads 11.99% and 17.67%. Fed along the whole length of every
M9 strap it reads 0.80% and 0.81%.

SRAM macros
===========

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 26 20

   * - Macro
     - Count
     - Size (um)
     - Place
     - Power for IR
   * - ``fakeram7_256x32``
     - 72, 18 a slice
     - 8.36 x 42.0
     - two rows along each slice's south edge
     - 1.2 mW
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - tap store, by the notch corner
     - 2.0 mW

Both are the platform's abstract SRAM models. Their timing view is typical only
(218 ps access), so the constraints derate them by 10% in place of 5%, with the 4%
aging on top (x 0.90 early and x 1.144 late), and every path that touches them is
an estimate. DRC and LVS see them as black boxes with their LEF pins, and their
power is the figure in the table. A production memory must fit the same outline
and pins, and its timing must be checked in the paths below.

The setup margins of those paths at SS in release 1.3's layouts are below. They
come from ``make sram-paths`` (``scripts/sram_paths.tcl``), run in the layout
flow's session with the functional constraints and each level's SPEF, as the
layout checks are. A memory
whose derated access exceeds the model's by more than the read margin fails
setup.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Level
     - Macro
     - Access, derated
     - Worst read path
     - Worst path into the macro
   * - slice
     - ``fakeram7_256x32``
     - 249.39 ps
     - +90.94 ps
     - +38.14 ps
   * - top
     - ``fakeram_256x64``
     - 249.39 ps
     - +97.57 ps
     - +155.75 ps

What is not signed off
======================

The slice passes every limit; its release run fails only on the recovery's two
goals (placed cells and power), which are not limits of the specification. The
top passes every limit of its run on release 1.3's build but one, so the
block is not signed off:

- Static IR drop of the top. Sign-off reads 2.954% and 2.961% against 1.5%,
  because its IR step draws each slice's current at one node at the slice's
  centre. Version 1.6d of the sign-off command reads the same. Both rows stand in
  the pending list with that reason, and the project's check above stands in for
  them.
- Timing through the SRAMs rests on their typical-only model.
- Scan capture and test patterns are outside the constraints and were not checked.
- Sign-off's DRC deck runs on a sample of windows (65 of 324 in the slice, 464 of
  2,318 in the top) and does not judge the rules that stock blocks break too. The
  kit has no LVS deck, so LVS traces the metal to the cells' pins and extracts no
  device, and it has no antenna rules.

Hand-off views
==============

``make handoff`` writes each level's views into build/handoff/LEVEL/ from the
routed layout of record, and ``make check-handoff`` reads them back with the open
tools.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``LEVEL.gds``
     - merged layout; the top's holds the slice's layout
   * - ``LEVEL.odb``
     - routed database, in the layout tool's schema
   * - ``LEVEL.def``
     - routed design, for tools that can't read that schema
   * - ``LEVEL.v``
     - routed netlist
   * - ``LEVEL.spef``
     - final extraction, valid at every corner
   * - ``LEVEL.lef``
     - abstract; the top's obstructions follow the L and leave Pad free, and
       every signal pin reaches the outline (the view is not written
       otherwise)
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views, each written in a session with its corner alone
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode with the port delays resolved
   * - ``LEVEL_signoff.txt``
     - excerpts of the level's sign-off run: slack, power, IR, DRC and LVS

The kit's extraction rules hold a single model, so one SPEF serves all three
corners. Sign-off also extracts once and uses that file at SS, TT and FF. Since
release 1.1 the flow's final SPEF is extracted by the same open extractor, the
same way, and the top's worst setup at SS reads 6.194 ps with the hand-off files,
as in sign-off (6.194 ps). The open OpenROAD can't read the database's
schema, so the open tools read the DEF, the netlist and the SPEF.

Constraints
-----------

The source constraints (``constraints/LEVEL_MODE.sdc``) count each port budget
from the clock's arrival at a reference register near the mean arrival at the
level's registers (``constraints/port_reference.tcl``, which the SDCs source
from their own folder), measured on the built tree. The hand-off SDCs have this
resolved. Each mode's source SDC is read at each corner with the routed netlist,
the SPEF and propagated clocks, and the timer writes it back out. Every port
delay becomes a plain ``set_input_delay`` or ``set_output_delay`` with a numeric
budget and, as its reference pin, the register that the source constraints
chose at that corner. There is no ``source`` line and no call to the helper. Times are
in ps and capacitances in fF, the kit's Liberty units.

The mean arrival moves with the corner, and so may the reference register, so
each corner has its own file: ``LEVEL_MODE.sdc`` at SS, ``LEVEL_MODE_typical.sdc``
and ``LEVEL_MODE_fast.sdc``. Read at FF, the slow corner's file gave the slice's
worst hold 0.45 ps more, and the top's 1.1 ps less, than the source constraints
(``route-26``, ``troute-36``). Read at its own corner, each hand-off SDC gives the
same slack as the source constraints on every worst endpoint (``make
handoff-views`` on the clean build of release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 14 16 14 18

   * - Level
     - Mode
     - Corner
     - Endpoints
     - Setup (ps)
     - Hold (ps)
     - Difference (ps)
   * - ``npa_slice``
     - func
     - slow
     - 100
     - 4.840
     - 17.308
     - 0.000
   * - ``npa_slice``
     - func
     - typical
     - 100
     - 59.604
     - 10.774
     - 0.000
   * - ``npa_slice``
     - func
     - fast
     - 100
     - 84.972
     - 7.027
     - 0.000
   * - ``npa_slice``
     - shift
     - slow
     - 100
     - 2,291.870
     - 23.332
     - 0.000
   * - ``npa_slice``
     - shift
     - typical
     - 100
     - 2,345.074
     - 14.614
     - 0.000
   * - ``npa_slice``
     - shift
     - fast
     - 100
     - 2,369.247
     - 8.088
     - 0.000
   * - ``npa_top``
     - func
     - slow
     - 249
     - 6.194
     - 26.795
     - 0.000
   * - ``npa_top``
     - func
     - typical
     - 250
     - 109.902
     - 17.107
     - 0.000
   * - ``npa_top``
     - func
     - fast
     - 250
     - 161.565
     - 11.931
     - 0.000
   * - ``npa_top``
     - shift
     - slow
     - 261
     - 1,475.029
     - 26.795
     - 0.000
   * - ``npa_top``
     - shift
     - typical
     - 261
     - 1,730.559
     - 17.107
     - 0.000
   * - ``npa_top``
     - shift
     - fast
     - 261
     - 1,859.457
     - 12.074
     - 0.000
