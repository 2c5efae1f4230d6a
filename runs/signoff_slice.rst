Slice sign-off
==============

The slice of record is ``route-25``, which the clean build of commit 20c1c4b rebuilt byte
for byte (runs/clean_build.rst). Its whole run there, with ``-j 4`` and ``--record``, took
33 minutes::

    SIGNOFF PASS npa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ===================================================  =====================
Check                      Worst item                                           Limit
=========================  ===================================================  =====================
slack                      setup +5.26 ps, cfg_target[21] to target[21], SS     0
slack                      hold +2.68 ps at FF, cfg_data[52] to tap_data[52]    0
ir                         0.322% (2.26 mV)                                     0.5%
power                      119.13 mW at the workload                            none
mutants                    93.3%, control 95.0%                                 85%, 70%
coverage                   100% of lines and branches                           90%
drc                        no marker                                            none
utilization                61.69%                                               62%
goals                      die 31,659 um2                                       31,700
=========================  ===================================================  =====================

Hold rose from +0.65 ps on ``route-23`` once the ECO extracted the trunk as sign-off does
(runs/closure_margins.rst). 55 ends at FF remain under the ECO's 7 ps margin, port inputs
whose setup slack is too small for another buffer.

Earlier runs
------------

We ran the sign-off command whole on the routed slice on 2026-12-24, each time with
``-j 4``, on the RTL of commit 4f43942. The first runs were on the 181.98 um slice
(runs/slice_closure.rst):

- ``route-18`` (scripts of commit cc0e164), with ``--record``: it wrote runs/signoff.csv
  and failed only on the pending rows of the first run's misses, which it read before they
  were removed. Nothing failed under them.
- ``route-18`` again, with the corrected list: SIGNOFF PASS, 28 checks passed.
- ``route-19`` (scripts of commit 7ce3bd4, with the Vt recovery that the project's SLVT
  check asked for), with ``--record``: SIGNOFF PASS, setup +1.59 ps and hold +0.48 ps.

Building the slice again from commit cc0e164 gave a DEF identical to ``route-18``'s, so
the runs repeat from the committed scripts.

The slice of record is now ``route-23``, on the 177.93 um outline (runs/outline.rst). Its
first whole run passed every check but ``record``, because runs/signoff.csv still held the
181.98 um slice's areas::

    fail core_area_um2: 30895, recorded as 32335 (within 647)
    fail die_area_um2: 31659, recorded as 33117 (within 662)

The second, with ``--record``, took 35 minutes::

    SIGNOFF PASS npa_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of ``route-23``
-----------------------

=========================  ===================================================  =====================
Check                      Worst item                                           Limit
=========================  ===================================================  =====================
slack                      setup +5.08 ps, bsd_data[107] to sd_data[107], SS    0
slack                      hold +0.65 ps at FF, scan_in[21] to                  0
                           u_bufrd.win_smp_word[5] (SI)
ir                         VDD 0.322% (2.26 mV) at clkbuf_leaf_100_core_clk     0.5%
ir                         VSS 0.291% (2.04 mV) at clkbuf_leaf_100_core_clk     0.5%
power                      119.1 mW at the workload                             none
mutants                    28 of 30 and 19 of 20 caught                         85%, 70%
coverage                   348 of 348 lines, 94 of 94 branches                  90%
rtl                        135 of 135 outputs proved, 7563 of 8323 next         all, the rest on
                           states proved, 64 random runs of 20000 cycles        random cycles
drc                        258 rules, no marker                                 none
utilization                61.7%                                                62%
=========================  ===================================================  =====================

Lines from the report::

    PASS  slack        36 of 36 items passed, 668 s
    PASS  ir           2 of 2 items passed, 1522 s
    PASS  drc          3 of 3 items passed, 2029 s
    PASS  mutants      2 of 2 items passed, 2085 s

Notes
-----

- Hold slack is thin (0.65 ps), on a scan input into a chain's first flop, whose budget
  counts from the tree's mean arrival. Setup rose from 1.59 to 5.08 ps with the ECO's setup
  step.
- ``rtl`` proved 7,563 of 8,323 register next states and left 760 compare points to
  20,000 random cycles, as the command notes; ``equiv``, the full proof, passed.
- Paths through the SRAMs are timed on their typical-only model, as the command notes.
- The DRC deck ran on 65 of the die's 324 windows, which the command draws.
- Levels does not apply to the slice, which holds no hardened block.
