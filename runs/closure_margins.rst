Last margins
============

These runs started from the layouts of record of commit 3140dae, ``route-23`` for the
slice and ``troute-31`` for the top, and changed only scripts. The RTL stays at commit
4f43942. Each run below was judged by the sign-off command's timing group alone (``signoff
run ... --only timing``) and by the project's own checks. The clean build that closes this
work is recorded in runs/clean_build.rst.

=========  ========================================================  =============  =============
Run        Change                                                    Sign-off       Sign-off
                                                                     setup at SS    hold at FF
=========  ========================================================  =============  =============
route-23   layout of record before this work                         +5.08 ps       +0.65 ps
route-24   trunk nets kept to M5 and M6 in detailed routing; the     +5.26 ps       +2.68 ps
           ECO extracts as sign-off does
route-25   final SPEF extracted as sign-off does, so the views       +5.26 ps       +2.68 ps
           change; the layout is route-24's
troute-31  layout of record before this work                         +17.8 ps       +11.4 ps
troute-32  trunk rule at legal widths, M7 blocked over the slices,   +21.4 ps       +9.6 ps
           the ECO extracts as sign-off does
troute-33  the rule also below the clock gates and on the nets to    not run        not run
           the slices' clock pins
troute-34  ECO again on route-25's views                             +3.57 ps       +8.71 ps
troute-35  whole top again on route-25's views                       +5.47 ps       +11.25 ps
route-26   the ECO extracts with sign-off's extractor and reads the     +4.84 ps       +7.03 ps
           SPEF before and after the SDC; capture flops' SLVT twins
           and sizing on the hold path
troute-36  the same ECO again, notch pins drawn out to the outline;    +6.30 ps       +11.84 ps
           the placement and tree stayed troute-35's (the flow did
           not see route-26's new views; it does now)
=========  ========================================================  =============  =============

``route-26`` and ``troute-36`` were judged by ``signoff run ... --only timing`` in the working
build at commit 380f5d4's scripts (timing runs ``slice_timing_run5`` and ``top_timing_run5``);
the clean build of the release that follows is recorded in runs/release-1.1.rst.

Top clock trunk rule
--------------------

flow/top_cts_post.tcl created the top's rule with ``-width *2 -spacing *2``. The width
tables of M6 and M7 allow 0.032, 0.16, 0.288, 0.416 and 0.544 um, so 0.064 um is no legal
width, and the router wrote every trunk wire as taper, with neither the rule's width nor
its spacing. The README and runs/top_closure.rst had put this down to the router writing a
rule at the default width. That was wrong, and both now say what the slice's routing record
found for M5 and M6.

The rule now asks 0.16 um on M6 and M7, the next width of both tables, with the 0.072 um
spacing that their spacing tables ask beside a wire wider than 0.032 um. The walk that
assigns it also goes through the clock gates, since the gated tree of ``u_avg``'s sum
registers (the nets below ``_07147_``) had no rule in ``troute-32``, and it counts the
slices' clock pins as repeaters, so the nets that reach them are trunks too.

The trunk check reads the width of every trunk wire on the trunk layers from the final
database, and counts as taper the wire narrower than its net's rule:

===================================  =============  =============
Top trunk wire, um                   troute-31      troute-34
===================================  =============  =============
trunk nets, without the rule         203, 14        217, 0
M6 at 0.160 um                       0              2,574.15
M7 at 0.160 um                       0              2,586.64
M6 at 0.032 um                       2,974.44       21.86
M7 at 0.032 um                       2,645.89       25.26
tapered on M6 and M7                 5,263.33       47.13
===================================  =============  =============

Hold correlation in the slice
-----------------------------

Sign-off read +0.65 ps at FF on ``scan_in[21]`` to ``u_bufrd.win_smp_word[5]`` (SI) of
``route-23``, and the ECO's session read about 5 ps more. We timed the routed slice in the
ECO's way (both corners loaded, the SDC read after the parasitics) and changed one input at
a time:

=================================================  ===============  =========================
Session                                            worst hold, FF   ``win_smp_word[5]`` (SI)
=================================================  ===============  =========================
both corners, the flow's SPEF                      +5.12 ps         +6.77 ps
FF alone, the flow's SPEF                          +5.12 ps         not listed
both corners, sign-off's SPEF                      +0.78 ps         +0.78 ps
FF alone, sign-off's SPEF                          +0.92 ps         +0.92 ps
=================================================  ===============  =========================

