Slice outline at 62% and the L that follows
===========================================

The layouts up to ``route-19`` and ``troute-29`` kept the 181.98 um slice, at 58.3%
routed utilization. The specification derives the slice from 62% (Floorplan, Slice
outline), so we rebuilt both levels on the derived outline. All runs read the netlists of
the frozen RTL (commit 4f43942) and ran the layout flow on 6 threads. Figures are from the
flow's own report (``6_route_figures.rpt``) unless a line names the sign-off command or
one of the project's checks.

The slice at 176.58 um
----------------------

``route-20`` used the outline stated at RTL freeze, 176.58 um. The cell area grew by
250 um\ :sup:`2` in the denser placement, to 19,101 um\ :sup:`2`, which is 62.8% of the
core and over the 62% target. Setup missed by 5.7 ps on update bus outputs::

    eco:   setup -5.7 ps: upd_payload[32]$_DFFE_PP_/QN to upd_data[32]

We derived the outline again from the measured area: 19,101 / 0.62 gives a core of
175.52 um, 651 rows or 175.77 um, and a slice of 177.93 um.

The slice at 177.93 um
----------------------

``route-21`` held 61.7%. Setup missed by 3.1 ps on a sample input. The path from the pin
runs through three buffers from timing repair, the last an RVT BUFx2 of 47.8 ps, into a
flop whose leaf sits 46 ps ahead of the port's reference register::

    bsmp_data[23] (in)                             749.4
    rebuffer949/Y (BUFx2_ASAP7_75t_R)      47.8    847.9
    smp_data[23]$_DFF_P_/D                         850.1
    slack (VIOLATED)                                -2.5

The ECO after detailed routing gained a setup step (flow/eco_setup.tcl). For each end
under 5 ps of setup slack it takes the cells of the worst path, one at a time, to their
SLVT twins, which have the same layout, and keeps a swap only if it raises the lesser of
the end's setup slack and its hold slack. The hold ECO's setup reserve went from 24 to
15 ps, so that ends it had skipped get their buffer and the setup step restores their
setup slack.

``route-22`` met timing in the ECO's own session (+5.0 ps) but read -3.0 ps in the final
report, on an accumulator path that the ECO had not seen::

    u_acc.merged_a1[3][2][11]$_DFF_P_/QN to u_acc.g_cond[8].g_value[2].total[39]$_SDFFE_PP0P_/D

The ECO timed the layout with scan_en free, as the flow does, while the final report and
sign-off hold scan_en at 0. The same path read 11.6 ps with scan_en free and -3.0 ps with
it held, through three MAJ and FA arcs. The ECO now runs its hold step a second time under
the functional constraints that sign-off reads, and keeps those constraints for the setup
step and the Vt recovery.

``route-23`` is the slice of record. The whole sign-off run with ``--record``
(runs/signoff_slice.rst) gave SIGNOFF PASS.

==================  ==========  ==========  ==========  ==========
Figure              route-19    route-21    route-23    sign-off,
                                                        route-23
==================  ==========  ==========  ==========  ==========
Slice side, um      181.98      177.93      177.93
Utilization         58.3%       61.7%       61.7%       61.7%
Setup, SS           +0.7 ps     -3.1 ps     +5.0 ps     +5.1 ps
Hold, FF            +5.5 ps     +2.6 ps     +5.1 ps     +0.65 ps
Cells               106,059     107,814     107,843
SLVT share          34.0%       33.4%       33.5%
==================  ==========  ==========  ==========  ==========

Sign-off's worst hold end is a scan input into a chain's first flop
(``scan_in[21]`` to ``u_bufrd.win_smp_word[5]``, +0.65 ps at FF). The ECO read 6.8 ps
there and left it, because a buffer would have taken its setup slack under the reserve.

The top on the new slice
------------------------

The top's L follows from the slice: 604.58 by 377.86 um, with the notch from x = 362.75
and y = 207.82 um (specification, Floorplan, Top outline). Every script finds the slices,
strips and regions from the outline, so only the two outlines in the settings changed.

``troute-30`` routed clean with +16.5 ps of setup and +6.2 ps of hold at FF, but the
project's flat timing read -3.3 ps of hold at FF on one of the top's own scan inputs::

    scan_in[127] to u_sd_in.retime_data[287]$_DFF_P_/SI    -3.3 ps

A fresh session of the top alone read +1.0 ps on that end, against 6.2 ps in the ECO's
session, the same gap of about 5 ps that ``troute-29`` showed between the flow (6.8 ps)
and sign-off (1.9 ps). The top's ECO now also runs a second hold round under the
functional constraints, with a margin of 12 ps.

================  ==========  ==========  ==========
Figure            troute-29   troute-30   troute-31
================  ==========  ==========  ==========
Setup, SS         +8.1 ps     +16.5 ps    +12.3 ps
Hold, FF          +6.8 ps     +6.2 ps     +12.0 ps
Flat setup, SS    +6.3 ps     +5.6 ps     +5.6 ps
Flat hold, FF     +1.0 ps     -3.3 ps     +2.3 ps
Router DRC        0           0           0
================  ==========  ==========  ==========

``troute-31`` added 65 hold buffers in the second round and is the top of record.

The top's IR drop with bumps
----------------------------

The project's IR check of the top first fed each net over all of the top's M9 straps,
which stand for a bump at every strap. The bump plan of the integration notes had 13 sites
on a 100 um grid, which read over 13% and 25% on ``troute-31``, and finer grids of 16 um
bumps read less. Those figures came from hand-edited runs of the check, which were not
kept, so they are replaced here by the runs of ``make check-top-ir-variants`` in the clean
build of commit 20c1c4b (``troute-35``, runs/clean_build.rst), VDD and VSS alternating:

==========================  ==========  ==========
Feed                        VDD drop    VSS drop
==========================  ==========  ==========
100 um, 8 bumps a rail      12.05%      17.76%
50 um                       2.09%       2.42%
40 um                       1.30%       1.65%
30 um                       1.02%       1.04%
every M9 strap              0.87%       0.88%
==========================  ==========  ==========

The check places the bumps itself (16 um every 30 um, make variables ``TOP_BUMP_PITCH``
and ``TOP_BUMP_SIZE``), and the integration notes ask the chip for that grid or a denser
one. A bad input with the 100 um grid fails it.

Not checked
-----------

- The reason why the ECO's session reads about 5 ps more hold slack than a fresh session
  on the same database and SDC was not found. The wider margin covers it at the top; the
  slice's port ends have no room for it.
- The 100, 50 and 40 um figures come from runs of the check with its sources edited by
  hand, which are not kept.
- The slice's trunk wire share is 90.0% on M5 and M6, exactly the limit (``route-23``,
  make check-trunks).
