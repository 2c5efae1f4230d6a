First placement
===============

We placed both levels on 2026-12-23 at full size with the place-and-route tool named in
tools/, which runs the stock flow scripts under flow/flow.mk, from the synthesized netlists
and the functional constraints. The final runs, ``place-8`` and ``top-8``, read the
netlists built from the RTL of commit 82b5d23 (62,198 cells in the slice, 17,025 in the
top). Earlier runs read older netlists of the same design, as the tables say. Every figure
below is read from the placed database at the slow corner (SS, 0.63 V, 100 C), with the
SDC's OCV and aging derates, 21 ps of setup uncertainty, ideal clocks and wires estimated
from the placement. Nothing was routed, and no clock tree was built.

Commands::

    make place-slice views-slice place-top
    make check-floorplan check-floorplan-test pictures

Each level's ``3_place_paths.rpt`` under build/flow/reports lists the worst paths with
their logic depth and where the time goes. The congestion figure comes from a global route
of the placed design in the same session.

Slice floorplan
---------------

The slice is square. We sized it from ``place-3``, whose placed cells, taps and macros took
18,071 um2. For 56% at first placement the core needs 32,270 um2, which is 179.6 um on a
side. Rounded up to whole rows (666 rows of 0.27 um) the core is 179.82 um, and with four
rows of margin all round the die is a = b = 181.98 um. The placed ``place-8`` reads 57.2%
(cells, taps and macros over the core), so the routed slice should land near 62% if the
tree and repair add the usual 8% of area.

Each buffer's nine SRAMs stand in two rows on the south edge, banks 0 to 4 below and 5 to 8
above. Soft decisions take the west block and samples the mirrored east block, 67.7 um wide
each. Pairs face each other across 8.64 um pin channels, and bank 4 of each buffer faces a
channel of its own. The gap between the two upper rows (34 um) holds the bank muxes, within
about 35 um of every macro of a buffer. Soft blockages keep placed logic out of the pin
channels, so that only the buffers added for slew and hold end up there.

==================  ===============================================  =======
Edge                Ports                                             Layer
==================  ===============================================  =======
North               ``bsmp_*``, ``bsd_*``, ``ctl_*``, ``core_clk``,    M5
                    ``core_rst_n``
East, upper half    ``upd_*``, ``cfg_*``                              M4
South, east of the  ``scan_*``                                        M5
SRAMs
==================  ===============================================  =======

The slice grid has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch. The M6 straps
are the slice's supply pins, and the SRAMs' M4 pins join the M5 straps that cross them.

Top floorplan
-------------

The top follows the plan's outline with the measured slice, a = b = 181.98 um, the strips
s = 10 um, g = t = 5 um, the channels c = 10 um and the backbone cb = 12 um:

- H = g + 2b + cb + t = 5 + 363.96 + 12 + 5 = 385.96 um.
- W = 1.6 H = 617.54 um.
- e = W - s - 3a - 2c = 617.54 - 10 - 545.94 - 20 = 41.60 um for the east strip.
- The notch lies above y = 0.55 H = 212.28 um and right of x = 0.6 W = 370.52 um.
- The top region T runs from x = s + a = 191.98 um to 370.52 um and from y = g + b + cb =
  198.98 um to H, which is 178.5 um by 187.0 um. The strip under the notch, above slice 2,
  is 25.3 um high.

The die is a real L polygon: the floorplan takes the six-point outline, rows are made only
inside it, and the pin placer leaves the notch alone. The slices are hard blocks at R0, R0,
R0 and MX, read from the abstract and the per-corner timing views of the placed slice. The
four tap-store macros stand in two columns of two at T's south-east corner, pins facing
west, with 8.64 um between the columns and 10.8 um to the notch edge for the tap port's
flops. The tap port's pins sit on both inner edges of the notch, from 2 um to 26 um from
its corner.