The corners loaded and with them the reference pin at the mean arrival moved the slack by
0.14 ps. Derates, the input driver and load and the mode's case analysis come from the same
SDC in both. The parasitics made the difference, and in them the clock trunk: sign-off's
extraction reads a non-default rule's wire at the layer's own width. For
``clknet_0_core_clk`` the flow's SPEF gave 14.12 fF and its segments 25 to 50 ohm, and
sign-off's gave 8.25 fF and segments of up to 315 ohm. The capture clock of
``win_smp_word[5]`` then arrives at 160.0 ps in sign-off against 153.4 ps in the ECO. None
of the router's extraction versions reads the rule's wires that way (13.85 to 14.12 fF).

The ECO now extracts with each rule's widths set to its layer's own and put back before
anything is routed (flow/eco_extract.tcl), and the final SPEF of both levels, which the
reports, the project's checks and the slice's timing views read, is written the same way.
The hold correlation check (``make check-hold-correlation``) compares the ten worst hold
ends of each mode at SS and FF, from both sides. On ``route-25`` against its sign-off
timing run:

=====================================  =========  ==========================================
Ends                                   FF         SS
=====================================  =========  ==========================================
slice, ten worst of each side          +0.19 to   -2.55 to +1.73 ps (``slice_id[0]``,
                                       +1.62 ps   ``smp_data[43]``)
top (``troute-34``), same              -1.78 to   within 0.02 ps (one end under 30 ps)
                                       +4.70 ps
=====================================  =========  ==========================================

A positive gap is the ECO reading more slack than sign-off. What remains is the two tools'
extraction and delay calculation: sign-off also gives cuts their resistance and keeps the
couplings, and at the top it reads the tree to the top's registers about 8 ps later at SS
with trunk parasitics within 10% of ours. The check allows 5 ps, under the ECO's hold
margins of 7 ps in the slice and 12 ps at the top. It is not the exact agreement that the
issue asked for.

With the ECO reading what sign-off reads, it took 194 hold buffers in the slice and sign-off
hold rose from +0.65 to +2.68 ps at FF. Hold is not closed to the ECO's 7 ps margin: 55
ends stay between 2.68 and 7 ps because their setup slack is below the 15 ps that a buffer
needs at SS (for example ``tap_data[52]``, hold 3.1 ps and setup 14.1 ps in the ECO). These
are port inputs, whose window between setup and hold the slice boundary's budget sets.

Hold correlation closed (``route-26``)
--------------------------------------

The gap that was left came from the extraction itself. With sign-off's own SPEF read
into the ECO's session, in sign-off's order (SPEF, SDC, SPEF again), the ten worst FF
hold ends of ``route-25`` read within 0.11 ps of sign-off. With the ECO's own SPEF, they
read 0.4 to 1.6 ps more. The two SPEFs differ on every net, not only on the trunk. The
router's extraction, given the kit's via resistances as sign-off gives them, still
reads 3 to 4% more capacitance on plain nets:

=====================  ====================  ====================
Net of ``route-25``    router's extraction   sign-off's
=====================  ====================  ====================
``bsd_data[14]``       2.401 fF, 414.5 ohm   2.317 fF, 418.3 ohm
``core_clk``           2.738 fF, 604.7 ohm   2.939 fF, 629.7 ohm
``clknet_0_core_clk``  8.569 fF              8.361 fF
=====================  ====================  ====================

Read from the DEF, the router's extraction gave ``clknet_0_core_clk`` 15.7 fF, since it
takes the trunk rule's width, which sign-off's extractor does not. The router's
extraction therefore fails the step of timing what sign-off times, and the open OpenROAD,
which sign-off extracts with, stands in for it: ``flow/eco_extract.tcl`` writes the
routed database as DEF, ``flow/extract_open.tcl`` extracts it there with the kit's via
resistances from its RC settings and the kit's extraction rules, and the ECO reads the
SPEF back before and after the SDC. The reading order alone moved the port ends by
1.6 ps, since the SDC places the port budgets at the mean clock arrival on the wires it
finds. The final SPEF of both levels is written the same way.

On ``route-26`` against its sign-off timing run, the ten worst hold ends of each side,
for each mode at SS, TT and FF:

==========  ==========================  ====================================
Level       largest gap                 where
==========  ==========================  ====================================
slice       0.16 ps                     ``g_lane[1].u_lane.cond_l1[0]`` (SI), SS
top         0.26 ps                     ``u_slice0/scan_in[19]``, FF
==========  ==========================  ====================================

What remains is the two timers' delay calculation. The hold correlation check now allows
0.5 ps, and a sign-off reading spoiled by 1 ps is refused
(``tests/cases/hold_correlation/signoff_hold_1ps_lower.awk``).

With the ECO reading what sign-off reads, hold closes to the ECO's 7 ps margin in two new
steps, both for ends whose setup slack can't pay for a hold buffer:

