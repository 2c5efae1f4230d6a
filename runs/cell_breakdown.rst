Cells by kind in the routed layouts
===================================

The plan estimated about 310,000 cells as placed, 70,000 a slice and 30,000 in the top's
own logic. The routed layouts hold 107,894 cells in the slice and 48,055 in the top, which
makes 479,631 in the engine (four slices and the top). We counted them by kind to see
where the growth from synthesis comes from.

The figures come from ``make size-report`` on the layouts of record, ``route-25`` for the
slice and ``troute-35`` for the top. The clean build of commit 20c1c4b rebuilt their final
DEF, netlist and SPEF byte for byte. The report reads each level's routed database and
every stage database saved beside it, and the whole target took 11 s.

Counting
--------

Each instance belongs to the stage of the first database that holds its name. Its stage,
name and master then give its kind, by the rules in ``scripts/cell_kinds.tcl``. Every
instance of every stage database must match exactly one rule, and the kinds of the routed
database must add up to its instance count, or the report fails. Both levels passed::

    ok    kinds    0 instances of 16 stage databases in no kind or in several
    ok    stages   0 instance names come back after a stage without them
    ok    total    487846 of 487846 instances of 6_final in a kind
    ok    total    252785 of 252785 instances of 6_final in a kind
    ok    parts    4 instances of npa_slice, whose counts come from npa_slice.tsv

The rules rest on these points, taken from the databases and the flow's scripts:

- Logic, flip-flops and clock gates are the synthesized netlist's cells. The scan swap
  after the floorplan gives each scan flop its flop's name, so it keeps its first stage.
- The repairs name their cells alike at every stage (``rebuffer`` for buffers and
  inverters, ``remap`` for rebuilt logic, ``load_slew`` for the slew repair, ``hold`` for
  hold buffers). The stage tells the step apart. Buffers first seen after global
  placement come from the placer's own repair pass, and those first seen after detailed
  placement come from the setup repair that ``flow/place_repair.tcl`` runs there.
- The tree builder's buffers are named ``clkbuf_`` and the top's tap-store buffers
  ``sram_clkbuf_``. We walked the clock network of both routed databases once by hand,
  from ``core_clk`` and ``reg_clk`` through buffers, inverters and clock gates. It met
  these buffers and the clock gates and no other cell. The report does not repeat that
  walk.
- The ECO after routing names its hold buffers ``eco_hold``. Its setup step and the Vt
  recovery only swap masters.
- Tie, tap, end-cap, fill and decap cells and the SRAM macros are listed apart and are
  not counted as the design's cells.

Some kinds cannot be told apart exactly:

- The placer's repair pass serves the slew, load and fan-out limits and the clock period
  at once. The database does not say which buffer was placed for which, so all of them are
  counted as slew and fan-out buffers. The placement log gives only the total area of the
  pass, 30.7% of the cell area in the slice and 73.1% at the top.
- Rebuilt logic takes the place of synthesized cells that setup repair removed, and the
  database does not say which. The slice's synthesized logic fell from 53,945 to 46,910
  cells while 7,875 rebuilt cells came in.
- A cell keeps the kind of the step that made it. Later resizing, Vt swaps and moves do
  not change it.

Figures
-------

Routed cells by kind, from ``build/layout_checks/size_report/cell_breakdown.txt``:

==============================  =========  =========  ==========
Kind                            Slice      Top        Engine
==============================  =========  =========  ==========
Logic from synthesis            46,910     10,625     198,265
Flip-flops                      8,252      6,350      39,358
Clock gates                     1          1          5
Scan output gates and buffers   0          260        260
Port buffers                    203        423        1,235
Slew and fan-out buffers        28,966     22,811     138,675
Setup repair, buffers           14,153     3,561      60,173
Setup repair, rebuilt logic     7,875      168        31,668
Clock tree                      455        642        2,462
Hold buffers                    1,079      3,214      7,530
**Design cells**                107,894    48,055     479,631
Tie cells                       38         34         186
Taps and end caps               6,394      13,099     38,675
Fill cells                      373,502    34,461     1,528,469
Decaps                          0          157,128    157,128
SRAM macros                     18         4          76
==============================  =========  =========  ==========

Of the slew and fan-out buffers, 27,778 in the slice and 20,055 at the top come from
global placement, and the rest from the slew repair after placement and after global
routing. The hold buffers come from the repair after the tree (640 and 1,248), the repair
after global routing (304 and 1,852) and the ECO (135 and 114). The flip-flops are all
scan flops but for the top's 12 reset synchronizer stages. No latch is placed, since the
chains stay within one clock domain.

The sign-off figures of the clean build give 107,932 and 48,089 placed cells, because they
also count the tie cells.

Design cells after each stage:

===============================  =========  =========  ==========
Stage                            Slice      Top        Engine
===============================  =========  =========  ==========
Synthesis (``1_synth``)          62,198     17,160     265,952
Scan stitching (``3_1``)         62,201     17,400     266,204
Global placement (``3_3``)       100,857    43,115     446,543
Slew repair (``3_4``)            102,424    46,300     455,996
Setup repair (``3_5``)           105,144    44,896     465,472
Clock tree and repair (``4_1``)  107,131    45,910     474,434
Global routing (``5_1``)         107,759    47,941     478,977
Detailed routing and ECO         107,894    48,055     479,631
===============================  =========  =========  ==========

Why the count grows
-------------------

Global placement brings most of the growth, 38,656 of the slice's 45,696 added cells and
25,715 of the top's 30,895. Its repair pass buffers nets for the grade's 60 ps data
transition limit and for the clock period. The slew repair after it still found 805 nets
over the limit in the slice and 1,532 at the top. At the top the pass added more cells
than synthesis made (25,276 at that stage). More than a third of the top's synthesized
cells are port and retiming flops whose nets cross the L, and every long net there is
repeated.

Setup repair adds 22,028 cells to the slice (14,153 buffers and inverters and 7,875
rebuilt cells), about 15,000 net of the 7,035 synthesized cells that the slice lost on the
way. It works for the 714 ps cycle under the aging derate. At the top it adds 3,729, most
of them at placement.

Hold repair adds 3,214 buffers at the top against 1,079 in the slice. The top's port and
retiming paths run from flop to flop with little logic between them, while the capture
clock carries about 500 ps of insertion under the derates. The clock tree itself adds 455
buffers in the slice and 642 at the top.

The plan's 70,000 allowed 12.5% over the synthesized slice, and its 30,000 allowed 75%
over the top. The routed slice holds 73% more cells than synthesis made and the top 180%
more, nearly all of them buffers, inverters and rebuilt logic for the transition limit and
the clock period. The clean build proved both routed levels equivalent to the frozen RTL,
so these cells change no function.

Not checked
-----------

- ``make size-report-test`` refuses two spoiled kind maps, one that leaves the port
  buffers out and one that gives every buffer of the tree stage to the tree. Both fail on
  ``kinds`` and ``total``. The ``stages`` and ``parts`` items were not seen to fail on a
  bad input.
- A name that a step removes and gives to a new cell within the same stage would not be
  seen. The ``stages`` item only finds a name that leaves one stage and comes back later.
- The placement and slew repair figures above (area of the placer's pass, nets over the
  limit) are read from the flow's logs beside these databases and were not recomputed.
- Cell area by kind was not counted.
