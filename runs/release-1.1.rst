Release 1.1
===========

Release 1.1 closes the slice's hold at the layout ECO's own margin, with the ECO reading
what sign-off reads, and makes the top's tap port reachable from its abstract. It comes
from one clean build: ``make signoff`` from an empty build/ in a fresh checkout of commit
bdbc596, at the pinned thread counts (layout flow 6, sign-off ``-j 4``), on 2026-12-25. It
built ``route-26`` (slice) and ``troute-37`` (top) and judged them.

What changed since release 1.0 (runs/closure_margins.rst, "Hold correlation closed"):

- The ECO after routing extracts with the open OpenROAD, as sign-off does, and reads the
  SPEF before and after the SDC. Its hold readings match sign-off's to 0.16 ps in the slice
  and 0.14 ps at the top (they differed by up to 2.55 ps).
- Ends whose setup slack can't pay for a hold buffer take their capture flop's SLVT twin,
  and a sizing step sizes the cells on the hold path of each end still under the margin.
- After routing, every pin on the notch's edges gets a stub out to the outline
  (``flow/top/pin_stubs.tcl``), and the abstract is refused if a pin stands inside the
  outline.

In the same checkout, moved to commit 8c4de41 (the hand-off SDC of each corner) and later
to 9dae055 (the size report's kind list), we then ran on that build; nothing that feeds a
layout changed in those commits:

- ``signoff run signoff/npa_slice.toml --release -j 4``;
- ``make handoff-views``, then ``make -k check-handoff check-handoff-test views-test
  check-pin-access size-report size-report-test`` at 8c4de41;
- ``make size-report size-report-test``, ``make pictures picture-slice-routed
  picture-top-routed`` and, after the slice's release run, ``make handoff-reports`` at
  9dae055. The excerpts are committed as runs/release-1.1/npa_slice_signoff.txt (the
  release run) and runs/release-1.1/npa_top_signoff.txt (the clean build's run).

The top's release run was not repeated. Its verdict with ``--release`` is settled by its
two open ``tool:`` rows, which fail it, as in release 1.0, and a run takes 1 h 40 min.

Verdicts
--------

The clean build's runs, as they ended::

    SIGNOFF PASS npa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN npa_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The slice's release run on the same build::

    SIGNOFF PASS npa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared 18 of the clean build's figures and passed, and every
figure below is the same in both runs.

The top's open rows::

    OPEN  ir           0 of 2 items passed, 1080 s
            fail drop/VDD: 2.9683 % (at most 1.5), 20.8 mV at u_slice1 (286.917, 93.404)
            fail drop/VSS: 2.9756 % (at most 1.5), 20.8 mV at u_slice1 (286.917, 93.02)

They stay in signoff/pending: sign-off's IR step draws each slice's current at one node at
the slice's centre (runs/signoff_top.rst, "Release 1.1").

Sign-off figures
----------------

=======================  =====================================  =====================================
Figure                   npa_slice                              npa_top
=======================  =====================================  =====================================
setup at SS              +4.84 ps                               +6.19 ps
hold at FF               +7.03 ps (``sd_data[29]``)             +11.93 ps
power at the workload    119.16 mW                              522.12 mW
IR drop                  0.322% (2.26 mV)                       2.97%, 2.98% (``tool:`` rows, open)
mutants, control         93.3%, 95.0%                           93.3%, 95.0%
DRC, LVS                 clean, pass                            clean, pass
router violations        0                                      0
placed cells             107,960                                46,768
die area                 31,659 um2 (goal at most 31,700)       228,447 um2 (goal at most 228,500)
=======================  =====================================  =====================================

Release 1.0 read +5.26 and +2.68 ps in the slice and +5.47 and +11.25 ps at the top.

Project checks
--------------

``make signoff`` ran the project's checks on the same build, and every one passed:

======================================  ==================================================
Check                                   Result
======================================  ==================================================
four-state reset                        control outputs known for 400 cycles at both levels
scan shift                              28 of 28 and 130 of 130 scan inputs shift
SLVT share, routed                      slice 33.6%, top 13.0% (at most 35%)
floorplan                               every item ok at both levels, the tap store's
                                        four macros by the notch corner
trunk layers                            slice 98.89% on M5-M6, top 98.27% on M6-M7
transition at SS                        clock 34.1 and 34.4 ps, data 57.0 and 48.1 ps
skew and insertion at SS                27.2 ps in a slice, 59.0 ps across the hierarchy,
                                        insertion 556.9 ps
flat timing                             setup +3.6 ps at SS, hold +7.9 ps at FF
utilization and channels                61.71%; 9.99, 9.99 and 11.99 um
nets over the slices                    none
top IR, 16 um bumps every 30 um         VDD 0.900%, VSS 0.925%; along every M9 strap
                                        0.736% and 0.755%; 40 um VSS 1.649% (fails, as
                                        the notes say), bad inputs refused
hold correlation, SS, TT and FF         slice largest gap 0.16 ps, top 0.14 ps (at most
                                        0.5 ps); both spoiled readings refused
equivalence                             EQUIVALENT at both levels
======================================  ==================================================

At commit 8c4de41, on the same build:

======================================  ==================================================
Check                                   Result
======================================  ==================================================
hand-off SDCs at SS, TT and FF          each corner's SDC gives the source constraints'
                                        slack on the worst endpoints, largest difference
                                        0.000000 ps, in both modes at both levels
hand-off views (``check-handoff``)      every item ok at both levels: netlist, SPEF, LEF, Liberty at three
                                        corners, all six SDCs of each level, DEF, database
                                        and GDS
truncated SPEF (``-test``)              refused: 56,152 drivers of loaded nets unannotated
abstract (``views-test``)               the views of both levels: every signal pin reaches the
                                        outline; a pin 0.1 um inside is refused
pin access (``check-pin-access``)       87 pins of the block routed from a chip with no
                                        violation (release 1.0: 470 violations)
size report                             ok at both levels after the kind list took the
                                        top's 313 buffers of the repair after global
                                        routing (9dae055); 107,922 and 46,734 design
                                        cells, 478,422 in the engine; both bad kind lists
                                        refused
======================================  ==================================================

Wall times
----------

=====================================================  ============
Run                                                    Wall time
=====================================================  ============
``make signoff``, clean build of bdbc596               2 h 53 min
release run, ``npa_slice``                             44 min
=====================================================  ============

``make signoff`` took 41 min more than release 1.0's, with other work of the session on
the same machine beside it.

What was not run or not checked
-------------------------------

- The top's release run, as said above.
- ``make handoff-views`` in the clean build met the tracking of the slice's views, which
  came in commit ba58c4c, for the first time: new hash files made the views look new, and
  the flow rebuilt the top from synthesis. The rebuilt top's DEF, netlist and database are
  byte-identical to those that sign-off judged. Its merged GDS was written again from
  them; its bytes differ, and DRC and LVS were not run on the new file. Commit 9b90562
  stops a first hash file from dating its view.
- The top's hold at FF, +11.93 ps, is 0.07 ps under the top ECO's 12 ps margin, and the
  slice's setup, +4.84 ps, 0.16 ps under the ECO's 5 ps setup margin. Both are met as the
  ECO reads them.
- The layouts were not built again after commit bdbc596; the later commits change no
  input of a layout.
- CI had not run on the release commit, 5b76dd4, when this record was written (below).

After the release commit
------------------------

``.ci/run`` ran once from a fresh clone of commit 5b76dd4, with an empty build/ and an empty
HOME. It passed in 59 min, with the hand-off SDCs of all three corners, their read-back,
``check-pin-access`` (87 pins, no violation), the size report and every bad input. Its
routed DEFs of both levels equal the clean build's of bdbc596 byte for byte.