- The capture flop takes its SLVT twin, which has the same layout and shorter setup and
  hold times, where both slacks rise and the paths that it launches keep the margin. On
  ``route-25``, ``tap_data[52]`` went from setup 14.3 and hold 2.7 ps to 20.7 and 4.3 ps.
  The setup swaps offer the twin first too. On ``route-26`` the ECO's first round took
  26 flops so, its second round 2 and the setup swaps 44, and the Vt recovery leaves
  these flops alone.
- ``flow/eco_size.tcl`` then tries every other size and Vt of each cell on the hold path of
  each end still under the margin, and keeps the one that most raises the lesser of
  setup slack over 5 ps and hold slack over 7 ps, where no other path's worst slack falls
  below the margins. It took 11 ends from 5.3 to 6.7 ps to 7.4 ps or more, each with one
  buffer taken to BUFx24 (for example ``tap_data[39]``: setup 13.6 to 9.7 ps, hold 5.3 to
  7.9 ps). A larger buffer has a longer delay at light load, and its delay grows less
  from FF to SS than a hold buffer's.

The ECO then read setup +5.0 ps at SS and hold +7.1 ps at FF, and sign-off's timing group
+4.84 ps and +7.03 ps (``sd_data[29]``). The top, with the same steps on ``troute-36`` (still
placed on ``route-25``'s views), read
+7.1 and +12.0 ps in the ECO and +6.30 and +11.84 ps in sign-off: the top's 12 ps margin is
missed by 0.16 ps at ``u_slice0/scan_in[19]``, at the 0.26 ps gap above. The 8 ps by which
sign-off read the top's tree later at SS is gone with the extraction: sign-off's setup at
the top is now 0.8 ps under the ECO's.

Slice clock trunk wire
----------------------

On ``route-23`` 90.01% of the 4,617.05 um of trunk wire lay on M5 and M6. The trunk check
now places every piece of wire off those layers:

===============================================  ===========  ===========
Trunk wire off M5 and M6, um                     route-23     route-24
===============================================  ===========  ===========
at the root, on the net from the port            0.77         0.13
pin access, within 2 um of a pin of the net      199.74       52.45
hops between buffers                             260.69       0.00
on M4 (all places)                               406.97       39.72
share on M5 and M6                               90.01%       98.89%
===============================================  ===========  ===========

The hops were short nets from a branch buffer to its cluster of leaf buffers, all of whose
pins lie within a few gcells. The global router's layer range binds a clock net only
between gcells, so within the pins' gcells the detailed router ran these nets along M3
and M4. ``clknet_5_11__f__008829_``, for example, joins seven leaf buffers within 10 by
18 um and had 12.6 um of hops on M4. Each trunk net is now given the trunk layers for
detailed routing too, apart from the ways into its pins (tools/hooks/trunk_routing.tcl).
At the top the share went from 95.16% to 98.17% with the same change and the rule at legal widths.

Nets across slices
------------------

No top net crosses a slice now, by construction: the slice's abstract blocks M1 to M6 over
its area, and flow/top/route_setup.tcl blocks M7 over each slice before global routing, so
only the power straps lie over a slice. The specification's floorplan section states the
rule. The layout check ``check-crossings`` lists every top signal net with wire over a slice
(length over the slice, whole length, driver and worst slew at SS) and fails above 60 ps.
On ``troute-34`` and ``troute-35`` it lists no net. Its bad input moves the driver of slice
2's ``bsd_data[100]`` under the slice and draws the net as one M7 wire across it: 177.8 um
over the slice and 148.0 ps, refused. ``troute-31`` had no such net either, and the 184 um
net of ``troute-26`` came before the cfg_target flops moved.

The top IR record
-----------------

runs/signoff_top.rst quotes the sign-off command's voltage and current files, which hold
each slice as one node at its centre. The bump pitch and size are now make variables of
``make check-top-ir`` (TOP_BUMP_PITCH, TOP_BUMP_SIZE), and ``make check-top-ir-variants``
runs the 30, 40, 50 and 100 um grids and the feed along every M9 strap. The figures in the
specification's power section and the integration notes come from that target in the clean
build (runs/clean_build.rst), and the figures of earlier hand-edited runs were replaced.
Fed as sign-off feeds it, our check reads 0.865% and 0.877%, where sign-off reads 2.97%,
so the model of the slices accounts for the difference.

What was not checked
--------------------

- The correlation at SS at the top rests on the two ends under 30 ps.
- The 0.1 to 0.26 ps left between the two timers was not traced.
- Whether the top's ECO margin of 12 ps can come down, now that its reading matches
  sign-off's, was not tried.
