Area and power recovery: the trials
===================================

The recovery's targets, against release 1.1's clean build: the engine's routed design
cells at most 406,000 (478,422 in release 1.1) and the power at the workload at least 10%
lower (the slice at most 107 mW against 119.16 mW, the engine at most 470 mW against
522.12 mW), with every limit of both levels held. runs/repair_causes.rst gives the causes
that the trials start from. Each trial below changed the settings that the named cause
calls for and was judged at placement, and routed where the placement held. None reached
the limits with the flow's margins, so the layouts keep release 1.1's settings (commit
8c639b0) and the targets stay in signoff/pending.

The trials ran from release 1.1's synthesized netlists on this machine, at four threads
where the release runs at six, in build folders of their own. Their figures are the flow's
own: the placement report (``3_place_paths.rpt``, estimated wires), the ECO's report after
routing (extracted as sign-off extracts), and ``6_route_figures.log``; the power figures are
sign-off's own power check (``signoff run --only power``). No trial went through a whole
sign-off run.

Where the power goes
--------------------

Sign-off's power check on the rebuilt release 1.1 slice (``--only power``, 119.16 mW as in
the release) splits by instance (``power/instances.tsv``):

========================================  ========
Part                                      mW
========================================  ========
18 SRAMs, Liberty                         70.78
18 SRAMs, the limits' 1.2 mW each         21.60
Flip-flops                                9.29
Clock tree buffers                        6.00
Buffers                                   5.29
Inverters                                 2.53
Other logic                               3.68
**Total**                                 119.16
========================================  ========

The SRAMs' Liberty charges 1.345 pJ at the clock pin on each edge, whatever the chip
enable does, which at 1.4 GHz is 3.77 mW an SRAM. In the workload the chip enables are
high in 8.2% of the cycles for the soft-decision SRAMs and 6.1% for the sample SRAMs. So
92.38 mW of the slice's 119.16 mW do not depend on the standard cells, and a 10% cut would
take 45% of the cells' 26.78 mW. A clock gate ahead of each SRAM, enabled by its chip
enable, would take about 65 mW off each slice; it changes the RTL, which the recovery may
not, and is left for a decision on the RTL.

Trials
------

========  =====================================================  ============================================
Trial     Change                                                 Result
========  =====================================================  ============================================
1         Slice: the placer's repairs not kept                   placed 84,588 cells (6,394 taps included)
          (``GPL_KEEP_OVERFLOW = 0``)                            against 108,856, -12.5 ps estimated setup
                                                                 against -3.9; not routed
2         1, and slack beyond the target given back for area    placed 84,683, -0.8 ps; routed 93,440 cells
          from placement on (``set_opt_config -spend_slack 1``)  against 107,960; the ECO ended at +2.8 ps
                                                                 setup, under its 5 ps margin
3         Top: as 2, on release 1.1's slice views                placed 44,120 (13,099 taps) against 59,333,
                                                                 +19.1 ps; routed 43,725 against 46,768; the
                                                                 ECO ended at +9.6 ps hold at FF, under its
                                                                 12 ps margin
4         2, and the repairs after the tree and global routing  routed 93,885 cells, ECO +5.0 ps setup and
          aim at the ECO's 5 ps setup margin                     +7.0 ps hold; 17 pins over the 60 ps data
                                                                 transition limit (64.1 ps at an adder
                                                                 output); 121.42 mW against 119.16 mW
5         4, with the price of setup repair after the tree at   routed 95,591 cells, +4.8 ps setup; the
          5% of area for 1% of period in place of 20%            repair after the tree inserted 15,198
                                                                 buffers against 9,541
6         4, with the slew repairs keeping 10% of the limit in  routed 97,555 cells; the ECO ended at
          hand (commit 200505d, started as the release build)   -4.1 ps setup at the input ports
                                                                 (bsmp_data[49] to smp_data[49]) and +4.2 ps
                                                                 hold at FF; stopped before the top
7         6, with no buffering in setup repair after the tree   routed 92,516 cells, ECO +1.4 ps setup;
                                                                 64.3 ps data transition
8         Slice: only the placer's later repair pass kept       the pass added 29.3% of the cell area
          (``GPL_KEEP_OVERFLOW = 0.2``)                          again, placed 107,158; stopped
