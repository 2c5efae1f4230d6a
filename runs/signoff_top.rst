Top sign-off
============

We ran the sign-off command whole on the routed top of run ``troute-29``
(runs/top_closure.rst), with the slice of ``route-19``, its views and GDS, on 2026-12-24,
with ``-j 4``, after the slice's own whole run had passed::

    signoff run signoff/npa_top.toml -j 4 --record

Verdict::

    SIGNOFF OPEN npa_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

It took 80 minutes, 65 of them in the DRC deck (484 windows). Every check passes but ir,
whose two items are open in signoff/pending (below). Levels passes on the slice's own
SIGNOFF PASS, and the run wrote the top's figures to runs/signoff.csv.

An earlier whole run on ``troute-28`` was stopped after its equivalence check read a loop
through every scan output: the net from a slice's scan output to its new gate kept the
port's name. The net is renamed in ``troute-29``. A later one on ``troute-29`` was stopped
when the slice took its Vt recovery, since the top's levels check needs the slice's final
GDS.

Figures
-------

=========================  =========================================================  ==========
Check                      Worst item                                                 Limit
=========================  =========================================================  ==========
slack                      setup +17.0 ps at SS (smp_data[53] to its port flop),      0
                           hold +1.9 ps at FF (sd_data[3] to its port flop)
electrical                 13 of 13 items pass                                        60 ps, 40 ps
ir                         VDD 3.03% (21.2 mV), VSS 2.90% at u_slice2's centre        1.5%
ir, project's check        VDD 0.940% at clkbuf_20_14_0_core_clk, VSS 0.778%          1.5%
power                      517.1 mW, each slice at 117.8 mW of its own run        none
coverage                   903 of 903 points, 100% of lines and branches              90%
equiv, rtl, lvs, gatesim   pass
mutants                    28 of 30 and 19 of 20 caught                                                  26/30, 14/20
drc                        258 rules, no marker                                                                                         none
=========================  =========================================================  ==========

IR drop
-------

The IR step reads each slice as a single node: its voltage file holds one line for
``u_slice2``, at the slice's centre (484.974, 96.104), and currents of 5 to 8 mA converge
along the slice's M6 pins and the top's M8 straps to that column. In the part a slice draws
its current over all of its M6 pins, through the V6 cuts where the top's M7 straps cross
them. Both rows stay open in signoff/pending with a reason that starts with ``tool:``.

The project's own check stands in (``make check-top-ir``, scripts/check_top_ir.tcl). In one
solve of the top's grid it gives the top's own cells the per-instance power of this run
(37.76 mW over 61,156 cells) and each slice the 117.84 mW of its own run, with the slice's
M6 supply pins cut into 5.4 um pieces, and checks that the current enters over every V6 cut
(at most 1.5 times a piece's share on any cut). It reads 0.940% on VDD and 0.778% on VSS.
Its bad inputs (ten times the slice power, the V6 cuts kept only by the centre column, a
truncated power file) all fail it.

Not done or not checked
-----------------------

- The top is not signed off: the IR rows are open on the sign-off command's model of a
  hardened block, and only SIGNOFF PASS counts.
- Hold at FF is 1.9 ps at the soft-decision port flops.
- The SRAMs' timing model is typical-only, and their power is what Liberty and the
  specification's 2.0 mW per macro give.
