Top clock tree and routing
==========================

We took the top from its placed database to a routed database and GDS on 2026-12-23 and
24, with the place-and-route tool named in tools/ running the stock flow scripts. The top's
settings are in flow/top/config.mk, its floorplan changes in flow/top/macros.tcl and
flow/top/pins.tcl, and the stages that we added are hooks of their own:

- flow/top_place_post.tcl releases the placement regions of the floorplan once the cells
  are globally placed.
- flow/top_cts_pre.tcl takes the tap-store clock pins off the clock net and sets the tree's
  slew aim.
- flow/top_cts_post.tcl hangs the tap store on the register tree, sources the SDC again so
  that the port budgets count from the built tree, repairs timing and gives the trunk nets
  a rule of double width and spacing. Until ``troute-31`` that rule asked a width that the
  width tables of M6 and M7 do not allow, and every trunk wire was written at the layer's
  own width. Since ``troute-32`` it asks 0.16 um with 0.072 um of spacing
  (runs/closure_margins.rst).
- flow/top_final_pre.tcl gives M8 and M9 their resistance for the final report's supply
  analysis.
- flow/top_route_report.tcl reads the final database with its extracted parasitics at both
  corners and writes ``6_route_figures.rpt``, which holds every figure below.

Commands::

    make route-top
    make picture-top-routed

``route-top`` goes on from ``place-top`` through the clock tree, routing, fillers, the final
report and the GDS. The GDS takes the slice's layout from the routed slice
(results/asap7/npa_slice/base/6_final.gds), and the merge stops where that file is missing.

Slice views
-----------

The top times each slice by its abstract and its per-corner timing views. Four sets were
used, and each run below names its set.

=========  ===================================================================  ============
Set        Written from                                                         Clock pin
=========  ===================================================================  ============
placed     the placed slice, by the slice's flow (build/flow/views/npa_slice)   1,350 fF,
                                                                                no tree
tree       the slice after its clock tree, estimated wires, written apart       3.9 fF,
           for these runs and not kept                                          298-309 ps
interim    the routed slice of 23:45 with its extracted parasitics, written     2.5 fF,
           apart for these runs and not kept                                    303-314 ps
routed     the routed slice, by the slice's flow at 00:22 on 2026-12-24         4.7 fF,
           (build/flow/views/npa_slice)                                         218-228 ps
=========  ===================================================================  ============

The last column gives the clock pin's capacitance and the internal clock latency at the
slow corner. The placed set has no clock tree behind the clock pin, so every slice flop
loads that pin, and no tree that the top builds against it means anything. The tree and
interim sets let the top's tree be worked on before the slice's own routed views existed.
The routed set changed the slice's abstract too, so the runs on it start from the
floorplan.

Results
-------

``troute-16`` is the final run: ``make route-top`` on the routed set, whose database, GDS
and reports stand in build/flow. ``troute-12`` is the same command with the scripts of that
time on the placed set, for comparison. Timing is at SS with the SDC's derates and
uncertainty, and hold at SS and FF with the capture clock late-derated.

==================================  ==============  ==============  ==============
Figure                              Limit           troute-16        troute-12
==================================  ==============  ==============  ==============
Setup WNS / TNS at SS, ps           0               -3.7 / -3.7     -112.1 / -13,844
Hold WNS at SS / FF, ps             0               +33.9 / -3.8    +3.8 / -8.4
Latency spread, SS, ps (1)          120 (plan 90)   65.1            197.4
Insertion, pin to any register, ps  650             520.5 (565.2)   795.8 (865.2)
Clock max transition, ps            40              36.6            1,211
Data max transition, ps             60              57.5            56.5
Trunk wire on M6 and M7             90%             96.0%           93.8%
Overflow before detailed routing    0 tracks        4 tracks        14 tracks
Router DRC violations               0               0               0
Standard cells (2)                                  46,646          49,254
==================================  ==============  ==============  ==============

(1) From the earliest to the latest rising clock at any register of the hierarchy: the
top's flops, the tap store, and each slice's flops by its pin's arrival plus the view's
internal latency. Without derates, the derated insertion in brackets. (2) Without taps,
fillers and decap cells.

Lines from ``6_route_figures.rpt`` of ``troute-16``::

    setup WNS slow, ps                 -3.7
    hold WNS fast, ps                  -3.8
    clock max transition, ps           36.6 at sram_clkbuf_3/A
    data max transition, ps            57.5 at _27494_/A
    core_clk latency slow, ps          455.4 to 520.5, spread 65.1, no derate
    trunk wire on M6 and M7            96.0 % of 5164 um