9         6, with power priced in the repairs                   setup repair at placement ended at -35.1 ps;
          (``set_opt_config -area_per_power 1``)                 after the tree it inserted 17,414 buffers;
                                                                 stopped
10        4, with the x4 scan flip-flop barred from the repairs  routed 99,505 cells; the ECO ended at
          (``SDFHx4``)                                           +2.3 ps setup; 120.22 mW
========  =====================================================  ============================================

What the trials show:

- Without the placer's repairs the slice loses 13 to 14% of its cells, but the setup
  repair at placement sizes the flip-flops up in place of the placer's output buffers:
  trial 4 had 6,025 SDFHx4 flip-flops against release 1.1's 1,303, and the flip-flops drew
  12.04 mW against 9.29 mW. The slice's power rose by 1.9%. With the x4 flip-flop barred
  (trial 10) the repairs buffered again, the cells rose to 99,505, and the power stayed
  above release 1.1's (120.22 mW).
- The slice's port paths (70% of the period outside, hold repaired at FF) have a narrow
  window, and without the placer's repairs the ECO closed them in trial 4 but not in trial
  6, whose only change was the slew margin. That is no margin to release on.
- Without the placer's repairs, adder outputs that met the transition limit on estimated
  wires broke it once routed; the slew margin that mends them (trial 6) cost 3,670 cells.
- At the top the same change saved 3,043 cells, and the top ECO then read 9.6 ps of hold
  against its 12 ps margin on scan inputs of the slices whose setup left no room for a
  buffer.

The runs table (runs/runs.csv) holds each trial as ``rc-1`` to ``rc-10``.

Best figures: trial 4, 93,885 slice cells (an engine of about 419,000 with trial 3's top,
against 406,000), with its power 1.9% above release 1.1's. The targets stay in
signoff/pending with these figures and causes.

Margins and the first builds of a release commit
------------------------------------------------

With the layouts at release 1.1's settings, two smaller changes were built as a release
candidate, each from a fresh clone with an empty build/ and ``make signoff`` at the pinned
thread counts:

- The ECO aimed 0.5 ps (the hold correlation check's tolerance) past each of its margins
  (commit 6a9c3d8). Release 1.1's slice read +5.0 ps of setup in the ECO and +4.84 ps in
  sign-off. Traced on ``cfg_data[29]`` to ``tap_data[29]`` with both timers' reports: the
  port budgets count from the register clock pin nearest the mean clock arrival
  (``at_mean_arrival``), and that pin's arrival at SS was 238.77 ps in the ECO's session
  (``g_lane[0].u_lane.low_sum_l2[9]``, both corners loaded) and 239.00 ps in sign-off's
  (``u_acc.g_cond[14].g_value[0].total[30]``, one corner a run). Within the ECO's session
  the pin that each corner alone would take stands at most 0.03 ps from the pin it took, so
  most of the 0.23 ps is the two timers' mean arrival, not the choice of pin.
- The top's tap-store SRAM clock buffers became BUFx16f (commit 5a55080), after the first
  build (commit 00ae459, stopped after the slice) rebuilt the top on the slice's new views
  and ``sram_clkbuf_3``, 30.9 um from its macro's clock pin, gave that pin 42.0 ps at SS
  in the flow's final report against the 40 ps clock limit.

The clean build of commit 5a55080 (``make signoff``, 2 h 03 min, exit 1):

======================================  =================================  =================================
Figure                                  npa_slice                          npa_top
======================================  =================================  =================================
verdict                                 SIGNOFF OPEN, 27 passed; open:     SIGNOFF OPEN, 26 passed; open:
                                        goals                              ir, levels, goals
setup at SS                             +5.294 ps                          +8.125 ps
hold at FF                              +7.328 ps                          +12.304 ps
power at the workload                   119.17 mW                          522.48 mW
placed cells                            107,974                            46,769
cell area                               12,561.6 um2                       6,023.8 um2
IR drop                                 0.322%                             2.97%, 2.98% (``tool:`` rows)
======================================  =================================  =================================

Both margins held in sign-off: the slice's setup over the ECO's 5 ps and the top's hold
over its 12 ps. The top's ``levels`` item is open because the slice's own run is OPEN on
its goals. But two of the project's checks failed:

- Flat timing of the whole engine at SS in the functional mode: -1.1 ps at
  ``u_slice0/smp_valid`` and -0.6 ps at ``u_slice3/smp_valid``, on the reset input's
  max-delay path from ``core_rst_n`` through the top into each slice (release 1.1: +3.6 ps
  flat). The top's own sign-off, which reads the slice through its timing views, passes
  this path. The top was rebuilt on the slice's new views, and the path lost 4.7 ps
  against release 1.1's flat figure; where along the path was not traced.
- The setup half of the correlation check, new in commit ba74d50, found no files: its
  file name ran into the shell's ``$mode`` variable (mended in commit 5aed97e). Its hold
  half passed: 0.43 ps in the slice and 0.28 ps at the top, at most 0.5 ps.

Every other check of ``make signoff`` passed: reset, scan shift, SLVT share (33.6% and
13.0%), floorplan, trunk layers (98.89% and 98.14%), transitions (clock 34.1 and 31.9 ps,
data 57.0 and 55.0 ps at SS), skew and insertion (27.2 ps, 58.6 ps, 562.6 ps), utilization
and channels (61.72%), nets over the slices (none), the top's own IR check (1.005% on VDD
and 1.034% on VSS with 16 um bumps every 30 um), and equivalence.