==================================  ================================================
Edge                                Ports
==================================  ================================================
Left, around the backbone           ``smp_*``, ``core_rst_n``
Left, upper end                     ``reg_*``
Bottom, channel between slices 0-1  ``core_clk``
Bottom, channel between slices 1-2  ``sd_*``
Notch, both inner edges             ``tap_*``
Bottom and top, by each slice       the slice's ``scan_in`` and ``scan_out`` bits
Top, over T                         the top's own chains, ``scan_en``, ``scan_mode``
==================================  ================================================

The top grid has M1 and M2 rails and M5 and M6 straps for its own cells, M7 straps every
10.8 um over the whole die that land on the slices' M6 pins, and the M8 and M9 mesh at a
20 um pitch whose M9 straps are the supply pins. Vias from M6 to M7 use a cut pitch of
0.078 um and from M8 to M9 one of 0.114 um.

Slice runs
----------

=======  ==============================================  ========  ===========  ============  =====
Run      Change                                          WNS, ps   TNS, ps      Placed area   Util.
=======  ==============================================  ========  ===========  ============  =====
place-1  one row per buffer, die 167.94 um (1)           -417.0    -48,630      18,112 um2    66%
place-2  each buffer in a two-row block (1)              -241.9    -46,482      18,167 um2    66%
place-3  setup repair after detailed placement (2)       -50.1     -5,389       18,071 um2    66%
place-4  die 181.98 um (2)                               -4.5      -15.0        18,113 um2    56%
place-5  scan controls left free, no exception (2)       -221.4    -1,123,827   not kept      56%
place-6  scan_en free, its setup not timed (2)           -5.9      -13.4        18,195 um2    56%
place-7  new netlist, SI setup not timed (3)             -1.4      -1.7         18,321 um2    57%
place-8  SI setup timed again (3)                        -17.1     -136.0       18,292 um2    57%
=======  ==============================================  ========  ===========  ============  =====

Netlists: (1) 62,033 cells, an early build; (2) 61,466 cells, commit d9059cc; (3) 62,198
cells, commit 82b5d23. Utilization in this table is the flow's own figure (cells and macros
over the core). The floorplan check counts the taps too.

Bank mux across one row of nine (``place-1``)
    With one row per buffer the nine macros of a buffer spread over 118 um, and the lower row
    lay 42 um to 84 um below any logic. The worst path ran from the read select
    ``u_bufrd.sd_sel[2]`` to the window register ``u_bufrd.win_sd_word[27]`` through two
    logic cells and 27 buffers, about 1,000 ps, out to the east of the SRAMs and back::

        -417.0  2 logic  27 buffers  u_bufrd.sd_sel[2] -> u_bufrd.win_sd_word[27]

    We split each buffer into its own block of two rows (``place-2``). The bank mux paths
    then left the top of the report, and the worst moved to the write path into the macros.

Setup repair at placement (``place-3``)
    The stock flow repairs setup only after the clock tree, so the placed figures showed
    unrepaired sizing rather than what the RTL must change. A repair on estimated wires
    after detailed placement took the slice from -241.9 ps to -50.1 ps.

Slice size (``place-4``)
    At 167.94 um the placed slice read 66%, far above the 56% that leaves room for the tree,
    repair and hold buffers. The die went to 181.98 um as derived above, and the same
    netlist then placed at -4.5 ps.

Scan chains broken by repair (``place-5``, ``place-6``)
    The floorplan check on ``place-4`` found one chain cut after 93 flops and 200 scan flops
    on no chain. With ``scan_en`` held at 0 by case analysis, every SI pin is unobservable,
    and the repair's logic restructuring reconnected SI pins to other nets. The layout now
    reads the SDC with that one case analysis removed. Timed freely, the 8,197 loads of
    ``scan_en`` then failed by 221 ps (``place-5``), so flow/scan_free.sdc drops setup from
    ``scan_en`` alone and keeps its hold. ``scan_mode`` stays at 0 as the SDC says, because
    its bypass muxes would otherwise time the raw reset pins. Since ``place-6`` all 28
    chains are whole.

Top runs
--------

