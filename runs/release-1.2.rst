Release 1.2
===========

Release 1.2 closes release 1.1's two margin gaps at their cause and takes back cell area
after routing. It comes from one clean build: ``make signoff`` from an empty build/ in a
fresh clone of commit af04027, at the pinned thread counts (layout flow 6, sign-off ``-j
4``), on 2026-12-26, started at 03:44. The same checkout then ran both levels' ``--release``
runs, the hand-off views and their read-back, the size report, the pictures and the
hand-off reports. Commits after af04027 change records and documents only.

What changed since release 1.1 (runs/recovery.rst):

- Port budgets count from a reference register that both timers choose alike: of the
  registers within 1 ps of the clock's mean arrival at the corner, the one whose name sorts
  first (``constraints/port_reference.tcl``, commit 202e603). Setup counts from the
  slowest corner of a session and hold from the fastest, and each session prints how far
  the nearest register stands from the band's edge.
- The ECO and the hold correlation check time each corner in a mode of their own, as
  sign-off does (202e603), and the ECO aims 0.1 ps past its margins for what the two timers
  still differ by (commit 04a94cb).
- The top's functional SDC declares the reset pins' paths to the flops' data pins false
  for setup: they run through the reset synchronizers' test bypass, which scan_mode = 0
  switches off (202e603, from the second margin candidate).
- The ECO takes cells with far more setup slack than their size needs to a smaller size
  between its two rounds, judges them again on the new wires, and the Vt recovery keeps
  each net at or under 50 ps of transition; both levels' ECOs stop on any slew violation
  (commits b86702f and af04027).

Verdicts
--------

The clean build's runs, as they ended::

    SIGNOFF OPEN npa_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN npa_top (not signed off): 26 passed; open: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The release runs on the same build (``signoff run --release -j 8``, each in a folder of
its own, one after the other)::

    SIGNOFF FAIL npa_top (not signed off): 27 passed; failed: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL npa_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every other bar passed. The top's fails are its two ``tool:`` IR rows, ``levels`` (the
slice's own run is OPEN on its goals) and its two goals (48,039 cells, 519.26 mW); the
slice's are its two goals (107,812 cells, 118.59 mW). ``record`` compared 20 and 18 of the
clean build's figures and passed at both levels, and both runs read the GDS that the
hand-off carries (runs/release-1.2/, excerpts written by ``scripts/handoff_reports.py``
from the release runs).

The top's two ``tool:`` rows, tried again on this build::

    OPEN  ir           0 of 2 items passed, 868 s
            fail drop/VDD: 2.954 % (at most 1.5), 20.7 mV at u_slice1 (286.917, 93.404)
            fail drop/VSS: 2.9611 % (at most 1.5), 20.7 mV at u_slice1 (286.917, 93.02)

They stay in signoff/pending: sign-off's IR step draws each slice's current at one node at
the slice's centre (runs/signoff_top.rst). The goals stay there too, with this build's
figures. Excerpts of the two release runs are in runs/release-1.2/.

Before and after
----------------

Release 1.1 is the clean build of bdbc596 (runs/release-1.1.rst); release 1.2 the clean
build of af04027. Sign-off's figures, but for the cells by kind, which come from ``make
size-report``.

======================================  ====================  ====================  ====================  ====================
Figure                                  slice 1.1             slice 1.2             top 1.1               top 1.2
======================================  ====================  ====================  ====================  ====================
setup at SS                             +4.840 ps             +5.080 ps             +6.194 ps             +5.316 ps
hold at FF                              +7.027 ps             +7.065 ps             +11.931 ps            +12.219 ps
power at the workload                   119.16 mW             118.59 mW             522.12 mW             519.26 mW
leakage                                 2.790 mW              2.774 mW              0.639 mW              0.629 mW
placed cells                            107,960               107,812               46,768                48,039
cell area                               12,559.6 um2          12,193.0 um2          6,025.9 um2           5,644.1 um2
utilization (project check)             61.71%                60.53%                no limit              no limit
SLVT share, routed                      33.6%                 34.0%                 13.0%                 17.1%
IR drop                                 0.322%                0.322%                2.976% (``tool:``)    2.961% (``tool:``)
project's top IR, VDD and VSS           (slice in the top)    (slice in the top)    0.900%, 0.925%        0.891%, 0.936%
design cells (size report)              107,922               107,774               46,734                48,005
slew and fan-out buffers (size report)  28,966                28,520                22,267                21,394
setup repair, buffers and rebuilt       22,028                22,237                4,172                 5,396
hold buffers (size report)              1,107                 1,050                 2,247                 3,183
======================================  ====================  ====================  ====================  ====================

For the whole engine: flat timing read +3.6 ps of setup at SS and +7.9 ps of hold at FF
in release 1.1, +5.2 and +7.2 ps in release 1.2; the engine held 478,422 and 479,101
design cells; ``make signoff`` took 2 h 53 min and 2 h 18 min.

