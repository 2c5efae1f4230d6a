First synthesis
===============

We synthesized both levels on 2026-12-23 from the RTL of commit d9059cc, with the grade
set-up, the functional constraints and the synthesis settings described in tools/. Each level was built flat, the top with ``npa_slice`` as a black box.
Only the slow corner (SS, 0.63 V, 100 C) was read, with LVT, RVT and SLVT mixed freely.

Commands::

    tclsh grade/setup.tcl build/grade
    make synth-slice synth-top

Results
-------

Slack is given two ways. The layout estimate is the synthesis tool's own figure, with
wires from a rough placement and a clock tree behind the clock gates. The timing report
uses ideal clocks and wires by fan-out alone, before any repair, and reads more pessimistic.
Neither includes scan, which adds one SDFH per flop after the floorplan.

=====================  ===========  ===========
Figure                 npa_slice    npa_top
=====================  ===========  ===========
Standard cells         61,466       17,219
Sequential cells       8,197        6,257
LVT cells              14,356       575
RVT cells              33,154       16,290
SLVT cells (share)     13,956 (23%) 354 (2%)
Macros                 18           4
Cell area, um2         14,333       5,480
Worst slack, estimate  -58 ps       +1 ps
Worst slack, report    -223 ps      -22 ps
TNS, report            -103,499 ps  -73 ps
Run time (4 threads)   7 s          2 s
=====================  ===========  ===========

The top's count is its own logic, without the four slices. The slice count is about 12%
under the planned 70,000 cells per slice, so the count itself gives no reason to move
``LANES`` from 4. Scan, the clock tree, repair and hold buffers will add to it.

Worst paths
-----------

In the slice every failing endpoint is in the accumulator's first stage
(``u_acc.merged_a1``), which sums the gradients of all lanes that hit one condition. The
worst path by the estimate runs from a lane's condition register (``g_lane[2].u_lane.out_cond[3]``)
through the condition compare, a fan-out of 13 and a chain of full adders to
``u_acc.merged_a1[1][2][23]``, and arrives at 750 ps against 692 ps. The log lines are kept in
tools/ with the synthesis script.

This has to be fixed in the RTL of ``npa_acc``, for example by registering the per-lane
condition match in the lanes' last stage, because no synthesis setting closes it. A build
with a longer search gave no better netlist. The slice's outputs follow at -16 ps by the
estimate, which counts a port buffer and the 5 fF load.

At the top the worst paths run from the retimed update bus (``upd_retime_data``) into the pair
sums of ``npa_avg`` (``u_avg.pair_value``), at +1 ps by the estimate and -22 ps in the report.

Clock latency in the estimate
-----------------------------

The first build charged the full depth of the estimated clock tree to every port path,
although sign-off counts port delays from the tree's mean arrival. We now give the clocks
1 ps of latency after reading the constraints, which leaves only the extra depth behind clock
gates in the estimate. The estimate improved, while the report, which ignores the tree, moved
the other way with the different mapping. On the same RTL:

========================  ==================  ==================
npa_slice                 without latency     with 1 ps latency
========================  ==================  ==================
Worst slack               -107 ps             -58 ps
Worst output path         -67 ps              -16 ps
Worst slack, report       -181 ps             -223 ps
Standard cells            60,152              61,466
SLVT share                18%                 23%
========================  ==================  ==================

Constraints
-----------

Sign-off's early run (sdc, constrained and exceptions, in func and shift) passed on both
netlists. For the top the slice was given a timing view written from its synthesized
netlist, so that the paths into and out of the slices were judged too.

Not checked
-----------

- No equivalence check was run on these netlists.
- The fakeram timing comes from its typical-only view, derated by 10% and 4% aging, so
  every figure on a macro path is an estimate.
- Hold was not looked at, since synthesis times setup only.

Second synthesis
================

The first run's accumulator path was mended in the RTL (commit ea60c13). The lanes now give
a position's valid and condition one cycle before its gradients, so the accumulator
registers the lane-pair match flags and the per-condition select in a stage of their own
(A0), and A1 is a single carry-save sum of up to four gradients. In the top, the four
slices' update values are summed in carry-save form before the 42-bit add. No latency
moved: the testbench still measures a start latency of 9 cycles and a commit of 52.

=====================  ===========  ===========  ===========  ===========
Figure                 slice, 1st   slice, 2nd   top, 1st     top, 2nd
=====================  ===========  ===========  ===========  ===========
Standard cells         61,466       62,198       17,219       16,816
Sequential cells       8,197        8,252        6,257        6,260
SLVT share             22.7%        20.6%        2.1%         1.7%
Worst slack, estimate  -58 ps       +1 ps        +1 ps        +2 ps
Worst slack, report    -223 ps      -181 ps      -22.4 ps     -4.7 ps
=====================  ===========  ===========  ===========  ===========

Synthesis stops improving a path once the estimate meets the clock, so the +1 ps is no
measure of margin. Synthesized at shorter periods, the new slice still met the estimate at
634 ps, where the old one missed 674 ps by 101 ps. The worst paths by the estimate are now
inside the lane (L1 to L2 sums and the L4 error products), and the A2 loop, which cannot be
pipelined, is next at -87 ps with ideal wires.
