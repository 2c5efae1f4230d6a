Top sign-off
============

We ran the sign-off command whole on the routed top of run ``troute-31``
(runs/outline.rst), with the slice of ``route-23``, its views and GDS, on 2026-12-24, with
``-j 4``, after the slice's own whole run had passed::

    signoff run signoff/npa_top.toml -j 4 --record

Verdict::

    SIGNOFF OPEN npa_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

It took 84 minutes, most of them in the DRC deck. Every check passes but ir, whose two
items are open in signoff/pending (below). Levels passes on the slice's own SIGNOFF PASS,
and the run wrote the top's figures to runs/signoff.csv. The earlier run of record, on
``troute-29`` with the 181.98 um slice, gave the same verdict with setup +17.0 ps, hold
+1.9 ps and 517.1 mW.

Figures
-------

=========================  =========================================================  ==========
Check                      Worst item                                                 Limit
=========================  =========================================================  ==========
slack                      setup +17.8 ps at SS (scan_in[126] to its chain's first    0
                           flop), hold +11.4 ps at FF (scan_in[127] to its chain's
                           first flop)
electrical                 13 of 13 items pass                                        60 ps, 40 ps
ir                         VDD 2.97% (20.8 mV), VSS 2.98% at u_slice1's centre        1.5%
ir, project's check        VDD 0.886%, VSS 0.913% at sram_clkbuf_1, 16 um bumps       1.5%
                           every 30 um
power                      522.7 mW, each slice at 119.1 mW of its own run            none
coverage                   903 of 903 points, 100% of lines and branches              90%
equiv, rtl, lvs, gatesim   pass
mutants                    28 of 30 and 19 of 20 caught                               85%, 70%
drc                        258 rules, no marker                                       none
=========================  =========================================================  ==========

Lines from the report::

    PASS  slack        45 of 45 items passed, 630 s
    OPEN  ir           0 of 2 items passed, 1233 s
    PASS  mutants      2 of 2 items passed, 2756 s
    PASS  drc          3 of 3 items passed, 5037 s

IR drop
-------

The IR step reads each slice as a single node at the slice's centre, and currents of 5 to
8 mA converge along the slice's M6 pins and the top's M8 straps to that column. In the part
a slice draws its current over all of its M6 pins, through the V6 cuts where the top's M7
straps cross them. Both rows stay open in signoff/pending with a reason that starts with
``tool:``. We ran the step again this session on ``troute-29``, with each slice at its own
run's power, and it read 3.03% and 2.90% as before.

The project's own check stands in (``make check-top-ir``, scripts/check_top_ir.tcl). In one
solve of the top's grid it gives the top's own cells the per-instance power of this run
(38.07 mW) and each slice the 119.1 mW of its own run, with the slice's M6 supply pins cut
into 5.4 um pieces, and feeds the top from 16 um bumps every 30 um, VDD and VSS alternating,
as the integration notes require. It reads 0.886% on VDD and 0.913% on VSS. Its bad inputs
(ten times the slice power, the V6 cuts kept only by the centre column, a truncated power
file, a 100 um bump grid) all fail it.

Not done or not checked
-----------------------

- The top is not signed off: the IR rows are open on the sign-off command's model of a
  hardened block, and only SIGNOFF PASS counts.
- Sign-off's IR step feeds the top over all of its M9 straps. The bump grid is only in the
  project's check.
- The SRAMs' timing model is typical-only, and their power is what Liberty and the
  specification's 2.0 mW per macro give.
