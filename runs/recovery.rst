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
2         1, and slack beyond the target given back for area     placed 84,683, -0.8 ps; routed 93,440 cells
          from placement on (``set_opt_config -spend_slack 1``)  against 107,960; the ECO ended at +2.8 ps
                                                                 setup, under its 5 ps margin
3         Top: as 2, on release 1.1's slice views                placed 44,120 (13,099 taps) against 59,333,
                                                                 +19.1 ps; routed 43,725 against 46,768; the
                                                                 ECO ended at +9.6 ps hold at FF, under its
                                                                 12 ps margin
4         2, and the repairs after the tree and global routing   routed 93,885 cells, ECO +5.0 ps setup and
          aim at the ECO's 5 ps setup margin                     +7.0 ps hold; 17 pins over the 60 ps data
                                                                 transition limit (64.1 ps at an adder
                                                                 output); 121.42 mW against 119.16 mW
5         4, with the price of setup repair after the tree at    routed 95,591 cells, +4.8 ps setup; the
          5% of area for 1% of period in place of 20%            repair after the tree inserted 15,198
                                                                 buffers against 9,541
6         4, with the slew repairs keeping 10% of the limit in   routed 97,555 cells; the ECO ended at
          hand (commit 200505d, started as the release build)    -4.1 ps setup at the input ports
                                                                 (bsmp_data[49] to smp_data[49]) and +4.2 ps
                                                                 hold at FF; stopped before the top
7         6, with no buffering in setup repair after the tree    routed 92,516 cells, ECO +1.4 ps setup;
                                                                 64.3 ps data transition
8         Slice: only the placer's later repair pass kept        the pass added 29.3% of the cell area
          (``GPL_KEEP_OVERFLOW = 0.2``)                          again, placed 107,158; stopped
9         6, with power priced in the repairs                    setup repair at placement ended at -35.1 ps;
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

