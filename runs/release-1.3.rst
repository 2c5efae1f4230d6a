Release 1.3
===========

Release 1.3 is a new top on release 1.2's slice. The top's tap-word holding register and
capture now reset with the core, and the reg_clk scan chain's two pins are timed against
reg_clk in every mode. The slice's RTL, constraints and flow did not change, and its layout
came out with release 1.2's figures to the last digit.

The build ran on 2026-12-26 in this session's checkout, from an empty build/ on a new
machine, at the pinned thread counts (layout flow 6, sign-off ``-j 4``). Every layout stage
of both levels ran on commit b000b36's content. The slice had first been laid out from
commit 635f45c and the top from 1114a89, and both were laid out again from their first
database when b000b36 changed the port reference file, which both levels' SDCs read. ``make signoff`` then ran both sign-off runs and the project's
checks on those layouts. Commit 7217911 mends the flat timing check (below) and changes no
layout input, and the commits after it add records and documents.

What changed since release 1.2
------------------------------

- The tap store's holding register and capture reset to 0 on the synchronized core reset
  (commit afaf3ed). The testbench is the locked copy, whose register and core reset tests
  check both registers after power-up and across a core reset alone.
- ``constraints/scan_clock.tcl`` finds the scan pins of a clock by query, and both top
  SDCs give the pins of the chain that reg_clk shifts reg_clk's budgets: half of 4,000 ps
  in the functional mode and half of 5,000 ps in shift (commit 1114a89). Every layout and
  sign-off session after the chains are stitched found ``scan_in[129]`` and
  ``scan_out[129]``.
- A timing session whose port reference band holds no register counts from the register
  nearest the mean (commit b000b36). Sign-off's crossing search times the top without
  parasitics, and on the new top no core_clk register stood within 1 ps of the mean there,
  so the SDC stopped the search::

      ERROR crossings    0 of 1 items passed, 42 s
              error run: openroad exited with 1: Error: constraints/npa_top_func.sdc:40:
              port_reference: no register of core_clk within 1.0 ps of its mean arrival at default

  Every session with parasitics chooses as before.
- The crossing row from ``u_regs.port_wdata`` to ``scan_out`` is removed: with the chain's
  pins on reg_clk the crossing check passes 8 of 8 items without it.

The reg_clk chain in sign-off
-----------------------------

Sign-off's shift mode of the top now times both ends of the chain. Before, their hold was
false and their setup bounded by one period of the clock crossing.

==========================================  =============  =============
End (sign-off, shift mode)                  SS             FF
==========================================  =============  =============
``scan_in[129]`` to the first flop, setup   +2,288.9 ps    +2,382.6 ps
``scan_in[129]`` to the first flop, hold    +65.4 ps       +18.6 ps
last flop to ``scan_out[129]``, setup       +2,294.0 ps    +2,385.9 ps
last flop to ``scan_out[129]``, hold        +143.8 ps      +71.8 ps
==========================================  =============  =============

Both ends meet setup and hold at both corners.

Verdicts
--------

The build's sign-off runs (``make signoff``)::

    SIGNOFF OPEN npa_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN npa_top (not signed off): 26 passed; open: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The release runs on the same build (``signoff run --release -j 8``, each in a folder of
its own, one after the other)::

    SIGNOFF FAIL npa_top (not signed off): 27 passed; failed: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL npa_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every other bar passed. ``record`` compared 20 and 18 of the build's figures and
passed at both levels, and both runs read the GDS that the hand-off carries
(runs/release-1.3/, excerpts written by ``scripts/handoff_reports.py`` from the release
runs).

The top's two ``tool:`` rows, tried again on the new top::

    OPEN  ir           0 of 2 items passed, 1324 s
            fail drop/VDD: 2.954 % (at most 1.5), 20.7 mV at u_slice1 (286.917, 93.404)
            fail drop/VSS: 2.9611 % (at most 1.5), 20.7 mV at u_slice1 (286.917, 93.02)

They stay in signoff/pending: sign-off's IR step still draws each slice's current at one
node at the slice's centre (runs/signoff_top.rst). The top's goals stay open too, its
placed cells 88 over the target of 46,000.

Before and after
----------------

Release 1.2 is the clean build of af04027 (runs/release-1.2.rst). Sign-off's figures.

======================================  ====================  ====================  ====================
Figure                                  slice 1.2 and 1.3     top 1.2               top 1.3
======================================  ====================  ====================  ====================
setup at SS                             +5.080 ps             +5.316 ps             +5.616 ps
hold at FF                              +7.065 ps             +12.219 ps            +12.107 ps
power at the workload                   118.59 mW             519.26 mW             519.18 mW
leakage                                 2.774 mW              0.629 mW              0.615 mW
placed cells                            107,812               48,039                46,088
cell area                               12,193.0 um2          5,644.1 um2           5,530.2 um2
synthesized cells                       62,198                17,160                16,863
SLVT share, routed (project check)      34.0%                 17.1%                 13.8%
IR drop                                 0.322%                2.961% (``tool:``)    2.961% (``tool:``)
project's top IR, VDD and VSS           (slice in the top)    0.891%, 0.936%        0.935%, 0.981%
======================================  ====================  ====================  ====================

The top's new layout places 1,951 fewer cells and takes 113.9 um2 less cell area, and its
synthesized netlist has 297 fewer cells. We did not trace which part of the new RTL or of
the repair after the tree gave the difference. The project's IR check reads 0.044 to 0.045 points more drop with the same bump grid,
still under the 1.5% limit.

Project checks
--------------

``make signoff`` ran the project's checks on the same layouts:

======================================  ==================================================
Check                                   Result
======================================  ==================================================
four-state reset                        control outputs known at both levels
scan shift                              28 of 28 and 130 of 130 scan inputs shift
SLVT share, routed                      slice 34.0%, top 13.8% (at most 35%)
floorplan                               every item ok at both levels
trunk layers                            slice 98.91% on M5-M6, top 98.14% on M6-M7
transition at SS                        clock 34.4 and 37.5 ps, data 57.1 and 50.0 ps
skew and insertion at SS                13.8 ps in a slice, 45.7 ps across the hierarchy,
                                        insertion 533.7 ps (at a tap-store SRAM)
flat timing                             FAILED in ``make signoff``: setup -6.7 ps at SS;
                                        after commit 7217911, +5.6 ps at SS, hold +7.2 ps
                                        at FF (below)
utilization and channels                60.53%; 9.99, 9.99 and 11.99 um
nets over the slices                    none
top IR, 16 um bumps every 30 um         VDD 0.935%, VSS 0.981%; along every M9 strap
                                        0.800% and 0.813%; 40 um VSS 1.641% (fails, as
                                        the notes say), bad inputs refused
hold and setup correlation              slice 0.06 and 0.05 ps, top 0.05 and 0.09 ps (at
                                        most 0.5 ps); the spoiled readings refused
equivalence                             EQUIVALENT at both levels
======================================  ==================================================

The flat timing check failed where the top's sign-off passed. The worst path ran from
``scan_in[109]`` into slice 3's chain::

    FAIL  setup        WNS -6.7 ps, TNS -97.1 ps, not pending as "flat_timing setup func SS"
    u_slice3/smp_data[40]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL) 1109.06 1115.71   -6.66 (VIOLATED)

The same path read +5.7 ps in a session of the top with the slice views. The flat session's
clock arrival helper took the slices' registers into the core_clk mean (467.1 ps against
456.2 ps over the top's own registers), so its port budgets counted from a register whose
late arrival stood 12.2 ps later, and every input port path was charged that much more than
sign-off charges it. Commit 7217911 leaves the partitions' registers out of the flat
session's mean. On the same layouts the check then chose sign-off's reference register
(``busy_land[1]``) and read::

    ok    setup        WNS 5.6 ps, TNS 0.0 ps
    ok    hold         WNS 7.2 ps, TNS 0.0 ps

in the functional mode at SS and FF, and passed in shift. ``make signoff`` itself ended with
exit 2 on that check alone, and was not run again.

Hand-off
--------

At the same commit, on the same build, after ``make signoff``:

======================================  ==================================================
Check                                   Result
======================================  ==================================================
hand-off views                          ``make handoff-views`` in 6 min 17 s; each SDC gives the
                                        source constraints' slack on the worst endpoints,
                                        largest difference 0.000000 ps, in both modes at
                                        both levels
read-back (``check-handoff``)           every item ok at both levels: netlist, SPEF, LEF,
                                        Liberty at three corners, all six SDCs of each
                                        level, DEF, database and GDS
truncated SPEF (``-test``)              refused: 56,024 drivers of loaded nets unannotated
abstract (``views-test``)               every signal pin reaches the outline; a pin 0.1 um
                                        inside is refused
pin access (``check-pin-access``)       87 pins of the block routed from a chip with no
                                        violation
size report                             107,774 and 46,054 design cells, 477,150 in the
                                        engine; both bad kind lists refused
SRAM paths (``make sram-paths``)        read +90.94 ps and write +38.14 ps in the slice,
                                        +97.57 and +155.75 ps at the top, at SS
hand-off reports                        each level's GDS is the file that its release run
                                        read, by the hash that the run recorded (below); a
                                        GDS with one byte more is refused
pictures                                runs/npa_slice_placed.png, npa_slice_routed.png,
                                        npa_top_placed.png, npa_top_routed.png
======================================  ==================================================

The top's hold buffers fell from 3,183 in release 1.2 to 1,954 (1,020 after the tree, 840
at global routing and 94 in the ECO), by the size report.

The hand-off's SHA256 of each GDS::

    bdf19f23efae33f38e291e05671d24a6c8364c13528b9d96bb1abe55480fe602  npa_slice/npa_slice.gds
    7879b7b48b482014e6545417e27ea65ece3dd6766006505fc180401435dba9c7  npa_top/npa_top.gds

Wall times
----------

=====================================================  ============
Run                                                    Wall time
=====================================================  ============
release run, ``npa_top`` (``-j 8``)                    56 min 40 s
release run, ``npa_slice`` (``-j 8``)                  27 min 16 s
``make handoff-views``                                 6 min 17 s
read-back, pin access, size report and their tests     3 min 6 s
``.ci/run`` from a fresh clone of 7217911              49 min 11 s
=====================================================  ============

``make signoff`` ran from 13:58 to 16:21 on layouts that were already built, beside the
first CI run for 45 minutes. The top's release run, the hand-off views and the second CI
run ran side by side. The layouts of the second CI run, made from a fresh clone, gave the
same flat timing figures as this build (+5.6 ps setup at SS, +7.2 ps hold at FF).

Mutants
-------

Both levels' mutant checks passed their bars. The top's draw on the new tap store left one
survivor there: ``!rq_taken`` stuck at 1 in the register issue term, which repeats a
register access to the tap store until its completion. The testbench does not measure how
long ``tap_ready`` stays low around a register access, and its copy is locked, so the
survivor is listed as a weakness in runs/mutants.rst.

What was not run or not checked
-------------------------------

- Sign-off's IR step on the top, as said above.
- The recovery's goals (runs/recovery.rst).
- ``make signoff`` was not run again after commit 7217911. The flat timing check, whose
  script alone changed, was run on its own on the same layouts, with the layout checks' bad
  inputs.
