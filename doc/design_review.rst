=========================
Gokarna-NPA design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Every finding
below was shown with a failing case, and the plan was changed as listed. Tests
are named by their testbench run (``+test=NAME``).

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The halo was 3 positions. The first position of slice 1 (9,216) needs
       the noise at 9,213, which needs the hard bits at 9,211 and 9,212, so
       the first two positions of slices 1 to 3 differed from a whole-sector
       model in every pass.
     - high
     - 5 soft decisions and 3 samples before each quarter and 1 soft decision
       after it, derived from the tap counts. The values outside the sector
       are specified.
     - ``+test=case +case=edges``, with data that makes every quarter edge
       and both sector ends change the result, and ``+test=case +case=random1``
   * - R2
     - The only sample buffer was unprotected. ``smp_ready`` rose after a
       commit, so the next sector overwrote the current one before its next
       iteration, and a pass could start on the last soft beat with samples
       still missing.
     - high
     - A pass starts only when all sample and soft beats are in.
       ``smp_ready`` stays low from the last sample beat until firmware
       releases the sector.
     - ``+test=backpressure``, with samples lagging the soft decisions and
       the next sector offered before the release
   * - R3
     - Five 40-bit values (200 bits) do not fit a 128-bit update beat, and
       narrowing them changes the function. At two beats a condition the
       commit is about 50 cycles, not 34.
     - medium
     - Two beats a condition with ``upd_half``. The commit is planned at 51
       of 64 cycles, with slice 2's extra retiming stage.
     - ``+test=case +case=saturate``, with accumulators near full scale
       compared at full width, ``+test=case +case=smallshift``, with a shift
       of 0 and no saturation, and the commit figure of ``+test=workload``
   * - R4
     - Clock gates closed outside the pass state cut off the 11-cycle drain
       and the update readout, so a commit never ended. Gated flops also
       missed the synchronous reset, so partial sums from a pass cut by a core
       reset entered the next pass.
     - high
     - Gates are enabled from the tap-set load through the last update beat,
       and while the synchronized core reset is asserted. The reset's minimum
       length covers the deepest gated pipeline.
     - ``+test=reset_core`` (core reset in mid-pass and in the tap-set load,
       then a full pass against the model), ``+test=reset_min``, the four-state reset simulation and
       netlist runs from a random start state
   * - R5
     - Broadcasting the source set after the last soft beat added about 20
       cycles, so a pass measured from the last beat was 2,324 cycles against
       2,304.
     - medium
     - The source set is loaded while the soft decisions load. The pass is
       measured from the first buffer read to the last, and the start latency
       is specified apart.
     - Pass figure and start-latency check of ``+test=workload``
   * - R6
     - The source set was read twice, so a baseline write in mid-pass mixed
       new taps with gradients of the old ones. Step or set-number writes in
       mid-commit split a commit, and a 32-bit write to a 64-bit word needed a
       read-modify-write that could overwrite a commit write.
     - medium
     - ``npa_avg`` keeps the 16 words it read. STEP, SETS and TARGET are
       shadowed at the tap-set load. Tap words go through a holding register.
       Writes to the source or target set during an iteration are handled as
       in S3.
     - ``+test=registers`` and ``+test=case +case=inplace``
   * - R7
     - With update ports at the east end of the north edge, the backbone
       between slices 0 and 3 carried at least 568 wires against 364 tracks.
     - high
     - Update and tap-set ports on the slice's east edge next to T, only
       slice 3 mirrored, scan pins toward the nearest die edge, the register
       port along the top strip and a 12 um backbone. About 210 wires remain
       against 437 tracks.
     - The top's global route with no overflow, and its congestion map in
       the run records
   * - R8
     - A slice sized for 62% at first placement reads 65 to 71% when routed,
       because the tree, repair, hold buffers and scan add 8 to 24% of the
       cell area.
     - medium
     - The slice is sized so that the routed slice lands at 62%, about 56%
       at first placement.
     - The utilization check on the routed slice
   * - R9
     - 161 um of unbuffered M7 from the clock pin gives about 59 ps of
       transition against 40 ps, and the plan had spent all 40 ps.
     - low
     - The trunk is buffered at the pin and about every 70 um, and the tree
       aims at 35 ps at SS.
     - The clock-slew check at every corner and mode
   * - R10
     - At about 1.6 W/mm\ :sup:`2` the top's estimated drop was 1.3%
       against the 1.4% then planned for it, too little margin for an
       estimate.
     - low
     - The split is 0.5% in a slice and 1.5% in the top. Checked on the
       layout, bumps 100 um apart gave 17.8%, so the integration notes
       now ask for 16 um bumps every 30 um, which read 1.04% (clean build
       of commit 20c1c4b).
     - Sign-off's IR check of the slice, and the project's IR check of the
       top with those bumps as sources

Later reading
=============

A later reading of the revised plan, with the port and protocol decisions in
place, found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Detector reads and commit writes shared the single-port tap store with
       no wait signal and no priority, so a read in a commit cycle was either
       lost or blocked the write.
     - high
     - ``tap_ready`` and the fixed priority commit, load, register,
       detector. Waits are bounded, and read data returns 3 cycles after
       acceptance.
     - ``+test=detector``
   * - S2
     - A release during a pass let the next sector overwrite the samples being
       read. A release during a soft load paired the old soft decisions with
       the new samples.
     - high
     - ``smp_ready`` stays low until the pass and commit end. A release
       during a soft load discards its count.
     - ``+test=backpressure`` and ``+test=registers``
   * - S3
     - A register write held off until the commit ended had no time limit, so
       no reset length could cover the handshake.
     - medium
     - Such writes are acknowledged at once, discarded and flagged in
       STATUS.write_rejected.
     - ``+test=registers`` and ``+test=reset_min``
   * - S4
     - The detector could not tell when the new set was complete, and the
       commit latency had no observable end.
     - medium
     - ``tap_done`` and ``tap_done_set``. The commit figure is measured to
       ``tap_done``.
     - ``+test=detector`` and the commit figure of ``+test=workload``
   * - S5
     - Firmware could read the two halves of a tap word from different
       commits.
     - low
     - A low-half read captures the whole word, and the high half is read
       from that capture.
     - ``+test=registers``