The top of the build of 618eb4e, on release 1.1's layouts, was judged in a later session,
first with ``signoff run signoff/npa_top.toml --only slack`` (2 min 34 s) and ``--only power``
(522.12 mW, of which 0.64 mW is the top's own leakage), and ``make check-hold-correlation``
then passed at both levels: hold 0.16 ps and setup 0.18 ps in the slice, 0.14 ps and
0.14 ps at the top (at most 0.5 ps). Then the top's release run, the first since release
1.0, ran on that build with the checkout at commit 364e901, which changes no input of a
layout (``signoff run signoff/npa_top.toml --release -j 10``, 34 min)::

    SIGNOFF FAIL npa_top (not signed off): 27 passed; failed: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Every other bar passed, ``record`` too, which compared 20 figures with release 1.1's rows
of runs/signoff.csv. The failed items are the two ``tool:`` IR rows (2.9683% on VDD and
2.9756% on VSS, 20.8 mV at ``u_slice1``), ``levels`` (the slice's own run is OPEN on its
goals) and the two goals (46,768 placed cells against 46,000; 522.12 mW against 470). It
read +6.2 ps of setup and +11.9 ps of hold, 6,025.9 um2 of cells and 0.64 mW of the top's
own leakage.

Second margin candidate: the ECO's gap and the reset's bypass paths
--------------------------------------------------------------------

The first candidate (commit 5a55080, above) held both margins in sign-off but missed flat
timing by 1.1 ps on ``core_rst_n`` to ``u_slice0/smp_valid``. That path was traced in its
flat timing report: from the pin through 11 buffers to ``_18340_``, an OA222 gate, then
across the top and into the slice to the flop's synchronous reset. The gate is the reset
synchronizer's output multiplexer (``scan_mode ? pin : third stage``, npa_rst_sync), which
synthesis built with the consensus term (pin | third stage). With ``scan_mode`` at 0 the
multiplexer passes the third stage, and equivalence proves the netlist equal to that RTL,
so the path is false in the functional mode; but the timer keeps the gate's arc from the
pin and bounded the path by the pin's one-period ``set_max_delay``. The top's own timing
reads the slices through their views: its sign-off passed every path with at least 8.1 ps,
so it read this one at least 9.2 ps better than flat timing, and no repair of the top saw
it. Release 1.1's +3.6 ps flat was not held by any step.

Commit 7862ea6 declared those paths false for setup in the functional SDC
(``set_false_path -setup -from`` the reset pins ``-to [all_registers -data_pins]``), the
pins keeping their bound to the synchronizers' reset pins, and restored both changes of the
first candidate (5a4f2e9, 55fe3fd). On the first candidate's layouts, rebuilt only at the
top in a copy of that build, sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks
passed (15 exceptions covering 1,289 endpoints, against 14 and 978), and flat timing read
+14.4 ps. The rebuilt top (7 min) passed the layout checks, and sign-off's timing checks
read +11.35 ps of setup and +12.82 ps of hold.

``make signoff`` from an empty build/ in a fresh clone of 7862ea6 (started 16:37 on
2026-12-25) took 2 h 12 min and ended with exit 2. Its slice DEF is byte-identical to the
first candidate's (sha256 ``7bbe56b8...``), and its top DEF to the top rebuilt above and to
the one that CI's local run built (``5e47a243...``).

======================================  =================================  =================================
Figure                                  npa_slice                          npa_top
======================================  =================================  =================================
verdict                                 SIGNOFF OPEN, 27 passed; open:     SIGNOFF OPEN, 26 passed; open:
                                        goals                              ir, levels, goals
setup at SS                             +5.294 ps (cfg_data[29])           +11.352 ps (u_slice3/scan_in[27])
hold at FF                              +7.328 ps                          +12.816 ps
power at the workload                   119.17 mW (leakage 2.79 mW)        522.69 mW (own leakage 0.72 mW)
placed cells                            107,974                            48,190
cell area                               12,561.6 um2                       6,160.8 um2
IR drop                                 0.322%                             2.9686%, 2.9759% (``tool:`` rows)
SLVT share, routed                      33.6%                              22.1% (release 1.1: 13.0%)
design cells (``make size-report``)     107,936                            48,154 (engine 479,898)
======================================  =================================  =================================

Both margins held in sign-off, and every project check of ``make signoff`` passed but
one: flat timing +13.5 ps at SS and +7.9 ps of hold at FF; four-state reset; scan shift
(28 and 130 chains); SLVT share; floorplan; trunk layers (98.89% and 97.97%); transitions
(clock 34.1 and 34.9 ps, data 57.0 and 57.3 ps at SS); skew 27.2 ps in a slice and 56.3 ps
across the hierarchy, insertion 546.7 ps; utilization 61.72% and channels 9.99, 9.99 and
11.99 um; no net over the slices; the top's own IR check (1.106% on VDD and 1.136% on VSS
with 16 um bumps every 30 um, 0.984% and 0.981% along every M9 strap; release 1.1: 0.900%,
0.925%, 0.736% and 0.755%, the worst now at the tap-store SRAMs' BUFx16f clock buffers); and
equivalence at both levels. On the same build ``make handoff-views`` took 4 min 26 s, and
``check-handoff``, its bad-SPEF case, ``views-test``, ``check-pin-access`` (87 pins, no
violation) and the size report with its bad inputs passed in 2 min 12 s.

The check that failed is the correlation between the ECO and sign-off. On the top it first
stopped on sign-off's timing table, whose line for the new exception lists 826,464
characters of pins (the check failed, and commit 3a17903 lets it read such a line). Read in
full, the top's gaps were over the 0.5 ps tolerance: setup 1.77 ps at SS and hold 0.68 ps
at FF, sign-off the lower, on the slices' ``scan_in`` pins, which the top's ``scan_in``
ports feed in the functional mode. Their input delays count from the register clock pin
nearest the mean arrival. Sign-off's timer took ``u_avg.wr_data[22]$_DFFE_PP_/CLK`` (late
arrival 507.8 ps at SS), and the layout tool's session ``u_tapstore.ex_wdata[38]$_DFF_P_/CLK``
(506.04 ps): in the layout tool's session the two pins' midway arrivals stand 0.019 and
0.001 ps from its mean of 466.17 ps, so a difference of hundredths of a picosecond between
the timers picks the pin, and the pins' late arrivals differ by 1.76 ps. The same mechanism
gave the slice's 0.23 ps. Within the layout tool one corner or three loaded gave the same
pin (13.09 ps and 13.10 ps of setup on that end). Release 1.1's top passes the same check
at the same kind of ends: its ten worst setup ends are the slices' ``scan_in`` pins too, and
there the two timers' readings stand 0.12 to 0.14 ps apart. Its hold gap of 0.07 ps (+11.93
ps in sign-off against the ECO's 12 ps margin) lies on port ends as well
(``u_smp_in.port_data[26]`` and ``[20]``, fed by the ``smp_data`` ports).