=====  ========================================================  ========  ===========
Run    Change                                                    WNS, ps   TNS, ps
=====  ========================================================  ========  ===========
top-1  soft-decision pins below the east strip (4)               -110.4    -6,822
top-2  port flops held within 10 um of their pins (4)            -561.0    -10,280
top-3  input port flops and the beat register held (4)           -677.4    -29,459
top-4  no regions, ``scan_mode`` held at 0 (4)                   -119.4    -11,324
top-5  the first three soft-decision stages held along the way   -337.0    -7,921
top-6  soft-decision pins at the channel between slices 1 and 2  -19.1     -43.9
top-7  views of ``place-7``, whose SI paths were not timed       -276.9    -3,084
top-8  views of ``place-8``                                      -5.7      -8.9
=====  ========================================================  ========  ===========

(4) The top netlist of commit d9059cc, with 8 top-level chains, which could not keep to
400 flops. These runs stitched 7 chains of 874 flops with the flow's limit raised on the
command line. From ``top-5`` on the netlist of commit 82b5d23 has 18 chains and the limit
is 400. ``top-1`` to ``top-6`` read the views of ``place-6``.

Soft-decision port (``top-1`` to ``top-6``)
    With the pins below the east strip, all failing paths were the soft-decision inputs:
    about 20 buffers and 420 ps from the pins to ``u_sd_in.port_data``, which the placer put
    by the backbone, about 400 um away. The later stages of that pipeline (``beat``,
    ``retime``, ``bsd``) sat next to it with 100 ps to 270 ps to spare. Holding the port
    flops at the pins (``top-2``, ``top-3``) only moved the long hop one stage on, and to the
    ready and count logic, which takes ``hold`` and ``clear`` from the sequencer in T.
    Holding three stages along the way (``top-5``) did no better. The soft-decision pins now
    enter at the mouth of the channel between slices 1 and 2, on the bottom edge as the
    specification asks, 190 um below the strip under the notch. The vertical pins use M5
    and M7 there, because 142 pins do not fit 10 um on one layer. ``top-6`` placed at
    -19.1 ps with the port inputs at +16 ps, and we left the placer free again.

Slice views (``place-7``, ``top-7``)
    For a while the layout did not time setup into SI either. The slice then placed at
    -1.4 ps, but its chain heads drifted up to 150 um from the scan pins, and its timing
    views gave ``scan_in[0]`` a setup time of 575 ps, which the top's 50% input budget
    cannot meet (-276.9 ps at the top). The timing model keeps those arcs although the SI
    checks hold only with SE high. The flow times the shift paths at the functional clock
    again, which cost the slice 16 ps (``place-8``) and brought that setup time to 169 ps.

Slice result
------------

The placed slice (``place-8``) has a worst setup slack of -17.1 ps and a TNS of -136.0 ps,
against the -36 ps that we aim for at placement. Hold at ideal clocks is met (+3.8 ps).
The global route of the placed design reports 19 gcell edges over their adjusted
capacity, each by one track, with free tracks on every one. The floorplan check passes:
57.2% utilization, 28 chains of at most 295 flops.

The slice holds 104,922 standard cells and 6,615 taps after placement, against 62,198
cells from synthesis. Most of the growth comes from the buffering for slew and load inside
timing-driven global placement, which added 28.7% to the cell area.

===========  =====  ====  ==========  =========  ===========================================================
Slack, ps    Logic  Bufs  Logic, ps   Bufs, ps   Path
===========  =====  ====  ==========  =========  ===========================================================
-17.1        14     10    365         240        ``u_acc.merged_a1[1][4][2]`` to ``u_acc.g_cond[0].g_value[4].total[31]``
-13.5        11     15    351         272        ``u_acc.select_a1[1][2]`` to ``u_acc.g_cond[1].g_value[4].total[35]``
-12.1        0      8     0           128        ``u_bufrd.sd_wr_en[6]`` to ``scan_out[1]``
-7.2         13     10    420         185        ``u_bufrd.halo_bits_before[1]`` to ``u_recon.noise_hist[1][9]``
-6.9         0      8     0           128        ``smp_index[11]`` to ``scan_out[0]``
-0.1         15     12    324         271        ``g_lane[2].u_lane.error_hist3_l4[0]`` to ``g_lane[2].u_lane.grad_f3_l5[22]``
===========  =====  ====  ==========  =========  ===========================================================