One setup end and four hold ends fail, all of them the tap port's request and address into
the tap-store macros: ``tap_addr[1]`` into bank 3 misses setup by 3.7 ps, ``tap_addr[7]``
into bank 0 misses hold at FF by 3.8 ps. These inputs reach the macros within the cycle, and
the four macros' clocks arrive within 13 ps of one another, so the window between the two
checks is narrow. A hold margin of 25 ps in place of 15 ps (``troute-17``) left hold at
-1.5 ps and cost 28 ps of setup.

The trunk enters at the core_clk pin at the mouth of the channel between slices 0 and 1,
with a buffer at the pin and then one every 43 um up the channel to the backbone junction.
The tree builder then takes a single branch east along the strip under the top region to a
branch point at x = 319 um, from which the slices' pins are fed, slices 0 and 3 by a branch
that runs back west along the same strip. Every slice pin lies 13 buffers from the clock
pin. The top's own flops lie 22 or 23 buffers deep, because the builder delays them to the
slices' internal latency.

Stage run times of ``troute-16`` on six threads, in seconds: floorplan 6, placement 33,
clock tree and repair 19, global routing and repair 18, detailed routing 9, fillers 2,
final report 6. ``make route-top`` took 1 min 48 s from the placed top to the figures,
GDS merge included.

Placement runs
--------------

These runs are judged by a global route of the placed top, on the placed set of views but
for ``top-14``.

======  =========================================================  ========  ========  ================
Run     Change                                                     WNS, ps   TNS, ps   Overflow, tracks
======  =========================================================  ========  ========  ================
top-8   placed top as recorded before                              -5.7      -8.9      1,673 (1,574 edges)
top-9   register pins at the top corner, tap store on the notch    -23.0     -90.6     355 (340)
top-10  tap read data on the west-facing notch edge                -26.7     -89.9     468 (445)
top-11  slice 2's port stages held east of slice 2                 -83.1     -845.1    7 (7)
top-12  broadcast stages of slices 0 and 3 held in the backbone    -563.4    -16,466   global route failed
top-13  all of troute-11's floorplan changes                        -66.9     -488.9    1 (1)
top-14  troute-16's floorplan, on the routed set                    -33.8     -168.3    2 (2)
======  =========================================================  ========  ========  ================

Congestion of the placed top (``top-8`` to ``top-11``)
    The overflow lay in three places, all of it horizontal apart from one: the backbone
    over the slices' sample pins (x = 150 um to 170 um), the strip under the top region
    beneath the tap store, and the mouth of the channel between slices 1 and 2, which was
    vertical. A slice blocks M1 to M6, so horizontal wires can cross the die only in the
    backbone and the strips, and a count of the nets across x = 157 um found 502 in the
    12 um of the backbone, against about 420 tracks. The register port took 80 of them,
    since its pins, up to 80 um down the left edge, led into the backbone. With the pins at the
    top corner its wires take the top strip instead (``top-9``). The tap store stood on the
    backbone line and blocked M2 and M4 over the strip beneath it. It now stands on the line
    of the notch's lower edge, so that the strip under it is as tall as the one under the
    notch.

    At the channel's mouth, 63 nets that crossed it came from the tap store's read data,
    through the tap-set load. Slice 2's landing and load flops had been placed in the
    channel between slices 1 and 2, close to slice 2's east-edge pins by straight-line
    length, but on the wrong side of the slice, so that each of their wires turned round
    it through the mouth of that channel. Held in the east strip, with their retiming
    stages in the strip under the notch (``top-11``), the overflow fell to 7 tracks. The
    tap read data pins (``top-10``) made no difference that we could tell from the spread
    between placements, and were kept for the tap port timing below.

Broadcast stages held in the backbone (``top-12``)
    Holding the sample port, both broadcasts' last stages for slices 0 and 3 and the
    sample beat register in the west half of the backbone failed: the sample beat register
    ended up 465 ps of wire from the retiming stage of slice 1, and global routing did not
    finish. We dropped it.

Clock tree and routing runs
---------------------------