So the second candidate is not released either: main returns to release 1.1's settings
(commit 8b842b5), and the margin gaps stay open. A fix at the cause would choose the
reference pin so that both timers agree on it, for example among the pins near the mean the
one that both rank first by a figure that does not hang on hundredths of a picosecond; that
changes the constraints of both levels and needs a new build, which did not fit this
session.

On the build of 7862ea6 the top's release run (``signoff run --release -j 10``, in a folder
of its own, 36 min) ended::

    SIGNOFF FAIL npa_top (not signed off): 27 passed; failed: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Its ``record`` check compared 20 figures with that build's runs/signoff.csv and passed. The
failed items are the two ``tool:`` IR rows (2.9686% and 2.9759%), ``levels`` (the slice's
own run is OPEN on its goals) and the two goals (48,190 cells, 522.69 mW); every other bar
passed. The slice's release run was not repeated on this build: its DEF is byte-identical
to the one that the release run on the build of 00ae459 judged (above).

Third margin candidate: one reference register, one mode a corner
------------------------------------------------------------------

The second candidate showed that the ECO and sign-off chose different reference registers
for the port budgets. There were two causes. The kit's helper names the register nearest
the mean arrival, and on the slice 2,709 registers stand within 1 ps of the mean at SS, so
hundredths of a picosecond between the two timers decide the choice. And sign-off times
each corner in a session of its own, while the ECO times both corners in one mode, where a
port delay has one reference register for both corners.

Commit 202e603 changes both. ``constraints/port_reference.tcl`` takes, of the registers
whose midway arrival lies within 1 ps of the mean at the corner, the one whose name sorts
first. Setup counts from the slowest corner of the session and hold from the fastest, and
each session prints how far the nearest register stands from the band's edge. The ECO and
the correlation check time each corner in a mode of its own (``eco_corner_modes`` in
``flow/eco_extract.tcl``), so each mode counts from the register that sign-off's session of
that corner chooses. The commit also carries the second candidate's false path for the
reset pins in the functional mode.

We first judged the change on release 1.1's layouts (the build of 618eb4e), with the new
SDCs and no new layout:

======================================================  ====================================
Run                                                     Result
======================================================  ====================================
slice, sign-off ``--only`` sdc, clocks, slack,          all passed in 9 min 40 s; setup
constrained, exceptions                                 +7.206 ps, hold +6.985 ps
top, the same checks                                    slack, clocks, sdc, constrained
                                                        passed (setup +5.984 ps, hold
                                                        +12.074 ps); exceptions failed on
                                                        a line number, because a comment
                                                        was added to the SDC during the run
slice correlation, both corners in one mode             setup 0.03 ps; hold failed, 0.66 ps
                                                        at SS on port ends
slice correlation, one mode a corner                    hold 0.07 ps, setup 0.03 ps
top correlation, one mode a corner                      hold 0.03 ps, setup 0.03 ps
top, sign-off ``--only ir``                             2.9683% and 2.9756%, as before
======================================================  ====================================

