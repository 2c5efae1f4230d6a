Top closure after the slice's rebuild
=====================================

The top's first whole sign-off run (layout ``troute-18``) failed on data transition, 5 pins
at up to 89.7 ps against 60 ps, and on static IR drop, 4.15% against the top's 1.5% share,
and was stopped during DRC. The project's own slew check also read 43.1 ps of clock
transition at the tap-store SRAM clock buffers against 40 ps. We rebuilt the top on the
closed slice (``route-18``, runs/slice_closure.rst) with the fixes below. Every run read
the top netlist of the frozen RTL (commit 4f43942) and ran on 6 threads; figures are from
the flow's report at SS and FF on extracted parasitics.

Causes and fixes
----------------

Data transition
  The 5 pins were on the fan-out of ``scan_mode``: an INVx1 drove 5.4 fF over a 51 um M5
  wire, 89.7 ps at SS in sign-off. The committed SDCs hold ``scan_mode`` by case analysis,
  and the layout tools then leave every net behind it untimed, slews included, so the
  flow read nothing there. The layout now leaves ``scan_mode`` free, with no path from it
  timed (flow/top_scan_mode_free.sdc), and design repair sees those nets.

Clock transition at the SRAMs
  Two SRAM clock buffers hung on one leaf net, one of them 27 um away. Each SRAM buffer
  now takes a leaf net of its own, and that net's driver is taken one size up.

IR drop
  Sign-off draws each slice's current at single points: its voltage file holds one node
  for ``u_slice2`` at the slice's centre, and currents of 5 to 8 mA converge along the
  slice's M6 pins and the top's M8 straps to the column through that centre. The
  project's own check (``make check-top-ir``) spreads each slice's power over its M6 pins
  in 5.4 um pieces, so that it enters over every V6 cut as in the part. On ``troute-18``,
  with each slice at 118 mW, it read 1.08% on VDD, the worst over the top strip above
  ``u_slice3``, where the last VDD strap on M8 stood 20 um below the die's edge. M8 and M9
  carry no signals, so their straps now stand every 10 um instead of 20 um.

Port paths
  Freed by the slice's rebuild, the placement moved the flop that takes ``smp_valid`` into
  the top region, 286 um from its pin (-43.9 ps, ``troute-19``), and the ends of two own
  scan chains far from their pins (-34.7 ps). Held in the west strip beside the pins, the
  sample port flops took seven hold buffers an input (210 ps at SS) and missed setup by
  3 ps (``troute-20``, ``troute-21``): at the top an input's window between the derated
  setup and hold checks is narrow, since both carry the derates over some 500 ps of
  insertion. The sample port flops now sit along the backbone, the soft-decision control
  flops join the soft-decision port flops, own scan pins take the nearest of three edge
  stretches, the hold margin after the tree is 6 ps instead of 15 ps, and the post-route
  hold ECO of the slice runs at the top with a margin of 6 ps.

Scan outputs
  Flat timing of ``troute-23`` (the project's check, both levels' netlists and parasitics)
  found functional-mode scan outputs short of their 50% port budget by up to 29.6 ps:
  chain ends in slice 2 and by the tap store, and a scan output carries the derates over
  the whole insertion. After the top's chains are stitched, each scan_out port is now
  driven by an AND with ``scan_mode`` and a BUFx4 (flow/top_scan_stitch.tcl), so that it
  holds 0 in the functional mode. Both cells are kept from repair, which otherwise rebuilt
  a gate into other logic (``troute-24``), and both stand by the pin, since placed by the
  chain's end they drove up to 300 um at 135 ps (``troute-25``). The net from a slice's
  scan output to its gate kept the port's name, and sign-off's equivalence check then
  read a loop through every scan output (``troute-28``), so it is renamed.

Wire across a slice
  In ``troute-26`` one net ran 184 um on M7 across slice 2, where no row can take a
  repeater, and ended at 67.1 ps: slice 2's target-set flop stood in the strip under the
  notch and drove the slice's east pin through an inverter that placement put in the south
  strip. Routing the net again at double width changed nothing (``troute-27``). Double
  width is no legal width in the width table of M7, as the slice's routing record found for
  M5 and M6, so the router wrote the rule's wires as taper, with neither its width nor its
  spacing (DRT-9922, TAPER). Slice 2's ``cfg_target`` flops now sit with its landing stages
  in the east strip, and since ``troute-32`` M7 is blocked over every slice
  (runs/closure_margins.rst).

Runs
----

==========  ====================================================  ===========  ==========
Run         Change                                                Setup SS     Hold FF
==========  ====================================================  ===========  ==========
troute-19   routed slice views, scan_mode free, SRAM clock feeds  -43.6 ps     +5.0 ps
troute-20   sample port flops in the west strip; notch scan pins  -23.6 ps     +13.3 ps
troute-21   hold margin 6 ps, post-route hold ECO                 -27.9 ps     +6.7 ps
troute-22   port flops by the backbone, three edge stretches      -252.6 ps    +6.0 ps
troute-23   ECO buffer by a block's pin, not its centre           +3.5 ps      +6.0 ps
troute-24   scan outputs gated by scan_mode                       +23.9 ps     +6.9 ps
troute-25   gates kept from repair                                +17.5 ps     +6.8 ps
troute-26   gates moved by their pins                             +7.6 ps      +6.4 ps
troute-27   slew ECO at double width (no effect)                  +7.6 ps      +6.4 ps
troute-28   port buffers; slice 2 target-set flops east           +8.1 ps      +6.8 ps
troute-29   chain-end nets renamed; layout as troute-28           +8.1 ps      +6.8 ps
==========  ====================================================  ===========  ==========

``troute-22`` shows a fault of the ECO: it placed the hold buffers for the slices' scan
inputs at the slices' centres, and legalization moved them far away (414 ps of
transition). ``troute-29`` is the top's layout.

=============================  ==============  ===========  ===========
Figure                         Limit           troute-18    troute-29
=============================  ==============  ===========  ===========
Setup WNS, SS                  0               +6.1 ps      +8.1 ps
Hold WNS, FF                   0               +9.7 ps      +6.8 ps
Clock transition               40 ps           43.1 ps      34.7 ps
Data transition (flow)         60 ps           57.0 ps      51.1 ps
=============================  ==============  ===========  ===========

Not done or not checked
-----------------------

- The port flops' placement regions were set from these runs, not from a derivation of
  the input window between the derated setup and hold checks.
- The project's slew check reads the committed SDCs, where the layout tool leaves nets
  behind case analysis untimed and reports no slew for them. It would not have seen the
  ``scan_mode`` fan-out either; sign-off did.
- A net across a slice can still be given a route with no room for repeaters; nothing in
  the flow prevents it.
