Slice closure: static IR drop and hold after routing
=====================================================

The first whole sign-off run of the slice (runs/signoff_first.rst, layout ``route-13r``)
failed on static IR drop, 1.01% on VDD and 0.98% on VSS against the slice's 0.5% share,
and on hold at FF by 0.8 ps on one input port end. We mended both in the slice's scripts
and rebuilt it from synthesis. All runs read the slice netlist of the frozen RTL (commit
4f43942) and ran the layout flow on 6 threads (``FLOW_CORES``); figures are from the flow's
own report (``6_route_figures.rpt``) unless a line names the sign-off command.

IR drop
-------

Sign-off's drop map of ``route-13r`` put every node over 3.5 mV in the top rows of the
SRAM pin channels and in a few open rows, each time at a clock leaf buffer. Along the worst
row the drop fell linearly from 7.09 mV at ``clkbuf_leaf_59_core_clk`` to 2.17 mV at the
nearest M2-M5 via stack, 4.5 um away::

    clkbuf_leaf_59_core_clk 121.2300 7.09
    FILLER_152_2286         124.5780 3.30
    load_slew50275          125.6580 2.17   (via stack at x = 125.772)

At sign-off's sheet resistances (M1 1.268 and M2 0.832 ohm per square) the two 18 nm
rails in parallel take about 28 ohm per um, so the 39 uA of one BUFx12f leaf buffer
drops about 1.1 mV per um of rail. The rails, not the straps, set the drop. The M5 straps
now stand every 1.8 um instead of 5.4 um, which puts every cell within 0.9 um of a via
stack in open rows and within about 1.5 um at the channel ends, where the rows stop
1.08 um short of the macros.

Hold after routing
------------------

The repair after the tree reads port budgets from the tree's mean arrival on placement
parasitics. After routing the mean moves by a few ps, and sign-off's fast corner reads
minimum RC, so input port ends with a few ps of hold slack in the flow missed in sign-off.
A hold ECO now runs after detailed routing (flow/eco_hold.tcl, settings in
flow/slice/eco.mk). It extracts the routed wires, reads the SDC again on them, puts an
SLVT BUFx2 ahead of each end with less than 7 ps of hold slack whose setup slack exceeds
24 ps, moves only the new cells and routes only their nets again. The routed database
before the ECO is kept as ``5_2_route_pre_eco.odb``.

SLVT share
----------

The project's Vt check then read 37,796 SLVT of 106,059 cells in ``route-18``, 35.6%
against the grade's 35%. After the hold ECO a Vt recovery (flow/eco_vt.tcl) takes SLVT
cells off the clock tree whose worst path has over 60 ps of setup slack to their LVT twin,
which differs only in its implant, until 34% of the cells are SLVT. No wire moves::

    eco: vt: 37796 SLVT of 106059 cells, 14056 with over 60 ps of setup slack; 1736 taken to LVT for 34.0%
    eco: after the Vt recovery, slow corner: setup 0.7 ps, hold 19.1 ps
    eco: after the Vt recovery, fast corner: setup 79.9 ps, hold 5.5 ps

Runs
----

=========  =====================================================  ==========  ==========  ===========================================
Run        Change                                                 Setup SS    Hold FF     Result
=========  =====================================================  ==========  ==========  ===========================================
route-15   hold margin 8 ps in place of 4                         -0.3 ps     -1.1 ps     dropped: the repair stopped short
route-16   M5 every 1.8 um; ECO at 3 ps with an RVT BUFx2         -4.2 ps     +5.5 ps     dropped: see below
route-17   ECO reads the wires first, SLVT BUFx2, reserve 30 ps   +0.7 ps     +2.1 ps     sign-off: hold FF -2.0 ps on 3 ends
route-18   ECO margin 7 ps, setup reserve 24 ps                   +0.7 ps     +5.5 ps     SIGNOFF PASS; SLVT 35.6%
route-19   Vt recovery to 34% SLVT                                +0.7 ps     +5.5 ps     SLVT 34.0%; see runs/signoff_slice.rst
=========  =====================================================  ==========  ==========  ===========================================

In ``route-16`` the ECO read the SDC before the extracted wires were loaded, so it placed
the port budgets at a mean arrival of unrouted wires, and its RVT BUFx2 took 30 to 34 ps at
SS on scan inputs whose setup slack was 30 ps. The ECO of ``route-17`` mended four ends
and skipped two for want of setup slack; sign-off then found three ends between 2.1 and
4 ps in the flow that missed by up to 2.0 ps, all input ports (``cfg_data[5]`` to
``tap_data[5]``). The SLVT BUFx2 added 9 ps at FF and 17 to 19 ps at SS there. In
``route-18`` the ECO buffered 19 of 24 ends under 7 ps and skipped five whose setup slack
was under 24 ps::

    eco: routed, fast corner: setup 79.9 ps, hold 0.5 ps
    eco: 24 ends below 7 ps of hold slack
    eco: 19 buffers added; 38 nets routed again
    eco: after the ECO, fast corner: setup 79.9 ps, hold 5.5 ps

Result
------

``route-19``, which is ``route-18`` with the Vt recovery, is the slice's layout, and the
sign-off command's whole run on it gives SIGNOFF PASS (runs/signoff_slice.rst): 1.6 ps of
setup and 0.5 ps of hold slack in the worst items, and 0.32% of static drop on VDD
(2.23 mV) and 0.29% on VSS against 0.5%.

=============================  =================  ===========  ===========
Figure                         Limit              route-13r    route-18/19
=============================  =================  ===========  ===========
Setup WNS, SS (flow)           0                  +1.1 ps      +0.7 ps
Hold WNS, FF (flow)            0                  +0.9 ps      +5.5 ps
Setup / hold, sign-off         0                  +0.5 / -0.8  +1.6 / +0.5
IR drop VDD / VSS, sign-off    0.5%               1.01 / 0.98  0.32 / 0.29
Clock transition (flow)        40 ps              38.7 ps      39.4 ps
Data transition (flow)         60 ps              57.5 ps      57.8 ps
Standard cells                 plan 70,000        109,615      106,059
Utilization                    62%                58.9%        58.3%
SLVT share (project check)     35%                34.8%        35.6 / 34.0%
=============================  =================  ===========  ===========

Not done or not checked
-----------------------

- Setup slack is thin, 0.7 ps in the flow and 1.6 ps in sign-off, and hold at FF is 0.5 ps
  in sign-off. The ECO mends hold only. Five ends were left unbuffered because their
  setup slack was under 24 ps; they pass sign-off with little to spare.
- M5 now carries three times as many supply straps, which the router absorbed at this
  utilization (global route left 15 tracks of overflow on 15 edges, which detailed
  routing cleared).
- The SRAMs' timing model is typical-only, so every figure on their paths is an estimate.