Sign-off's sessions chose the same registers as the layout tool at SS and FF in both
levels (for example ``beat[0]`` and ``bias_l1[11]`` in the slice). The registers' offsets
from the mean differ between the two timers by up to 0.05 ps, which is what the band's
edge has to stand clear of.

``make signoff`` from an empty build/ in a fresh clone of 202e603 (started 21:09 on
2026-12-25) routed both levels in 13 min. The slice ended SIGNOFF OPEN on its goals alone, with setup +5.321
ps and hold +6.985 ps on ``smp_data[18]``, under the ECO's 7 ps hold margin, 107,799 placed
cells and 119.55 mW. The top's run passed every check but the ``tool:`` IR rows (2.9779%
and 2.9851%) before its DRC, with setup +5.068 ps and hold +12.004 ps, and its sessions
chose the layout tool's registers at SS and FF (``cfg_cond[11]``, 0.981 ps from the mean
in the layout tool and 0.930 ps in sign-off, and ``busy_land[0]``). The run was stopped
there for the next candidate.

What is left between the timers once they count from the same register is their own
difference, up to 0.07 ps on the worst ends. Commit 04a94cb makes the ECO aim 0.1 ps past
each margin (``ECO_TIMER_GAP``).

``make signoff`` in a fresh clone of 04a94cb, from an empty build/ (the layout built by
``make grade synth place route`` from 22:04 to 22:17, then ``make signoff`` from 22:31, 1 h
49 min, exit 2):

======================================  =================================  =================================
Figure                                  npa_slice                          npa_top
======================================  =================================  =================================
verdict                                 SIGNOFF OPEN, 27 passed; open:     SIGNOFF OPEN, 26 passed; open:
                                        goals                              ir, levels, goals
setup at SS                             +5.321 ps                          +5.226 ps
                                                                           (``u_sd_in.port_data[98]``)
hold at FF                              +7.170 ps                          +12.092 ps
power at the workload                   119.54 mW (leakage 2.82 mW)        524.13 mW (own leakage 0.67 mW)
placed cells                            107,804                            46,592
cell area                               12,648.6 um2                       6,062.3 um2
IR drop                                 0.323%                             2.9779%, 2.9850% (``tool:`` rows)
SLVT share, routed                      34.0%                              15.8%
design cells (``make size-report``)     107,766                            46,558 (engine 477,622)
======================================  =================================  =================================

Every margin held in sign-off: the slice's setup and hold over the ECO's 5 and 7 ps, the
top's hold over its 12 ps. The correlation check read its largest gaps at 0.06 ps (hold)
and 0.05 ps (setup) in the slice and 0.02 ps and 0.10 ps at the top, against 0.16 and 0.18
ps, and 0.14 and 0.14 ps, in release 1.1. Sign-off's sessions chose the ECO's registers
(``bias_l1[10]`` at SS and ``beat[0]`` at FF in the slice, ``busy_land[3]`` and
``busy_land[0]`` at the top). The nearest to the band's edge stood 0.090 ps from it
(``beat[1]``, the slice at TT). With the reset paths declared false, the engine's flat
timing read +5.2 ps of setup at SS and +7.2 ps of hold at FF.

One project check failed: the slice's routed utilization, 62.0008% of the core in cells,
taps and SRAMs against at most 62%. The cells take 12,648.6 um2, 89 um2 more than in
release 1.1 (61.71%), and 0.25 um2 over the limit. The layouts of 1.1 and 04a94cb are the
same up to the clock tree; the repair after the tree, which reads the port budgets, then
took another course (2,445 buffers in its first setup pass against 3,552, and a second
pass that resized 84,639 instances), and the design area after global routing stood at
19,148 um2 against 19,051 um2. The earlier build of 202e603 had 12,649.3 um2 of cells, so
the ECO's 0.1 ps did not cause it. No step of the flow takes area back after routing, so
the candidate is not released.

