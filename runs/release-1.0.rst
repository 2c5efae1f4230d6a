Release 1.0
===========

Release 1.0 hands the engine to chip integration from one clean build. The layouts are
those of the clean build of commit 20c1c4b (runs/clean_build.rst): ``make signoff`` from an
empty build/, which rebuilt ``route-25`` (slice) and ``troute-35`` (top) byte for byte.
Nothing that feeds a layout changed after that commit. The later commits changed the
abstract's post-processing (pin corridors and the Pad layer in ``flow/views.tcl``), the
hand-off targets, the reports, the checks and their tests, and the documents.

In the same checkout, moved to commit 07dc437, we then ran on that build:

- ``signoff run signoff/npa_slice.toml --release -j 4`` and then the same for
  ``npa_top``, with signoff 1.6d;
- ``make handoff-views``, which found every layout stage up to date, rewrote the final
  SPEF with the same content and wrote the views;
- ``make handoff-reports check-handoff check-handoff-test views-test size-report
  size-report-test check-hold-correlation check-hold-correlation-test check-top-ir``.

The release commit, 48cd955, adds only this record, the README and the runs table to
commit 07dc437.

Verdicts
--------

Each level's release run, as it ended::

    SIGNOFF PASS npa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL npa_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` nothing may be open, so the top's two ``tool:`` rows fail it::

    FAIL  ir           0 of 2 items passed, 1174 s
            fail drop/VDD: 2.9676 % (at most 1.5), 20.8 mV at u_slice1 (286.917, 93.404) [open: tool: ...]
            fail drop/VSS: 2.9749 % (at most 1.5), 20.8 mV at u_slice1 (286.917, 93.02) [open: tool: ...]

The rows stay in signoff/pending. Sign-off's IR step draws each slice's current at one node
at the slice's centre, and 1.6d reads the same as the version before it
(runs/signoff_top.rst). The top's ``levels`` check passed on the slice's release run
(``build/signoff/npa_slice/report.json says PASS``).

The short excerpts of both runs' reports that ``make handoff`` puts beside the views were
written by ``scripts/handoff_reports.py`` and are committed as
runs/release-1.0/npa_slice_signoff.txt and runs/release-1.0/npa_top_signoff.txt.

Sign-off figures
----------------

Every figure equals the clean build's, and the ``record`` check passed at both levels
(18 of 18 and 20 of 20 items).

=======================  =====================================  =====================================
Figure                   npa_slice                              npa_top
=======================  =====================================  =====================================
setup at SS              +5.26 ps (``cfg_target[21]`` to        +5.47 ps (``sd_data[71]`` to
                         ``target[21]``)                        ``u_sd_in.port_data[71]``)
hold at FF               +2.68 ps (``cfg_data[52]`` to          +11.25 ps
                         ``tap_data[52]``)
power at the workload    119.13 mW                              522.51 mW
IR drop                  0.322% (2.26 mV)                       2.97% (``tool:`` rows, failing)
mutants, control         93.3%, 95.0%                           93.3%, 95.0%
lines, branches          100%, 100%                             100%, 100%
DRC, LVS                 clean, pass                            clean, pass
placed cells             107,932                                48,089
die area                 31,659 um2 (goal at most 31,700)       228,447 um2 (goal at most 228,500)
=======================  =====================================  =====================================

Project checks
--------------

The project's checks of ``make signoff`` ran in the clean build of commit 20c1c4b and all
passed (runs/clean_build.rst): four-state reset, scan shift, SLVT share (33.5% and 15.9%),
floorplan, trunk layers (98.89% and 97.72%) and widths, transition (clock 33.5 and 34.8 ps,
data 57.5 and 56.5 ps), skew and insertion (25.5 ps, 61.5 ps, 547.4 ps), flat timing
(+11.5 ps setup, +8.0 ps hold), utilization and channels (61.69%; 9.99, 9.99 and
11.99 um), nets over the slices (none), the top's IR (1.022% and 1.037%) and its variants,
the hold correlation, equivalence (EQUIVALENT at both levels) and every bad input.

At the release commit, on the same build, each check's result line:

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
hand-off views (``check-handoff``)     every item ok at both levels: netlist, SPEF, LEF,
                                       Liberty at three corners, both SDCs, DEF, database
                                       and GDS
hand-off SDCs (``handoff-views``)      same slack as the source constraints on the worst
                                       endpoints, largest difference 0.000000 ps
truncated SPEF (``-test``)             refused: 55,974 drivers of loaded nets unannotated
pin corridors (``views-test``)         the top's abstract opens 75 corridors on M4 and 18
                                       on M5; a wire in one is refused
size report                            ok at both levels; 107,894 and 48,055 design
                                       cells, 479,631 in the engine
size report bad inputs                 both kind lists refused (269 and 2,210 instances)
hold correlation, SS, TT and FF        slice largest gap 2.55 ps, top 2.02 ps (at most
                                       5 ps); the spoiled reading refused
top IR, 16 um bumps every 30 um        VDD 1.022%, VSS 1.037% (at most 1.5%)
=====================================  ==================================================

Wall times
----------

=====================================================  ============
Run                                                    Wall time
=====================================================  ============
``make signoff``, clean build of 20c1c4b               2 h 12 min
release run, ``npa_slice``                             42 min
release run, ``npa_top``                               1 h 39 min
``make handoff-views``                                 6 min
hand-off read-back and the checks above                5 min
=====================================================  ============

What was not run
----------------

- The layouts were not built again at the release commit, since nothing that feeds them
  changed. The reset, scan shift, SLVT, floorplan, layout and equivalence checks were
  therefore not repeated, and their results are those of the clean build.
- The top's IR rows are open, so the top is not signed off and its release run fails.
- No chip-level router was run against the top's abstract before the release commit. The check
  made afterwards fails (below).
- The hand-off SDCs were compared with the source constraints at the slow corner only.
- CI had not run on the release commits when this record was written.

After the release commit
------------------------

``.ci/run`` ran once from a fresh clone of commit d8c293c (the release commit plus a table fix in
tools/README.rst), with an empty build/ and an empty HOME. It passed in 49 min, hand-off
views, their read-back and every bad input included. Its routed DEFs of both levels equal
the clean build's byte for byte.

``make check-pin-access`` was written after the release commit and run on the hand-off of the working
build, whose abstract equals the release's. It wires the top's abstract into a test chip
with the layout's router, from pins on the chip's top edge. The two west-edge control pins
(``reg_req``, ``smp_valid``) route clean. Every one of the 85 tap port pins, which stand
0.1 um inside the notch edges, is left with violations::

    FAIL  pin access: 85 of 87 pins reached with 470 violations left

The 470 are 320 shorts and 150 end-of-line keep-outs against the abstract's obstruction at
the pins. Trial abstracts, not committed, fared no better: corridors widened by the
layer's spacing on each side and taken over the pin left 304 violations, and windows a
track pitch wider meet the wires of the neighbouring tap pins, which the abstract's own
check refuses. The release's tap port therefore
can't be wired from its abstract. The pins must move onto the notch edges, which needs a
new top layout. This is a listed miss of release 1.0.
