Slice clock tree and routing
============================

We took ``npa_slice`` from its placed database through the clock tree, the repair after
the tree, global and detailed routing, fill and GDS, then wrote its abstract and timing
views for the top. All runs read the slice netlist of commit 82b5d23 and ran in the
layout tool named in tools/ on 8 threads. Figures are at SS (0.63 V, 100 C) and FF
(0.77 V, 25 C) with the SDC's derates and uncertainty, on parasitics extracted from the
routed layout, unless a row says global route (GR) or clock tree (CTS, wires estimated
from the placement).

Commands::

    make route-slice views-slice picture-slice-routed

``route-slice`` builds the tree, routes, fills and streams the GDS, then writes
``6_route_figures.rpt`` under build/flow/reports. ``views-slice`` writes
``npa_slice.lef`` and one Liberty view a corner under build/flow/views/npa_slice, each
corner in a session of its own. The settings of these stages are in
flow/slice/route.mk, and a change there restarts the slice from its clock tree.

Result
------

The final run is ``route-13``, built again from a clean clock tree stage with the same
result. By the flow's own timing the slice meets setup and hold at both corners and every
limit below. Sign-off's slack check finds one hold miss of 0.8 ps at FF, on an input
port path (see Sign-off slack below).

==================================  ===================  ===========================
Figure                              Limit or plan        ``route-13``
==================================  ===================  ===========================
Setup WNS / TNS, SS                 0                    +1.1 ps / 0
Hold WNS, SS / FF                   0                    +5.2 ps / +0.9 ps
Setup WNS, FF                       0                    +84.6 ps
Insertion delay, SS, no derate      300 ps in the slice  208 to 233 ps
Insertion delay, SS, derated        650 ps in all        197 to 253 ps
Register skew, SS, no derate        60 ps (plan 40)      25.6 ps
Skew by the clock tree check, SS    60 ps                15.8 ps
Clock transition, worst             40 ps                38.7 ps (SS)
Data transition, worst              60 ps                57.5 ps (SS)
Trunk wire on M5 and M6             90%                  93.8% of 4,008 um
Router DRC violations               0                    0
Global route overflow               0                    0 (see below)
Standard cells (no taps or fill)    about 110,000        109,615
Utilization                         62%                  58.9%
==================================  ===================  ===========================

The project's own checks ran on ``6_final.odb`` and passed, in these lines::

    ok    core_clk skew      15.8 ps over 8270 registers (limit 60), earliest 237.3 ps ...
    ok    trunk-layers   93.8% of 4008.0 um on M5-M6 (at least 90%)
    ok    clock-slew   worst 38.7 ps at clkbuf_leaf_13_core_clk/A, 0 pins over 40 ps
    ok    data-slew    worst 57.5 ps at rebuffer21738/A, 0 pins over 60 ps
    ok    utilization  58.91% of the core in cells, taps and SRAMs (at most 62%)

The slew check ran in both modes at both corners. The routed netlist, with its swapped
clock gate and the logic cones that setup repair rebuilt, was proved equal to the RTL
(``make equiv-slice EQUIV_STAGE=6_final``, ``scan_en`` held at 0, SRAMs compared at
their pins). The global route leaves 9 gcell edges over their adjusted capacity, by one
track each, and every one still has free tracks, so no edge is over its real track
count. The 18 SRAMs are clocked from leaf buffers of their
own in the register tree, at 220 to 229 ps at SS against 208 to 233 ps at the registers.
``scan_en`` drives a buffer tree of 1,668 nets with a fanout of 10 at most. The 75 trunk
nets carry the trunk rule, and 9 um of their wire is tapered at pins.

The slice lands at 58.9%, not 62%, because the die is fixed at 181.98 um and the tree
and repairs added 5.7% of cells to the placement. The cells grew from 103,674 placed to
109,615 routed. Setup repair added 3,800 buffers and 4,800 cells of rebuilt logic and
took out 3,800 cells of the netlist and of the placement's slew buffers, and the tree
and hold repair added 322 clock buffers and 852 hold buffers. No net took an unusual
share. The 423,000 fillers and 6,645 taps are not counted.

Stage times for ``route-13``: clock tree and its repair 2 min 41 s, global route and its
repair 23 s, detailed route 8 s, fill 2 s, final report and extraction 7 s, GDS merge
13 s, views 10 s a corner. The placement from the pin step on ran in 36 s.

Runs
----