Every other check of ``make signoff`` passed: four-state reset; scan shift; SLVT share;
floorplan (28 and 130 chains); trunk layers (98.91% and 98.24%); transitions (clock 34.2
and 33.4 ps, data 58.6 and 50.4 ps at SS); skew 13.8 ps in a slice and 44.5 ps across the
hierarchy, insertion 534.9 ps; channels 9.99, 9.99 and 11.99 um; no net over the slices;
the top's own IR check (1.011% on VDD and 1.003% on VSS with 16 um bumps every 30 um, at
the tap-store SRAMs' clock buffer ``sram_clkbuf_3``); the correlation check and its spoiled
readings; equivalence at both levels. ``make handoff-views`` took 4 min 11 s, and
``check-handoff``, its bad-SPEF case, ``views-test``, ``check-pin-access`` and the size
report with its bad inputs passed in 2 min 12 s.

On the candidate's routed slice, in a session that reads it as the ECO does, the layout
tool's power recovery (``repair_timing -recover_power 100``, with and without the ECO's
margins) changed the wiring of 142 and 769 nets and left the cell area at 12,648.6 um2, so
it takes back no area here. A next attempt can bound the repair after the tree instead
(its ``-max_utilization`` option), or size cells down after routing by script.

Both levels' release runs ran on the candidate's build (``signoff run --release -j 8``, each
in a folder of its own). The top's took 42 min and ended::

    SIGNOFF FAIL npa_top (not signed off): 27 passed; failed: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults

with ``record`` passing against the build's own 20 figures, and only the two ``tool:`` IR
rows (2.9779% and 2.9850%), ``levels`` (the slice's run is OPEN on its goals) and the two
goals (46,592 cells, 524.13 mW) failing.

The slice's took 18 min and ended::

    SIGNOFF FAIL npa_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing (18 figures) and only the two goals failing (107,804 cells,
119.54 mW). Sign-off reports the utilization as a figure (62.0008%), and none of its checks
failed on it, so the slice's miss shows in the project's check alone.

A weakness of the reference rule stays: the two timers place a register's offset from the
mean 0.02 to 0.05 ps apart, so where a register stands that close to the band's edge they
can still choose different registers. In these builds the nearest stood 0.090 ps from the
edge in sign-off (0.019 ps in the layout tool on the top of 202e603, where both still chose
``cfg_cond[11]``). Each session prints that distance.

Area recovery after routing
---------------------------

The third candidate missed utilization by 0.25 um2 of cells, and nothing in the flow took
area back once the layout was routed. The repair before routing sizes drivers for the
slew and slack that it foresees on estimated wires; on the candidate's routed slice,
19,342 cells off the clock tree had more than 60 ps of setup slack at every corner and a
smaller size of their own function and Vt. Commit b86702f adds an area step to the ECO
(``flow/eco_area.tcl``), between its first and second rounds: each such cell, most slack
first, takes the smallest size with which its output keeps 40 ps of setup slack, its
output and the outputs that drive it keep their hold slack (or the ECO's margin plus a
gap), and no pin of its own or of its loads passes 50 ps of transition. A smaller size
fits inside the old one's sites, so no other cell moves; the resized cells' nets are
routed again, and the second round reads the new wires.

It was judged on the candidate's own databases (the clean build of 04a94cb), each level's
ECO run again in a session from its database before the ECO, at six threads:

=========================================  ==========================  ==========================
Figure                                     npa_slice                   npa_top
=========================================  ==========================  ==========================
cells with the slack and a smaller size    19,606                      14,535
cells taken to a smaller size              17,383 (25,996 trials)      13,942 (19,110 trials)
cell area taken back                       465.58 um2                  501.14 um2
nets routed again, router violations       28,992; 0                   19,266; 0
second round's hold buffers                10                          61 (62 without the step)
ECO's end, setup and hold                  +5.1 ps, +7.1 ps            +5.3 ps, +12.2 ps
ECO's run time                             7 min 34 s                  3 min 50 s
utilization (project check)                60.50% (62.00% before)      no limit
=========================================  ==========================  ==========================

Most of the slice's cells were buffers and inverters taken one size down (2,605
``BUFx3_ASAP7_75t_R`` to ``BUFx2``, 1,853 ``INVx2_ASAP7_75t_R`` to ``INVx1``), and 253
``AO221x2`` became ``AO221x1``. The level's slew, capacitance and fan-out violations stayed
at none, and the worst slack at each corner was unchanged after the swaps on the old
wires.

