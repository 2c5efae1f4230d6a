Causes of the repair cells
==========================

Release 1.1's routed engine holds 478,422 design cells against 265,952 at synthesis
(runs/cell_breakdown.rst). Before any change, we read which nets the repairs buffered or
rebuilt, and why. The layouts read here are release 1.1's, rebuilt on this machine from
commit ddc62b7 with ``make grade synth place route`` (``standard cells`` 107,960 in the
slice and 46,768 at the top, as in release 1.1).

Method
------

``make repair-causes`` runs ``scripts/repair_causes.tcl`` on each repair step of both
levels, in the layout tool's own session, and ``scripts/repair_causes.py`` makes the
tables. For a step it compares the databases before and after the step:

- The step's new cells are those whose names the step gives (``rebuffer`` for the
  placer's repair pass and setup repair, ``load_slew`` for the slew repair, ``remap`` for
  rebuilt logic) and which the database before the step lacks.
- Each new cell belongs to the tree of the first old driver (or input port) behind it.
  The tree's loads are the old cells and output ports that it reaches through new cells.
  For each tree the table gives the driver's master before and after the step, the number
  of new cells and inverters, the fan-out, the half perimeter of the driver and its loads,
  and the units behind and ahead of it. A unit is read from the RTL's names that synthesis
  keeps on registers and macros; unnamed logic takes the units of the nearest registers,
  macros or ports behind it (source) or ahead of it (sink), through at most 3,000 cells.
- For the placer's repair pass and the slew repair, the script then removes the step's
  new buffers (not its inverters), times the level at the step's final placement with the
  placement estimate at the slow corner, and judges each tree's root net: ``slew`` where a
  pin of the net is over the 60 ps limit, ``capacitance`` where the driver is over its
  Liberty limit, else ``timing`` where the driver's setup slack is negative, else ``none``.
  It judges once with the driver as the step sized it and once with the driver as
  synthesis sized it.

Limits of the reading:

- With every new buffer removed at once, an unbuffered net passes a slower slew on to the
  nets behind it, so ``slew`` overstates the nets that would break the limit alone.
- Trees with inverters keep them when judged: their root net is judged as it stands.
- The repair acted while the placement was still rough (the placer's two passes run at
  overflows near 0.35 and 0.18); the reading is at the step's final placement.

Findings
--------

The placer's repair pass (timing-driven global placement keeps its repairs by default)
made most of the growth in both levels:

=========================================  ================  ===============
Step                                       Slice             Top
=========================================  ================  ===============
Placer's repair pass (``3_3``)             40,310 (21,903    25,148 (buffers
                                           inverters)        only)
Slew repair after placement (``3_4``)      1,567             3,213
Setup repair at placement (``3_5``)        15,411            3,985
Setup repair after the tree (``4_1``)      8,669             690
Setup and slew repair, global routing      837               459
=========================================  ================  ===============

These are the new cells of each step; later steps remove some of them again (the setup
repair at placement removed 10,387 of the placer's buffers in the slice and inserted
12,745).

Slice, placer's repair pass, 40,310 cells in 19,137 trees:

- Cause, with the driver as the placer sized it: slew 15,112 cells (37.5%), timing 12,384
  (30.7%), none 10,227 (25.4%), slew and capacitance 2,587 (6.4%). With the synthesized
  driver: timing 13,078, none 12,995, slew 12,165, slew and capacitance 2,072.
- Wire length: 21,201 cells (52.6%) sit on nets shorter than 10 um, and 5,156 on nets of
  10 to 30 um. Only 3,412 cells (8.5%) sit on nets of 200 um or more.
- Fan-out: 18,958 cells (47.0%) on nets of one to three loads; 6,876 on 233 nets of 64
  loads or more.
- Drivers: logic 24,718 cells, registers 12,793, the scan enable 1,642, ports 775. The
  synthesized drive was x1 for 18,161 cells and x2 for 10,771.
- Units: accumulator to accumulator 13,768 cells (34.2%), lane to lane 8,959 (22.2%),
  accumulator and other registers to accumulator 1,788, bank mux to bank mux and SRAMs
  1,687, bank mux to SRAMs 1,388, tap registers to lanes 1,068, reconstruction to lanes
  782. The update bus took 517.
- The scan enable's tree alone holds 1,642 cells (41 inverters) for 8,253 loads, one cell
  for every five loads.

So over half of the slice's placer repair sat on short, lightly loaded nets inside the
accumulator and the lanes, where no limit is broken at the final placement, or where the
reading is timing; it is the placer's timing repair on a rough placement.

Top, placer's repair pass, 25,148 buffers in 10,437 trees:

- Cause, driver as the placer sized it: slew 14,230 (56.6%), slew and capacitance 5,508
  (21.9%), none 5,191 (20.6%), timing 219.
- Wire length: 8,290 buffers (33.0%) on nets of 200 um or more and 4,615 on nets of 100
  to 200 um; 6,612 (26.3%) on nets under 10 um.
- The synthesized drive was x1 for 18,783 buffers (74.7%).
- Units: soft-decision broadcast 3,520 buffers within it and 978 into the slices, sample
  broadcast 1,187 and 942, averager 2,478, update buses 1,313 within them, 1,312 from the
  slices and 1,109 into the averager, configuration 1,241, tap store 1,261 (69 trees),
  scan enable 1,344 for 6,343 loads.

At the top most of the pass served the transition limit on the long nets across the L,
as the plan expects; a fifth sat on short nets with no limit broken.

The setup repairs at placement and after the tree, in the slice: 61% and 65% of their
cells on nets under 10 um; 43.9% and 59.0% between accumulator registers, 27.7% and 21.1%
between lane registers. After the tree the repair inserted buffers in rounds that gained
little: in the rebuilt release 1.1 slice its first round inserted 3,552 buffers and
removed 2,599, and ended 23.5 ps short.

Tables: ``build/layout_checks/repair_causes/LEVEL_STEP/tables.txt``; the figures above
come from the run on the rebuilt release 1.1 layouts, and the tables were read in full.

What the placer's repair is worth
---------------------------------

To see what the limits need at the final placement, the slice was placed with the
placer's repairs not kept (``GPL_KEEP_OVERFLOW = 0``, which the placer takes as
``-keep_resize_below_overflow 0``), and the slew repair after placement then mended every
net that broke a limit there:

================================  ============  ==============  ==============
At placement (``3_5``)            Release 1.1   Not kept        Not kept, slack
                                                                given back
================================  ============  ==============  ==============
Slew repair after placement       1,567         not read        16,153 buffers
                                  buffers                       in 9,347 nets
Cells (with 6,394 taps)           108,856       84,588          84,683
Cell area, um2                    11,986        10,603          10,609
Setup WNS, estimate, ps           -3.9          -12.5           -0.8
================================  ============  ==============  ==============

The slew repair found 9,890 slew and 71 capacitance violations at the final placement of
the last column and mended them with 16,153 buffers, against the 40,310 cells of the
placer's pass. "Slack given back" is the layout tool's setting that gives slack beyond the
target back for area and power from placement on (``tools/hooks/place_repair_price.tcl``).
At the top, placed the same way with the release 1.1 slice's views, the slew repair found
5,512 slew violations and mended them with 13,080 buffers in 5,306 nets, against the
placer's 25,148 and the slew repair's 3,213; the placed top held 44,120 cells (59,333 in
release 1.1, both with 13,099 taps) and met setup by 19.1 ps (25.4 ps).