The slice's cells take 366.6 um2 less (2.9%) and the top's 381.8 um2 less (6.3%); the area
step took back 456.14 and 485.70 um2 against what the ECO's first round left. Power fell by
0.58 mW in the slice and 2.87 mW at the top (0.5% each), leakage by 0.6% and 1.6%. The
top places 1,271 more cells than in release 1.1: its repair after the tree took another
course under the new port budgets and the new slice views (the third candidate's top placed
46,592). ``make signoff`` of release 1.1 ran beside other work of its session; this one ran
beside the area step's scratch runs for its first 11 minutes.

The ECO on this build
---------------------

==========================================  ==========================  ==========================
Step                                        npa_slice                   npa_top
==========================================  ==========================  ==========================
first round: hold buffers                   94                          0
area step: cells taken smaller, trials      17,383 of 19,606, 25,996    14,964 of 15,484, 18,824
back to their old size on the new wires     179, 22, 1 (three passes)   136, 7 (two passes)
kept smaller, area taken back               17,181, 456.14 um2          14,821, 485.70 um2
second round: hold buffers                  9                           143
setup swaps to SLVT                         50                          19
Vt recovery                                 1,899 to LVT, 70 kept for   (no Vt step)
                                            their transition
slew violations at the ECO's end            0                           0
ECO's end, setup and hold                   +5.1 ps, +7.1 ps            +5.2 ps, +12.2 ps
==========================================  ==========================  ==========================

Project checks
--------------

``make signoff`` ran the project's checks on the same build, and every one passed:

======================================  ==================================================
Check                                   Result
======================================  ==================================================
four-state reset                        control outputs known for 400 cycles at both levels
scan shift                              28 of 28 and 130 of 130 scan inputs shift
SLVT share, routed                      slice 34.0%, top 17.1% (at most 35%)
floorplan                               every item ok at both levels, the tap store's
                                        four macros by the notch corner
trunk layers                            slice 98.91% on M5-M6, top 98.33% on M6-M7
transition at SS                        clock 34.4 and 39.2 ps, data 57.1 and 50.2 ps
skew and insertion at SS                13.8 ps in a slice, 49.2 ps across the hierarchy,
                                        insertion 544.0 ps
flat timing                             setup +5.2 ps at SS, hold +7.2 ps at FF
utilization and channels                60.53%; 9.99, 9.99 and 11.99 um
nets over the slices                    none
top IR, 16 um bumps every 30 um         VDD 0.891%, VSS 0.936%; along every M9 strap
                                        0.732% and 0.763%; 40 um VSS 1.641% (fails, as
                                        the notes say), bad inputs refused
hold and setup correlation              slice 0.06 and 0.05 ps, top 0.06 and 0.11 ps (at
                                        most 0.5 ps); the spoiled readings refused
equivalence                             EQUIVALENT at both levels
======================================  ==================================================

At the same commit, on the same build, after ``make signoff``:

======================================  ==================================================
Check                                   Result
======================================  ==================================================
hand-off views                          ``make handoff-views`` in 5 min 25 s; each SDC gives the
                                        source constraints' slack on the 100 worst
                                        endpoints, largest difference 0.000000 ps, in both
                                        modes at both levels
read-back (``check-handoff``)           every item ok at both levels: netlist, SPEF, LEF,
                                        Liberty at three corners, all six SDCs of each
                                        level, DEF, database and GDS
truncated SPEF (``-test``)              refused: 56,024 drivers of loaded nets unannotated
abstract (``views-test``)               every signal pin reaches the outline; a pin 0.1 um
                                        inside is refused
pin access (``check-pin-access``)       87 pins of the block routed from a chip with no
                                        violation
size report                             107,774 and 48,005 design cells, 479,101 in the
                                        engine; both bad kind lists refused
hand-off reports                        each level's GDS is the file that its sign-off run
                                        read, by the hash that the run recorded (below); a
                                        GDS with one byte more is refused
pictures                                runs/npa_slice_placed.png, npa_slice_routed.png,
                                        npa_top_placed.png, npa_top_routed.png
======================================  ==================================================

The hand-off's SHA256 of each GDS::

    9b793a42eac62cb2f8ed321149ac4cea14e86cab9e3a799fe227480868edff3f  npa_slice/npa_slice.gds
    5d70bd4487fbd361d7ab1f50c7ccc1f7daf025f1d4d6b5ad01f5408f6d388780  npa_top/npa_top.gds

Wall times
----------

=====================================================  ============
Run                                                    Wall time
=====================================================  ============
``make signoff``, clean build of af04027               2 h 18 min
release run, ``npa_top`` (``-j 8``)                    47 min
release run, ``npa_slice`` (``-j 8``)                  19 min
``make handoff-views``                                 5 min 25 s
read-back, pin access, size report and their tests     2 min 27 s
pictures                                               46 s
=====================================================  ============

The hand-off views ran beside the top's release run. ``.ci/run`` from a fresh clone of
a86ec46 (af04027 with records) with an empty HOME passed here in 37 min 24 s, beside the
top's release run; its routed layouts are the clean build's.

What was not run or not checked
-------------------------------

- Sign-off's IR step on the top, as said above: its two ``tool:`` rows fail the top's
  release run, and the project's check stands in.
- The recovery's goals (runs/recovery.rst).
- CI has not run on the commits that record this release on the CI machine when this
  record was written. The previous landing's CI failed when that machine's disk filled.
