Slice sign-off
==============

We ran the sign-off command whole on the routed slice three times on 2026-12-24, each
with ``-j 4``, on the RTL of commit 4f43942 (runs/slice_closure.rst):

- ``route-18`` (scripts of commit cc0e164), with ``--record``: it wrote runs/signoff.csv
  and failed only on the pending rows of the first run's misses, which it read before they
  were removed. Nothing failed under them.
- ``route-18`` again, with the corrected list: SIGNOFF PASS, 28 checks passed.
- ``route-19``, the layout of record (scripts of commit 7ce3bd4, with the Vt recovery
  that the project's SLVT check asked for), with ``--record``, in 32 minutes::

    SIGNOFF PASS npa_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Building the slice again from commit cc0e164 gave a DEF identical to ``route-18``'s, so
the runs repeat from the committed scripts.

Figures of ``route-19``
-----------------------

=========================  ===================================================  =====================
Check                      Worst item                                           Limit
=========================  ===================================================  =====================
slack                      setup +1.59 ps, bsd_data[109] to sd_data[109], SS    0
slack                      hold +0.48 ps at FF                                  0
ir                         VDD 0.318% (2.23 mV) at clkbuf_leaf_1_core_clk       0.5%
ir                         VSS 0.291% (2.03 mV) at clkbuf_leaf_21_core_clk      0.5%
power                      117.84 mW at the workload                            none
mutants                    28 of 30 and 19 of 20 caught                         26 of 30, 14 of 20
coverage                   348 of 348 lines, 94 of 94 branches                  90%
rtl                        135 of 135 outputs proved, 7568 of 8323 next         all, the rest on
                           states proved, 64 random runs of 20000 cycles        random cycles
drc                        258 rules, no marker                                 none
=========================  ===================================================  =====================

Lines from the report::

    PASS  slack        36 of 36 items passed, 553 s
    PASS  ir           2 of 2 items passed, 1671 s
    PASS  drc          3 of 3 items passed, 1900 s
    PASS  mutants      2 of 2 items passed, 1951 s

Notes
-----

- Setup and hold slack are thin (1.59 ps and 0.48 ps), on input port ends whose budget
  counts from the tree's mean arrival.
- ``rtl`` proved 7,568 of 8,323 register next states and left 755 to 20,000 random
  cycles, as the command notes; ``equiv``, the full proof, passed.
- Paths through the SRAMs are timed on their typical-only model, as the command notes.
- Levels does not apply to the slice, which holds no hardened block.