- The accumulator's A2 stage is the worst: 11 to 15 logic cells from the A1 merge
  (``merged_a1``) or the condition select (``select_a1``) into the 40-bit totals, and
  240 ps to 270 ps of buffers. It fails on 16 endpoints by up to 17 ps. The fix belongs in
  the RTL: A1 can register each condition's addend, so that A2 is the plain two-input add
  that the specification describes.
- The halo path from ``u_bufrd.halo_bits_before`` into ``u_recon.noise_hist`` has 13
  logic cells and crosses from the SRAM blocks to the reconstruction logic in one cycle.
- The scan outputs fail by up to 12 ps in the functional mode, whose SDC gives them the
  slice's 70% boundary budget. Their flops are chain ends up to 130 um from the south edge.

Top result
----------

The placed top (``top-8``) has a worst setup slack of -5.7 ps and a TNS of -8.9 ps. Hold at
ideal clocks is met (+8.7 ps). The floorplan check passes: channels of 9.97 um, 10.02 um
and 12.00 um, the tap store by the notch corner, every pin on its edge, and 18 chains of
at most 361 flops. The top holds 45,712 standard cells and 13,499 taps.

The global route of the placed top reports 1,574 gcell edges over their adjusted capacity,
by 1,673 tracks in all, each with free tracks. We have not yet looked at where they are.

===========  =====  ====  ==========  =========  ===========================================================
Slack, ps    Logic  Bufs  Logic, ps   Bufs, ps   Path
===========  =====  ====  ==========  =========  ===========================================================
-5.7         0      12    0           246        ``u_smp_in.smp_ready`` to ``smp_ready``
-3.2         12     4     520         94         ``u_regs.commit_count[0]`` to ``u_regs.commit_count[12]``
+12.3        0      13    0           308        ``sd_data[3]`` to ``u_sd_in.port_data[3]``
+13.5        0      14    0           485        ``cfg_target[65]`` to ``u_slice2/cfg_target[17]``
+14.3        0      16    0           579        ``u_smp_in.beat_index[8]`` to ``u_smp_in.retime_index[8]``
+16.9        3      14    145         451        ``u_tapstore.read_bank[0]`` to ``u_tapstore.read_capture[29]``
===========  =====  ====  ==========  =========  ===========================================================

- ``smp_ready`` is computed in the top region from the sequencer's state and must reach
  the left edge within the 50% budget. Its flop sits between the two, 12 buffers from the
  pin.
- The 16-bit commit counter in ``u_regs`` takes 520 ps of logic for one increment, where a
  faster adder structure would do. This too is for the RTL or synthesis.
- The broadcasts (``cfg_target``, the sample beat index into its retime stage) and the tap
  store's read capture meet with 13 ps to 17 ps to spare, with 450 ps to 580 ps of their
  time in buffers along long wires. These are the paths that the clock tree's skew will
  press next.

Not done
--------

- Timing is at the slow corner only, with ideal clocks and estimated wires. Hold, the fast
  corner, the shift mode and the clock tree were not looked at.
- The slice views that the top read are placement views, not routed ones, and rest on the
  macros' typical-only model, so the top's figures are estimates.
- The IR drop of either grid was not analysed, and ``signoff run --early`` was not run on
  the placed databases. A one-off count on both placed databases found every cell within
  10 um of a tap in its own row or the next.
- The slice reaches 111,537 instances with its taps at placement, and the tree and hold
  repair will add more. That is about the most that one sign-off run of a level fits on
  this machine, so the slew repair's share of it should be watched.
- The top's global route overflow at placement has not been located yet.
- The east strip holds no logic now that the soft-decision pins moved. We kept its width
  from the outline arithmetic.