========  =======  ==================================================  =======  =======  =======  ====
Run       Views    Change                                              WNS, ps  TNS, ps  Hold FF  DRC
========  =======  ==================================================  =======  =======  =======  ====
troute-1   placed   first tree                                          -206.6
troute-2   tree     the same on the tree set                            -147.0
troute-3   tree     regions released, tap store buffers, pins on track  -112.1                     87
troute-4   tree     tap pins inside the notch, gap between macros       -49.3    -774.8   -13.0    0
troute-5   tree     buffers every 50 um, tap store fed ahead of leaves  -33.5    -478.3   -6.9     0
troute-6   tree     tap store buffers halfway to the macros             -50.2    -675.6   -7.2     0
troute-7   tree     soft-decision port flops low in their channel       -18.1    -137.8   -13.2    0
troute-8   tree     tap store buffers on the leaf nets                  -15.5    -234.4   -8.8     0
troute-9   interim  the tree builder's own slew and skew aims dropped   -7.6     -13.7    -25.5    0
troute-10  interim  slew aim of 30 ps set through the constraints       -41.8    -317.0   -9.0     0
troute-11  interim  tap request and address on the west-facing edge     -35.1    -260.0   -2.2     0
troute-12  placed   troute-11's scripts, ``make route-top``              -112.1   -13,844  -8.4     0
troute-13  interim  soft blockage at the top of the channel             -30.4    -380.0   -7.6     0
troute-14  interim  the same blockage wider and up to the notch         -15.7    -302.8   -6.6     0
troute-15  routed   troute-13's scripts, ``make route-top``              +5.3     0        -1.8     0
troute-16  routed   tap store fed from the nearest register clock pin   -3.7     -3.7     -3.8     0
troute-17  routed   hold margin of 25 ps                                -32.0    -106.3   -1.5     0
========  =======  ==================================================  =======  =======  =======  ====

WNS and TNS are at SS and hold at FF, all in ps. ``troute-1`` to ``troute-3`` were stopped
after the tree or the first detailed route, so their WNS is that of the repair after the
tree and the other figures were not taken.

Placed views and the tree (``troute-1``)
    On the placed set the tree had 37 levels and 392 buffers, its latency ran from 692 ps to
    820 ps, and the clock at the slices' pins switched in 1,189 ps. Each of those pins
    stands for all of its slice's flops, 1,350 fF, and the builder delayed the top's flops
    to match. With the tree set (``troute-2``) the tree came to 23 levels and 246 ps to
    593 ps. All later work used the tree and routed sets, and ``troute-12`` shows that the
    placed set still gives a tree that fails the slew limit by 1.2 ns.

Tap-store clocks (``troute-2`` to ``troute-8``, ``troute-16``)
    The builder puts macros on a tree of their own. The tap store's clock pins are
    therefore taken off the clock net before the tree and joined to it afterwards. Hung on
    the nearest leaf net, up to 60 um away, the macro's 25 fF clock pin switched in 112 ps
    to 187 ps. Each macro now has a buffer of its own, halfway between its clock pin and
    the leaf net that feeds it. Fed from the net ahead of the leaf drivers, which clocks
    the macros with the registers beside them, the buffer's input broke the limit instead
    (42.8 ps in ``troute-5``, 44.2 ps in ``troute-7``), so the buffer sits on a leaf net. A
    first try of ``troute-8`` chained two macros behind another macro's buffer, since the
    nearest leaf net was sought after that buffer was added. The leaf nets are now listed
    first. Chosen by the nearest leaf driver, the far end of a leaf net could still lie
    40 um from the buffer, and in ``troute-15`` bank 3's clock pin switched in 44.1 ps. The
    feed is now the leaf net with a register clock pin closest to the macro's, which gave
    36.6 ps at the worst pin of the tree (``troute-16``).

Leaf drivers outside the regions (``troute-2``)
    The regions that hold slice 2's port stages kept every later cell out, the leaf drivers
    of the clock too, which stood up to 100 um from their flops at the top and bottom ends
    of the east strip, and their flops saw 108 ps of clock slew. The regions are released
    after global placement, and the flops stay where they were placed.

Tap pins in the notch (``troute-3``, ``troute-4``)
    Global routing stopped on the 85 tap pins, which the floorplan had placed between
    tracks. Once on tracks, half of each pin lay in the notch, and the router counts the
    notch as an obstruction. It wanted 0.1 um between the pin and the notch's edge, and a
    pin set back by 0.024 um or 0.048 um still failed. The pins are now 0.07 um long and
    0.1 um inside the edge. Two more markers lay where the lower tap-store macros' top pins
    (clk, ce_in, we_in) met the upper macros' first read data pin. The upper macros now
    stand one halo (1.08 um) higher, and detailed routing ends with no violation.

