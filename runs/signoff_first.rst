First whole sign-off run
========================

We ran the sign-off command whole on the routed slice of run ``route-13r`` (commit
a04b09c's scripts, RTL of commit bace50b) on 2026-12-24, with ``-j 4``, in about 31 minutes::

    signoff run signoff/npa_slice.toml -j 4

Verdict: SIGNOFF FAIL, 23 checks passed, 5 failed, 6 not applicable. The passed checks
include bench, coverage, mutants, size, equiv, rtl (756 of 25,878 compare points on random
cycles), crossings, placement, macros, grid, routing, electrical, parasitics, corners,
clocks, sdc, constrained, exceptions, power (118.15 mW), drc and lvs.

Failures, by class
------------------

=============  =====  ==============================================================  =========================
Check          Items  Worst figure                                                    Next step
=============  =====  ==============================================================  =========================
slack          2      hold -0.8 ps at FF, func and shift, one end                     hold repair after routing
ir             2      VDD 1.01%, VSS 0.98% against 0.5%                               denser straps by the SRAMs
gatesim        24     every run stopped on an RTL assertion before reset              assertions removed
structure      2      8 constant outputs (upd_data[127:120]), scan_mode unread        listed with reasons
record         1      no row in runs/signoff.csv yet                                  --record on a passing run
=============  =====  ==============================================================  =========================

Lines from the report::

    FAIL  slack        34 of 36 items passed, 900 s
            fail hold/func/FF: -0.000787 ns (at least 0), bsmp_index[10] to smp_index[10]$_DFF_P_/D
    FAIL  ir           0 of 2 items passed, 1244 s
            fail drop/VDD: 1.0121 % (at most 0.5), 7.09 mV at clkbuf_leaf_59_core_clk (121.23, 42.39)
            fail drop/VSS: 0.98129 % (at most 0.5), 6.87 mV at clkbuf_leaf_15_core_clk (16.362, 42.12)
    FAIL  gatesim      0 of 24 items passed, 1505 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones:
                 %Error: npa_tapstore.sv:254: Assertion failed in npa_tb.dut.u_tapstore

The gate runs of the slice simulate the top around it as RTL, from random register
contents. The assertions of the top's RTL were only disabled while their reset was low, and
a random start can hold the synchronized reset high before the reset pin acts, so they
fired at the first edge of every run. They were removed (commit after a04b09c); the
testbench checks the same rules at the ports, and the netlists did not change. The gate
runs were not repeated before this record was written.

The hold miss is an input port whose budget counts from the mean clock arrival, which lies
on the gated branch and arrives 30 ps before the capturing flop at FF. The drop is worst
at clock leaf buffers beside the SRAM rows, where the M5 and M6 straps have gaps.

Project checks on the same layouts
----------------------------------

``make -k check-layout`` on both routed levels (top of run ``troute-18``):

- Trunk wire on trunk layers: slice 93.8% of 4,008 um on M5-M6, top 95.5% of 6,614 um on
  M6-M7.
- Clock transition: slice 38.7 ps worst at SS; top 43.1 ps at the tap-store SRAM clock
  buffers at SS (22 pins over 40 ps), which fails. Data transition: 57.5 ps worst.
- Skew and insertion at SS: slice 15.8 ps and 253 ps; flat across the hierarchy 54.5 ps
  and 570 ps, SRAM clock pins counted.
- Flat timing of the whole engine, func and shift at SS and FF: no negative slack (setup
  +2.0 ps, hold +8.4 ps at the worst corner).
- Routed slice utilization 58.9%.

Not run: the whole sign-off of the top (started after this record), the scan shift
simulation and the equivalence proof on the routed netlists of this state.

The top's whole run
-------------------

``signoff run signoff/npa_top.toml -j 4`` on the routed top of ``troute-18`` (RTL without
the assertions) had reported these checks when this record was written, 24 minutes in:

- Passed: lock, size, design, structure, crossings (9 entries), rtl, equiv, grid,
  placement, parasitics, slack (45 of 45 items, every mode and corner), corners,
  constrained, clocks, exceptions, sdc, coverage, power, bench, macros, routing, lvs and
  gatesim (24 of 24, which also clears the slice's assertion failure for the slices as RTL).
- Failed: electrical, with 5 data pins over 60 ps at SS (worst 89.7 ps at ``_18340_/A1``)
  in both modes, and ir, with 4.15% on VDD and 4.16% on VSS against the top's 1.5% share,
  at ``u_slice2``, the slice farthest from the M9 feed's dense part.
- Mutants passed later in the same run (2,242 s).
- Not reported: drc, levels (which must fail while the slice has not passed), goals and
  record. The run was stopped after 37 minutes while the DRC deck ran, so it has no
  verdict.

Lines from the report::

    FAIL  electrical   11 of 13 items passed, 272 s
            fail slew/func/SS: 5 pins over; worst _18340_/A1 0.08973 ns (at most 0.06)
    PASS  slack        45 of 45 items passed, 273 s
    FAIL  ir           0 of 2 items passed, 874 s
            fail drop/VDD: 4.1521 % (at most 1.5), 29.1 mV at u_slice2 (484.974, 96.104)