=========  ==========================================================  =====  ========  ==========  ===========  ==========================
Run        Change                                                      Stage  WNS, ps   TNS, ps     Hold FF, ps  Note
=========  ==========================================================  =====  ========  ==========  ===========  ==========================
route-1    LVT tree, SRAMs on the nearest leaf nets                    CTS    -72.1     -23,815     +0.8         latency 362 to 370 ps
route-2    SLVT buffers, 40 um leaf clusters, SRAM leaf buffers        CTS    -62.5     -17,411     +0.8         latency 282 to 293 ps
route-3    repair may spend 20% of area for 1% of period               GR     -26.2     -1,574      +0.4
route-4    input port registers one clock buffer later                 GR     -26.8     -3,141      -0.5         dropped
route-5    hold margin 4 ps in place of 8                              GR     -26.1     -1,397      +0.8
route-6    port registers and their repeaters moved to the pins        CTS    -51.8     -10,393     +0.8         dropped
route-7    first detailed route of ``route-5``                         route  n/a       n/a         n/a          12 DRC, extraction stopped
route-8    1.08 um between SRAM rows, trunk rule at legal widths       GR     -79.9     -13,665     n/a          0 DRC
route-9    scan pins along the whole south edge                        final  -20.3     -1,600      -9.6
route-10   fillers of every Vt, SRAM buffers fed by distance           final  -25.3     -2,832      -6.7         SRAM feed slew 68.9 ps
route-11   two SRAM buffers at most on a feed net                      final  -7.7      -148        -14.9        SRAM feed slew 47.3 ps
route-12   SRAM clock pins left to the tree builder                    final  -28.2     -4,925      -3.0         gate output 40.5 ps
route-13   x3 SLVT clock gate in place of the x1 cell                  final  +1.1      0           +0.9         all limits met
route-14   skew bound 25 ps in place of 40                             final  +3.4      0           0.0          dropped
=========  ==========================================================  =====  ========  ==========  ===========  ==========================

Each run keeps the changes above it unless it says dropped.

Tree depth and Vt (``route-1``, ``route-2``)
    The first tree used LVT ``BUFx12f`` and ``BUFx16f`` and reached 362 to 370 ps, 14
    levels deep, against 300 ps planned for the slice. The derates then cost every path
    that crosses the tree about 50 ps, and the port paths, whose budget counts from the
    mean arrival, paid it in full. We tried the tree alone with other buffers and
    cluster sizes. SLVT buffers of the same drive gave 304 to 312 ps, and leaf clusters of
    at most 40 um gave 285 to 295 ps. A larger root buffer and 64-sink clusters gave 348
    to 362 ps, and building the gated branch first gained nothing.

Repair price (``route-3``)
    After the tree the repair sized 29,700 cells and ended worse than it began, at
    -61.8 ps and -14,212 ps of TNS, because it took the target for out of reach and spent
    slack on area. Letting it spend 20% of cell area for 1% of the period gave -28.0 ps
    and -1,546 ps on the same tree. Skipping down-sizing alone gave -64.2 ps.

Port window (``route-4`` to ``route-6``)
    From ``route-3`` to ``route-12`` the worst ends were input ports, with a few output
    and scan ports. Their budget counts from the mean arrival, which sat on the gated
    branch, and each path pays the OCV of the whole tree on both sides. One clock buffer
    ahead of 642 input registers (``route-4``) moved as much onto the hold side. There the
    sample input ``bsmp_data[54]`` had 121 ps at SS from the pin to its register, while
    hold at FF asked for 57 ps, and the buffers that gave 65 ps at FF took 148 ps at SS.
    Moving the port registers to their pins (``route-6``) left the paths short, so hold
    repair filled them with up to five buffers (170 ps at SS) and setup fell to -51.8 ps.
    Both were dropped. ``route-13`` removed the cause instead (see below).

SRAM row seam (``route-7``, ``route-8``)
    The two SRAM rows abutted at y = 43.104 um. The lowest pin of each upper macro
    (``rd_out[0]``) touched the obstructions of the macro below, and the router left
    8 metal spacing and 4 short markers there, all on M4::

        violation type: Short
            srcs: net:_008509_ net:VSS
            bbox = (43.4880, 43.1520) - (43.5130, 43.1760) on Layer M4

    The extraction then stopped on two nets that touched other metal (RCX-0577). The
    upper row now stands 1.08 um higher, and the route has had no marker since.