On the build of commit 00ae459, whose slice DEF is byte-identical to that of the build
above and whose slice GDS has the same geometry (KLayout's layout comparison; only the
merge's date stamps differ), the slice's ``--release`` run took 26 min:
``SIGNOFF FAIL npa_slice (not signed off): 28 passed; failed: goals``. Its ``record``
check compared 18 figures with runs/signoff.csv and passed; only the two goal items
failed, as open items do under ``--release``.

On the build of 5a55080, ``make handoff-views`` with the session pairs side by side took
4 min 23 s, and left every file that the sign-off runs read (both DEFs and GDS files, and
the slice's abstract and three timing views) with the hash that the runs recorded. The
top's ``--release`` run was started and stopped after 12 min, once the flat timing miss
ruled the build out. On the same build, at commit 5aed97e (which changes no layout
input), ``make -k check-hold-correlation check-hold-correlation-test check-handoff
check-handoff-test views-test check-pin-access size-report size-report-test
handoff-reports handoff-reports-test`` passed every item:

- hold correlation 0.43 ps in the slice and 0.28 ps at the top, setup correlation 0.33 ps
  and 0.38 ps (at most 0.5 ps); the three spoiled sign-off readings were refused;
- every hand-off view read back at both levels, the truncated SPEF refused, the abstract's
  pins on the outline (a pin 0.1 um inside refused), and 87 pins of the top routed from a
  test chip with no violation;
- the size report: 107,936 and 46,735 design cells, 478,479 in the engine;
- the hand-off GDS of each level has the hash that its sign-off run recorded (slice
  ``d332f7fa...``, top ``7e2753b3...``, written into the excerpts and SHA256SUMS), and a
  copy of the slice's GDS with one byte more was refused.

Since the recovery's targets are missed and the margin change cost flat timing, main
returned to release 1.1's layout settings (commit 618eb4e reverts both changes); the only
layout input that differs from release 1.1's is the ECO's setup step, which now finds
each end by name (commit 34c1221, a crash on a trial's layout). The slice's setup gap of
0.16 ps and the top's hold gap of 0.07 ps therefore stand as in release 1.1.

Main builds release 1.1's layouts again
---------------------------------------

``make signoff`` in a fresh clone of commit 618eb4e with an empty build/, started at
14:34 on 2026-12-25, built both layouts in about 20 min with release 1.1's figures: the
slice 107,960 cells, the ECO at +5.0 ps setup and +7.1 ps hold; the top 46,768 cells,
+6.2 ps and +12.0 ps, clock transition 34.4 ps and data 48.1 ps at SS. Their DEFs' sha256
are ``ae2a9c24...`` (slice) and ``c54e1470...`` (top); release 1.1's records hold no hash
to compare them with. The slice's sign-off run ended::

    SIGNOFF OPEN npa_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

with +4.84 ps setup, +7.03 ps hold and 119.16 mW, and its rows of runs/signoff.csv are
byte-identical to release 1.1's. The session ended before the top's sign-off run and the
project's checks of that build finished.