Soft-decision port flops (``troute-7``)
    The soft-decision inputs failed by up to 50 ps, with their port flops placed up the
    channel between slices 1 and 2, 16 buffers from the pins. Held in the lowest
    60 um of the channel, they met, and the overflow at the end of global routing fell from
    82 to 8 tracks.

Slew aim (``troute-9``, ``troute-10``)
    The tree builder's own options for its slew and skew aim belong to the tool, so they
    were taken out of the settings. The tree then aimed at the SDC's 40 ps, and after
    routing one clock pin read 48 ps. The hook now sets a 30 ps clock-path limit for the
    tree alone, and the SDC sourced after the tree brings back 40 ps. Setup moved from
    -7.6 ps to -41.8 ps between these runs, most of it on the tap port's inputs, which is
    within what the repair varies by from run to run here.

Tap port inputs (``troute-11``)
    The tap request and address reach the tap-store macros within the cycle, and with
    their pins on the lower notch edge they failed setup by 42 ps and hold at FF by 9 ps.
    On the west-facing edge, closest to the corner and to the store, they failed by 35 ps
    and 2 ps.

Channel mouth (``troute-13``, ``troute-14``)
    The overflow left after global routing lay where the channel between slices 1 and 2
    meets the strip under the notch, on horizontal edges beside slice 1's north-east
    corner. A soft blockage over the top 40 um of the channel and the first 12 um of the
    strip keeps placed cells out of it, and the overflow fell from 17 to 6 tracks. Made
    20 um wider on each side and as tall as the strip, it rose to 38 tracks, so we kept the
    smaller one.

Slice's routed views (``troute-15``, ``troute-16``)
    The slice's own routed views came with a new abstract and an internal latency of
    218 ps to 228 ps at SS, 85 ps less than the interim set. On them the top closed setup
    (+5.3 ps) with the scripts of ``troute-13``, and the scan and port paths that had failed
    on the interim set met. The remaining misses are the tap port and the overflow below.

What fails and what was not checked
-----------------------------------

- Setup fails at SS by 3.7 ps and hold at FF by 3.8 ps in ``troute-16``, on the tap request
  and address into the tap-store macros, as described above. ``troute-15`` met setup on the
  same views but broke the clock slew limit at bank 3. Each path goes from the port into
  the macros in one cycle, so a register there, or a wider budget, is for the RTL or the
  specification.
- Global routing ends with 4 tracks of overflow on 4 gcell edges, each within the real
  track count. Detailed routing closes with no violation, but the overflow target is
  missed.
- The floorplan check fails on the 85 tap pins, whose centres now lie 0.135 um from the
  notch's edges, against the check's tolerance of 0.06 um. The router's 0.1 um cannot be
  met within that tolerance.
- Flat timing across the hierarchy was not run, so the latency spread counts the slices'
  flops by the views' internal latency alone. The tap-store macros have a typical view
  only, so their paths are estimates.
- The topology of the tree is the builder's: the branch point for the slices lies on the
  strip under the top region, not at the backbone junction, and slices 0 and 3 are fed
  from the east.
- The top's own scan chains begin and end on the top edge over the top region. On the
  interim views the chain heads and tails in the backbone and the east strip missed the
  functional mode's scan budget by up to 31 ps. They meet on the routed views, with at
  least 6 ps to spare.
- The supply analysis of the final report was read only to see that it runs. Sign-off's
  drop analysis with the bump sites, antenna, DRC, LVS and the sign-off timing were not
  run.
- The platform has no metal fill rules, so the fill stage places filler and decap cells
  only. The GDS holds the routed slice's GDS as it stood at the time of the run.

Tap port in flops (``troute-18``)
---------------------------------

The only failing ends of ``troute-16`` were ``tap_addr`` and ``tap_rd`` going straight
into the tap-store SRAM pins within one cycle at the 35% input budget. The RTL now lands
both in flops and passes every tap-store command through one execute stage, so read data
returns 3 cycles after acceptance. The commit figure stays at 52 cycles. Rebuilt on the
slice's routed views in all three corners (``make route-top``, 2 min 41 s from synthesis):

=================  ==========  ==========
Figure             troute-16   troute-18
=================  ==========  ==========
Setup WNS at SS    -3.7 ps     +6.1 ps
Hold WNS at SS     +33.9 ps    +34.2 ps
Hold WNS at FF     -3.8 ps     +9.7 ps
Router DRC         0           0
=================  ==========  ==========