Trunk rule (``route-7``, ``route-8``)
    The width tables of M5 and M6 allow 0.024 or 0.12 um and 0.032 or 0.16 um, so a
    double width is not a legal width there. The router wrote 4,134 um of the 81 trunk
    nets as taper and kept neither width nor spacing. The rule now asks 0.12 um on M5 and
    0.16 um on M6, each with the 0.072 um spacing that the spacing tables ask of a wide
    wire, and only 9 um is tapered.

Scan ports (``route-8``, ``route-9``)
    The new placement of ``route-8`` ended a chain at ``u_bufrd.sd_wr_data[63]``, above
    the SRAMs and over 100 um from the scan pins east of them. ``scan_out[0]`` missed by
    73 ps, and the repair gave up on every other end with it (-13,665 ps of TNS). The
    SRAMs block only M1 to M4, so the scan pins may now sit anywhere along the south
    edge and reach the chains over the SRAMs on M5. The repair also goes on with the ends
    that it can close when one cannot be met. No output port has failed since.

SRAM clock pins (``route-9`` to ``route-12``)
    We first took the SRAM clock pins off the clock net before the tree and hung them on
    it afterwards. On a register leaf net, each pin's 25 fF took the leaf's slew to 63 ps.
    With a buffer of its own fed from the net above a leaf, the feed nets ran 40 to 86 um
    and their slew reached 69 ps (47 ps with two SRAMs a feed at most), and hold at FF
    missed by 7 to 15 ps. Left on ``core_clk``, the tree builder gives each SRAM a leaf
    buffer of its own at 23 ps of slew, within the registers' range of arrival, so the
    hook-up was removed.

Clock gate (``route-12``, ``route-13``)
    The gated branch, with 6,332 of the 8,270 sinks, starts at ``u_gate.u_icg``, an x1
    RVT cell whose output slew was 42 ps at SS. In ``route-12`` the gated root buffer's
    input read 40.5 ps, over the 40 ps limit. The weak gate also made the gated branch
    the tree's longest, so the ungated registers, among them every port register, were
    padded to match. The flow now swaps every clock gate for ``ICGx3_ASAP7_75t_SL``
    before the tree. The builder's tree came out at 225 to 234 ps, and every path, the
    ports included, met after routing.

Fill
    The platform appends its decap cells to any filler list, and decaps carry M1
    obstructions that can meet wires already routed. The fillers are given on the
    command line instead, of all three Vts. Fillers of one Vt stopped the fill step
    (DPL-0050, no fillers for SLVTN).

Sign-off slack
--------------

``signoff run signoff/npa_slice.toml --only slack,electrical`` read the DEF of
``route-13``. Electrical passed (13 of 13 items). Slack passed setup in both modes and
at all corners, with 0.5 ps to spare, and failed hold at FF by 0.8 ps on one end::

    fail hold/func/FF: -0.000787 ns (at least 0), bsmp_index[10] to smp_index[10]$_DFF_P_/D;
         1 of 17259 endpoints miss, by 0.000787 ns in all

The budget of that input counts from the mean arrival, whose register sits on the gated
branch and arrives at FF 30 ps before ``smp_index[10]``. Setup and hold then leave a
window of a few ps, and the flow's repair stopped 2.7 ps short of its 4 ps hold margin at
global route because setup would have failed. A tighter skew bound (``route-14``) met
setup by more but missed hold at FF by 2.5 ps on 6 ends, so it was dropped. The miss
needs a post-route hold repair on extracted parasitics, which the flow does not run yet.

Not done or not checked
-----------------------

- The full sign-off run was not made. Only slack and electrical ran, as above.
- The SRAMs have only a typical-corner model, so every timing figure here that involves
  them is an estimate. The GDS holds the SRAMs as empty cells, since the kit has no
  layout for them.
- The views were written from ``route-13`` but the top has not yet been rebuilt on them.
  Flat timing of the whole engine was not run.
- The hold margin is 4 ps, and the final hold slack at FF is 0.9 ps, so hold inside the
  slice may read a few ps worse in flat timing.
- The floorplan check fails on ``macro-rows``, since it still expects the upper SRAM row
  at y = 43.08 um, where the 1.08 um gap now puts it at 44.16 um. On the placed
  database it also fails ``scan-chains``, because its walk does not pass the
  ``CKINVDCx14`` cells that placement put on some chains. On ``6_final.odb`` all 28
  chains are whole (longest 295 flops).
- The placement record and its pictures describe the placement before the row gap and
  the scan pin change.
- Detailed routing ends with no marker from the router. KLayout DRC and LVS were not run.
- IR drop was not analysed.
