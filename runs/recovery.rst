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
