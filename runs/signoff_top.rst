Top sign-off
============

The top of record is ``troute-35``, which the clean build of commit 20c1c4b rebuilt byte
for byte (runs/clean_build.rst), with the slice of ``route-25``. The sign-off command's
whole run on it, with ``-j 4`` and ``--record``, after the slice's SIGNOFF PASS::

    SIGNOFF OPEN npa_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes but ir, whose two items stay open in signoff/pending (below). The run
took most of its 89 minutes in the DRC deck::

    PASS  slack        45 of 45 items passed
    OPEN  ir           0 of 2 items passed, 1076 s
    PASS  mutants      2 of 2 items passed, 2425 s
    PASS  drc          3 of 3 items passed, 5349 s
    PASS  goals        3 of 3 items passed, 0 s

Figures of ``troute-35``
------------------------

=========================  =========================================================  ==========
Check                      Worst item                                                 Limit
=========================  =========================================================  ==========
slack                      setup +5.47 ps at SS (``scan_in[52]`` to ``u_slice1``'s    0
                           scan input), hold +11.25 ps at FF
ir                         VDD 2.97% (20.8 mV), VSS 2.97% at u_slice1's centre        1.5%
ir, project's check        VDD 1.022%, VSS 1.037% at sram_clkbuf_1, 16 um bumps       1.5%
                           every 30 um
power                      522.51 mW, each slice at 119.13 mW of its own run          none
coverage, mutants          100% of lines and branches; 93.3% and 95.0%                90%; 85%, 70%
drc                        no marker                                                  none
goals                      bounding box 228,447 um2                                   228,500
=========================  =========================================================  ==========

Setup at SS went from +17.8 ps on ``troute-31`` to +5.5 ps. The worst ends are top scan
inputs into the slices' scan pins, whose budget counts from the top registers' mean
arrival. Sign-off reads the top's tree about 8 ps later than the layout flow does
(runs/closure_margins.rst).

IR drop
-------

The sign-off command's own files show each slice's current drawn at one node. In
ir/VDD.voltage.csv each slice is a single row, on M1 at the slice's centre (slice 1 spans
x = 197.93 to 375.86 um)::

    Instance,Terminal,Layer,X location,Y location,Voltage
    u_slice0,VDD,M1,98.9970,93.4040,0.685861
    u_slice1,VDD,M1,286.9170,93.4040,0.679227
    u_slice2,VDD,M1,474.8370,93.4040,0.679448
    u_slice3,VDD,M1,98.9970,284.5240,0.685968

and ir/VSS.voltage.csv alike (``u_slice1,VSS,M1,286.9170,93.0200,0.020824``). In
ir/VDD.current.csv the slice's M6 pins carry the current along their length into that
column, 3.8 to 3.9 mA a segment at slice 1::

    Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
    M6,283.5520,55.6040,M6,286.9170,55.6040,3.878e-03
    M6,283.5520,125.8040,M6,286.9170,125.8040,3.876e-03
    M6,283.5520,115.0040,M6,286.9170,115.0040,3.840e-03

The largest segment current is 5.8 mA on VDD, at slice 0's centre column
(``M6,98.9970,125.8040,M6,99.9520,125.8040,5.816e-03``). In the part a slice draws its
current over all of its M6 pins, through the V6 cuts where the top's M7 straps cross them.
Both rows stay open in signoff/pending with a reason that starts with ``tool:``.

The project's own check stands in (``make check-top-ir``, scripts/check_top_ir.tcl). In one
solve of the top's grid it gives the top's own cells the per-instance power of this run
(37.97 mW) and each slice the 119.13 mW of its own run, with the slice's M6 supply pins cut
into 5.4 um pieces, and feeds the top from 16 um bumps every 30 um, VDD and VSS alternating,
as the integration notes require. It reads 1.022% on VDD and 1.037% on VSS. Fed along every
M9 strap, as sign-off feeds the top, it reads 0.865% and 0.877%. Its bad inputs (ten times
the slice power, the V6 cuts kept only by the centre column, a truncated power file, a
100 um bump grid) all fail it.

Retry in signoff 1.6d
---------------------

The tool notes of signoff 1.6d asked for every ``tool:`` row to be tried again. We ran
``signoff run signoff/npa_top.toml --only ir`` and then ``--only power,ir`` in the working
build, each with an ``--out`` folder of its own. Both passed, at 0.876% on VDD and 0.891% on
VSS, worst at ``sram_clkbuf_1``::

    PASS  power        4 of 4 items passed, 169 s
            note: the power of npa_slice, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=45.974

That pass is not a fix. The slice run kept in that build was older than the slice's layout
of record, so the IR step took none of the slices' power: ``u_slice0 npa_slice 0.0 0.0 0.0
0.0`` in power/instances.tsv and ``"u_slice0" "0.0"`` in the IR script's power list, against
476.5 mW for the four slices. The release run of the top on the clean build, after a
passing slice run on the same GDS, read the old figures again::

    FAIL  ir           0 of 2 items passed, 1174 s
            fail drop/VDD: 2.9676 % (at most 1.5), 20.8 mV at u_slice1 (286.917, 93.404)
            fail drop/VSS: 2.9749 % (at most 1.5), 20.8 mV at u_slice1 (286.917, 93.02)

So 1.6d still draws each slice's current at one node, and the two rows stay in
signoff/pending with their reason updated. A top whose slice run is missing or stale also
passes IR with no slice current at all, and only a note says so.

Release 1.1
-----------

The clean build of commit bdbc596 (``troute-37``, runs/release-1.1.rst) read the same in its
``make signoff`` run, with a passing slice run on the same build just before it::

    OPEN  ir           0 of 2 items passed, 1080 s
            fail drop/VDD: 2.9683 % (at most 1.5), 20.8 mV at u_slice1 (286.917, 93.404)
            fail drop/VSS: 2.9756 % (at most 1.5), 20.8 mV at u_slice1 (286.917, 93.02)

ir/VDD.voltage.csv again holds each slice as one row at its centre
(``u_slice1,VDD,M1,286.9170,93.4040,0.679222``), and the slices' M6 segments into those
columns carry 0.9 to 3.9 mA in ir/VDD.current.csv. The project's check on the same build:
0.900% on VDD and 0.925% on VSS with 16 um bumps every 30 um, 0.736% and 0.755% fed along
every M9 strap.

Earlier runs
------------

The run of record before this one was on ``troute-31``, with the same verdict: setup
+17.8 ps, hold +11.4 ps, 522.7 mW, and the same 2.97% and 2.98% in the IR step.

Not done or not checked
-----------------------

- The top is not signed off: the IR rows are open on the sign-off command's model of a
  hardened block, and only SIGNOFF PASS counts.
- Sign-off's IR step feeds the top over all of its M9 straps. The bump grid is only in the
  project's check.
- The SRAMs' timing model is typical-only, and their power is what Liberty and the
  specification's 2.0 mW per macro give.
