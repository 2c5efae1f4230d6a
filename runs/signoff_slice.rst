Slice sign-off
==============

We ran the sign-off command whole on the routed slice of run ``route-18``
(runs/slice_closure.rst), built from the scripts of commit cc0e164 and the RTL of commit
4f43942, on 2026-12-24, with ``-j 4``::

    signoff run signoff/npa_slice.toml -j 4 --record
    signoff run signoff/npa_slice.toml -j 4

The first run, with ``--record``, wrote runs/signoff.csv and failed only on the pending
rows of the first run's misses, which it read before they were removed: nothing failed
under them. The second run, 33 minutes with the corrected list, gave::

    SIGNOFF PASS npa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures
-------

=========================  ===================================================  =====================
Check                      Worst item                                           Limit
=========================  ===================================================  =====================
slack                      setup +1.59 ps, bsd_data[109] to sd_data[109], SS    0
slack                      hold +0.48 ps at FF                                  0
ir                         VDD 0.318% (2.23 mV) at clkbuf_leaf_1_core_clk       0.5%
ir                         VSS 0.291% (2.03 mV) at clkbuf_leaf_21_core_clk      0.5%
power                      117.89 mW at the workload                            none
mutants                    28 of 30 and 19 of 20 caught                         26 of 30, 14 of 20
coverage                   348 of 348 lines, 94 of 94 branches                  90%
rtl                        135 of 135 outputs proved, 7568 of 8323 next         all, the rest on
                           states proved, 64 random runs of 20000 cycles        random cycles
drc                        258 rules, no marker                                 none
=========================  ===================================================  =====================

Lines from the report::

    PASS  slack        36 of 36 items passed, 700 s
    PASS  ir           2 of 2 items passed, 1427 s
    PASS  drc          3 of 3 items passed, 1950 s
    PASS  record       18 of 18 items passed, 0 s

Notes
-----

- Setup and hold slack are thin (1.59 ps and 0.48 ps), on input port ends whose budget
  counts from the tree's mean arrival.
- ``rtl`` proved 7,568 of 8,323 register next states and left 755 to 20,000 random
  cycles, as the command notes; ``equiv``, the full proof, passed.
- Paths through the SRAMs are timed on their typical-only model, as the command notes.
- Levels does not apply to the slice, which holds no hardened block.