The first trial, with the step after the Vt recovery and no round after it, showed why it
sits between the rounds: the router also moved wires next to the 28,516 rerouted nets, the
clock's among them, and the worst port end lost 2.1 ps of setup at SS (``bsd_data[21]``,
from +5.49 to +3.19 ps, where a neighbouring net's load rose from 1.79 to 2.10 fF) and the
worst hold at FF fell from +7.15 to +6.24 ps, with no resized cell on either path.

The step stops the run if the level's slew, capacitance or fan-out violations rise. With
its transition bound set to 1000 ps, 30 ps of slack and no slack kept, it stopped on
27,255 slew violations (scratch run on the same slice).

``make signoff`` in a fresh clone of b86702f, from an empty build/ (started 02:27 on
2026-12-26), ran the step as on the candidate's databases: the slice's ECO repeated the
scratch run's figures exactly (17,383 cells, 465.58 um2). The slice's sign-off run ended::

    SIGNOFF FAIL npa_slice (not signed off): 26 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +5.077 ps and hold +7.126 ps, 107,813 placed cells, 12,183.7 um2 of cells
(utilization 60.50%) and 118.56 mW (119.54 mW before the step). Its electrical check
failed on transition at SS: ``rebuffer56623/Y`` (61.49 ps) and the load on its net (61.54
ps) against 60 ps. The top's run failed the same check on 5 pins (63.6 ps at
``u_slice3/bsd_data[49]``, whose limit in the slice's view is 59.36 ps) and read the
``tool:`` IR rows at 2.9534% and 2.9606%; the build was stopped there. CI on the same
commit, run here from a fresh clone with an empty HOME beside that build, failed on the
project's transition check alone (the same pins) in 28 min 36 s.

The cause: ``rebuffer56623`` went from ``INVx3`` to ``INVx1`` and its load from ``BUFx6f``
to ``BUFx2``, each judged at 50 ps or under on the old wires; rerouted, their net has 3.37
fF of wire, and the ``INVx1`` drives it at 61.8 ps. A swap keeps the net's extracted
parasitics (checked by swapping the cell back and forth in a session), so the old wires
were read right, and the new wire is what moved. Run again on the candidate's slice, the
Vt recovery also took a ``BUFx4f`` whose net then read 61.6 ps to LVT: that step never
looked at transitions, and the area step had changed which cells it picked.

Commit af04027 mends both. After the reroute, the area step extracts the new wires and
takes every resized cell over a bound (50 ps on its net, 40 ps of setup slack at its
output) back to its old size, routing its nets again, until none is left (at most six
passes); the level's slew, capacitance and fan-out violations must not rise. The Vt
recovery keeps a swap only while the cell's net stays at or under 50 ps, and both levels'
ECOs stop if their timer counts any slew violation at the end. Run again on the
candidate's databases:

=========================================  ==========================  ==========================
Figure                                     npa_slice                   npa_top
=========================================  ==========================  ==========================
over a bound on the new wires, by pass     179, 22, 1, 0               109, 10, 2, 0
cells kept at a smaller size               17,181                      13,821
cell area taken back                       456.14 um2                  491.97 um2
Vt swaps refused for transition            70 of 1,969                 (no Vt step)
slew violations at the ECO's end           0 (8 before the mend)       not counted (the guard came
                                                                       after this run)
ECO's end, setup and hold                  +5.1 ps, +7.1 ps            +5.4 ps, +12.2 ps
=========================================  ==========================  ==========================


``make signoff`` in a fresh clone of af04027, from an empty build/, ended with exit 0 in 2 h
18 min, every limit met at both levels but the top's ``tool:`` IR rows, and every project
check passed; the slice's ECO repeated the scratch run's figures above. That build is
release 1.2 (runs/release-1.2.rst).
