Clean build
===========

We cloned commit 20c1c4b into a new checkout, linked its build/ to an empty folder and ran
``make signoff`` once, on 2026-12-24, at the pinned thread counts (layout flow 6, synthesis
4, sign-off ``-j 4``, layout checks 3, equivalence 4). It took 7,945 s (2 h 12 min) and
ended with exit 0. The sign-off runs wrote runs/signoff.csv (``--record``), and that file is
committed with this record.

The build gave the same final DEF, netlist and SPEF at both levels as ``route-25`` and
``troute-35`` in the working build, byte for byte, so those are the layouts of record.

Verdicts::

    SIGNOFF PASS npa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN npa_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's only open check is ir, on its two ``tool:`` rows in signoff/pending
(runs/signoff_top.rst)::

    OPEN  ir           0 of 2 items passed, 1076 s
            fail drop/VDD: 2.9676 % (at most 1.5), 20.8 mV at u_slice1 (286.917, 93.404) [open: tool: ...]
            fail drop/VSS: 2.9749 % (at most 1.5), 20.8 mV at u_slice1 (286.917, 93.02) [open: tool: ...]

Sign-off figures
----------------

=======================  =====================================  =====================================
Figure                   npa_slice                              npa_top
=======================  =====================================  =====================================
setup at SS              +5.26 ps (``cfg_target[21]`` to        +5.47 ps
                         ``target[21]``)
hold at FF               +2.68 ps (``cfg_data[52]`` to          +11.25 ps
                         ``tap_data[52]``)
power at the workload    119.13 mW                              522.51 mW
IR drop                  0.322% (2.26 mV)                       2.97% (open, ``tool:``)
mutants, control         93.3%, 95.0%                           93.3%, 95.0%
lines, branches          100%, 100%                             100%, 100%
DRC, LVS                 clean, pass                            clean, pass
placed cells             107,932                                48,089
die area                 31,659 um2 (goal at most 31,700)       228,447 um2 (goal at most 228,500)
=======================  =====================================  =====================================

Project checks
--------------

Every check of ``make signoff`` passed. The layout-only checks ran beside the sign-off runs,
and the top's IR checks and the hold correlation after them.

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
four-state reset                       ok at both levels
scan shift                             ok, 28 chains in the slice, 130 at the top
SLVT share, routed                     slice 33.5%, top 15.9% (at most 35%)
floorplan                              ok at both levels
trunk layers                           slice 98.89% of 4,722.51 um on M5 and M6, top
                                       97.72% of 5,550.94 um on M6 and M7 (at least 90%)
trunk widths                           top 2,891.41 um at 0.16 um on M6 and 2,522.88 um
                                       on M7, 10.13 um tapered, no trunk net without the
                                       rule; slice 10.25 um tapered on M5, 2.17 um on M6
transition, SS                         clock 33.5 ps slice, 34.8 ps top; data 57.5 ps
                                       slice, 56.5 ps top, also with case analysis off
skew and insertion, SS                 slice 25.5 ps, flat 61.5 ps; insertion 547.4 ps
flat timing                            setup +11.5 ps at SS, hold +8.0 ps at FF
utilization, channels                  61.69%; 9.99, 9.99 and 11.99 um
nets over the slices                   none
top IR, 16 um bumps every 30 um        VDD 1.022%, VSS 1.037% (at most 1.5%)
hold correlation                       largest gap 2.55 ps in the slice, 2.07 ps at the
                                       top (at most 5 ps)
equivalence                            EQUIVALENT at both levels
bad inputs                             every case refused
=====================================  ==================================================

The IR variants that the documents quote, from ``make check-top-ir-variants`` in the same
run (worst drop, VDD and VSS):

=====================================  ============  ============
Feed                                   VDD           VSS
=====================================  ============  ============
16 um bumps every 30 um (96 a rail)    1.022%        1.037%
16 um bumps every 40 um (56 and 55)    1.298%        1.649%
16 um bumps every 50 um (35 and 34)    2.088%        2.420%
16 um bumps every 100 um (8 a rail)    12.05%        17.76%
every M9 strap, as sign-off feeds it   0.865%        0.877%
=====================================  ============  ============

With sign-off's feed, our check and sign-off's IR step differ only in the model of the
slices, and read 0.865% against 2.97%.

What was not run
----------------

- ``make handoff`` and the top's own views were not part of this build. ``make handoff``
  ran afterwards on the working build, whose layouts are the same, and wrote every view of
  both levels.
- CI has not yet run on these commits.
