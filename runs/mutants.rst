Mutant checks
=============

We ran sign-off's mutant check on both levels with the testbench of commit c8178d5, then
again after the directed checks of commit 8bd140b. Both levels are tested by the top-level
testbench, the slice in place as ``dut.u_slice0`` to ``u_slice3``.

Commands::

    signoff run signoff/npa_slice.toml --only lock,design,bench,mutants -j 4
    signoff run signoff/npa_top.toml --only lock,design,bench,mutants -j 4

=========  =====================  =====================  ========================
Level      First run (all, ctl)   Second run (all, ctl)  Bar (all, control)
=========  =====================  =====================  ========================
npa_slice  26 of 30, 19 of 20     28 of 30, 19 of 20     26 of 30, 14 of 20
npa_top    25 of 30, 14 of 20     29 of 30, 19 of 20     26 of 30, 14 of 20
=========  =====================  =====================  ========================

The first top run failed the bar. Its survivors and the checks that now catch them:

- The tap-set load flag not reset. A core reset now cuts a load two cycles after the first
  soft beat, and ``tap_ready`` must then stay high with no access pending.
- The register path's enable of one tap-store macro stuck at 0, and the write enable of the
  fourth macro inverted. No test had used sets 48 to 63. The register run now writes and
  reads a word in each macro through both ports.
- Bit 0 of the carry-save slice sum inverted. A rounding shift hides an error of one, so a
  new case (``smallshift``) commits with shifts of 0 and no saturated field.
- The holding register loaded on a read. The register run now reads another word between
  the two halves of a write.

Survivors that no legal stimulus shows
--------------------------------------

These were judged by reading the RTL and by running each mutant on every run. They are
weaknesses of the mutant draw rather than of the testbench, and are listed here.

- Slice 3's sample-halo compare with index bit 1 stuck at 1 also captures beat 3453, but
  samples arrive in order, so beat 3455 always overwrites it before a pass can start.
- Slice 3's ``rd_half`` without reset. It is on the free clock and settles within two cycles
  of a reset that lasts at least 64.
- A lane's valid stuck at 1 after stage 1. Outside a pass the lane window shifts in zeros,
  so the extra positions carry weight 0 and add exactly 0.
- The slice clock gate's enable stuck at 1. This costs power only, because all logic behind
  the gate is qualified by valid flags.
- The reset of one accumulator select entry written to the wrong address, and the
  reconstruction's valid without reset. Both settle within two cycles of reset.

Survivor that the testbench misses
----------------------------------

The top's sign-off run on the build of commit b000b36, whose tap store resets its holding
register and capture, drew a new mutant in the tap store that survived (the check still
passed its bar):

- ``!rq_taken`` stuck at 1 in the tap store's register issue term. A register access then
  issues again in every cycle until its completion, which repeats the same write or read
  and keeps ``tap_ready`` low longer. By reading the RTL, a read that meets a
  tap-set load would then hold ``tap_ready`` low beyond the 17 cycles that the interface
  notes give (not simulated), but the testbench does not measure that run, and its copy is
  locked. This is a weakness of
  the testbench and stays open.

Coverage of commit 8bd140b's testbench: lines 888 of 888, branches 280 of 281. The one
branch left is the scan-mode bypass of the reset synchronizer, which is excluded in the
top's sign-off configuration with its reason.
