=========================
Gokarna-NPA specification
=========================

Gokarna-NPA re-estimates the data-dependent noise predictor of a hard-disk
read channel between global iterations of a sector. It takes the equalized
samples of a sector and the LDPC decoder's soft decisions, and writes an
updated tap set (three predictor taps, a bias and a variance for each of 16
conditions) into a tap store that the detector reads. One instance is the
whole engine of one read channel.

The engine is built in ASAP7 for the long-life nearline grade at 1.4 GHz.
Four identical hardened slices (``npa_slice``, instances ``u_slice0`` to
``u_slice3``) sit under a shared top (``npa_top``). Slice s owns positions
9,216 s to 9,216 s + 9,215 of the 36,864 positions of a sector. The top
broadcasts the input streams, averages the four slices' updates into the tap
store, and holds the sector sequencer and the register port.

The ports, the register map and all outcomes seen at the ports are given in
the interface notes. This document gives the function, the sequencing and the
implementation plan.

Sizes, delays and utilizations below are planned or estimated unless they
name the run that measured them, and SRAM figures rest on a typical-only
abstract model, so they are estimates too. The floorplan figures are
recomputed from the measured slice at RTL freeze, under Floorplan.

Function
========

The function is bit-exact. The reference model and the testbench follow it to
the bit.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Quantity
     - Symbol
     - Format
     - Range or unit
   * - Equalized sample
     - y[p]
     - signed 8-bit
     - -128 to 127
   * - Soft decision (LLR)
     - L[p]
     - signed 8-bit
     - -128 to 127
   * - Target taps
     - g0, g1, g2
     - signed 8-bit (TARGET register)
     - -128 to 127
   * - Ideal sample
     - x[p]
     - signed, exact
     - -384 to 384
   * - Noise
     - n[p]
     - signed 10-bit, exact
     - -512 to 511
   * - Reliability weight
     - w[p]
     - unsigned 4-bit
     - 0 to 15
   * - Predictor taps
     - f1, f2, f3
     - signed 12-bit, Q1.10
     - value f / 1024
   * - Bias
     - m
     - signed 12-bit
     - quarter noise LSB
   * - Variance
     - v
     - unsigned 16-bit
     - 4 LSB\ :sup:`2`
   * - Prediction error
     - e[p]
     - signed 10-bit, saturated
     - -512 to 511
   * - Position gradients
     - gf1, gf2, gf3, gm, gv
     - signed 24-bit
     - below 2\ :sup:`22` in magnitude
   * - Slice sums
     - G
     - signed 40-bit
     - not saturated
   * - Engine sums
     - S
     - signed 42-bit
     - not saturated

A tap word is 64 bits and holds one condition of one tap set:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Format
   * - f1
     - [11:0]
     - signed Q1.10
   * - f2
     - [23:12]
     - signed Q1.10
   * - f3
     - [35:24]
     - signed Q1.10
   * - m
     - [47:36]
     - signed, quarter noise LSB
   * - v
     - [63:48]
     - unsigned, 4 LSB\ :sup:`2`

Reconstruction and classification
---------------------------------

For each position p::

   b[p] = 1 if L[p] < 0, else 0          hard bit
   a[p] = +1 if b[p] = 1, else -1         symbol
   w[p] = min(|L[p]|, 127) >> 3           weight, 0 to 15
   x[p] = g0*a[p] + g1*a[p-1] + g2*a[p-2]
   n[p] = y[p] - x[p]
   c[p] = 8*b[p-2] + 4*b[p-1] + 2*b[p] + b[p+1]

The noise always fits 10 bits (-128 - 384 = -512 and 127 + 384 = 511), so it
needs no saturation.

Prediction and gradients
------------------------

With the tap word (f1, f2, f3, m, v) of condition c[p] in the source set::

   s    = f1*n[p-1] + f2*n[p-2] + f3*n[p-3] + 256*m     exact
   pred = (s + 512) >> 10                                arithmetic shift
   e    = sat10(n[p] - pred)                             clamp to [-512, 511]

   gf_k = w*e*n[p-k]        k = 1, 2, 3
   gm   = w*e
   gv   = w*(e*e - 4*v)

The prediction rounds half up. The gradients are exact, and their magnitude is at
most 15 x 512 x 512 = 3,932,160, below 2\ :sup:`22`.

Each slice sums the five gradients of each position of its quarter into the
accumulator of that position's condition (G_f1, G_f2, G_f3, G_m and G_v of each
of 16 conditions). A quarter has 9,216 positions, so a sum stays below
9,216 x 2\ :sup:`22` < 2\ :sup:`36` and 40 bits cannot overflow.

Halo and values outside the sector
----------------------------------

The reach of the taps sets the neighbours that a quarter needs from the others:

- The noise n[q] uses y[q] and the symbols back to q - 2 (target memory 2).
- Position p uses the noise back to p - 3 (predictor order 3).
- The condition uses the hard bits from p - 2 to p + 1.

The first position of a quarter therefore reaches samples back to 3 positions
before the quarter and soft decisions back to 3 + 2 = 5 positions before it.
The last position reaches 1 soft decision after the quarter. Each slice keeps
this halo in flops, taken from the broadcast beats of its neighbours' quarters:
3 samples and 5 soft decisions before the quarter and 1 soft decision after it.

Outside the sector (p < 0 or p > 36,863), y[p] = 0 and L[p] = 0. Note that such
a position has b = 0, a = -1 and therefore a noise of g0 + g1 + g2, not zero.
Positions outside the sector are not accumulated.

Commit
------

The top adds the four slices' sums of each condition and value into 42-bit
S_f1, S_f2, S_f3, S_m and S_v, and updates the source set's word of that
condition with the step sizes of the STEP register (tap shift t, bias shift u,
variance shift r, each 0 to 63)::

   rsr(x, k) = x                          if k = 0
             = (x + 2^(k-1)) >> k         otherwise, arithmetic shift

   f_k' = sat12(f_k + rsr(S_fk, t))       k = 1, 2, 3, clamp to [-2048, 2047]
   m'   = sat12(m + rsr(S_m, u))
   v'   = satu16(v + rsr(S_v, r))         clamp to [0, 65535]

The result is written to the same condition of the target set. The shift rounds
half up. Because each engine sum is below 2\ :sup:`38` in magnitude, a shift
of 39 or more gives 0. The source and target sets may be the same (in-place
adaptation), and the update is always computed from the source words kept at
the tap-set load.

Sequencing
==========

A sector's samples arrive once, as 4,608 beats of 8 positions in position
order. Its soft decisions arrive once per global iteration, as 2,304 beats of
16 positions in any order. The top broadcasts each accepted beat to all
slices, and each slice writes the beats of its quarter and its halo.

An iteration runs as follows:

#. Tap-set load. The first accepted soft beat of an iteration copies STEP,
   SETS and TARGET into shadow registers. The sequencer then reads the 16 words
   of the source set from the tap store, keeps them in ``npa_avg`` and
   broadcasts them to the slices, while the soft decisions go on loading.
#. Pass. When all 4,608 sample beats and all 2,304 soft beats are in and the
   tap-set load is done, the sequencer pulses ``ctl_start``. Each slice clears
   its accumulators and reads LANES positions a cycle, with no stall, for
   9,216 / LANES cycles.
#. Commit. The slices drain their pipelines and send their 16 conditions to
   the top in 32 update beats. The top sums, scales and saturates them, and
   writes the 16 words of the target set. ``tap_done`` pulses in the cycle from
   which all 16 new words are readable, and the soft count clears for the next
   iteration.

The samples stay in the buffer for all iterations of the sector until
firmware releases it. The rules that the ports follow around these steps are
given in the interface notes.

Figures
-------

The testbench measures the figures below on the top-level ports. It prints
the pass and commit figures as ``FIGURE pass_cycles`` and
``FIGURE commit_cycles``, with the LANES setting as ``FIGURE lanes``.

- Pass. ``tap_pass`` is a registered copy of "a buffer read is issued in this
  cycle". It is therefore high for the pass's read cycles, one cycle late, and
  the pass figure is the number of cycles in which it is high. It must equal
  9,216 / LANES (2,304 at 4 lanes).
- Commit. The commit figure is t(``tap_done``) - t(first cycle with
  ``tap_pass`` low) + 1. It covers the time from the last position of a pass
  to the updated set being readable. The limit is 64 cycles with no register
  or detector access. Commit writes have the highest priority at the tap
  store, so such accesses cannot lengthen it.
- Start latency. For the beat that completes both counts, with the tap-set
  load done, the start latency is t(first cycle of ``tap_pass``) -
  t(acceptance of that beat). It is fixed and is measured apart from the pass.

.. list-table:: Table of latencies (4 lanes)
   :header-rows: 1
   :widths: 40 20 40

   * - Latency
     - Cycles
     - Status
   * - Start latency
     - 9
     - specified, counted in the RTL, measured 9
   * - Pass
     - 2,304
     - specified, 9,216 / LANES, measured 2,304
   * - Commit
     - 52
     - counted in the RTL, measured 52, limit 64

The measured figures are the testbench's ``FIGURE`` lines in the workload run
of the clean build of commit 20c1c4b.

The start latency is made of the beat's port flop and count stage, the
per-slice retiming of ``ctl_start`` (which leaves the top two cycles after the
last beat), the slice's input flop and its address stage R0. The commit is
made up as follows. The plan had 51 cycles, and splitting the four-way sum and
the shifter into stages of about 450 ps each added one.

.. list-table:: Commit latency (4 lanes, counted in the RTL)
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Drain, last read to last accumulate
     - 11
   * - 32 update beats (16 conditions, two beats each), with port flops
     - 33
   * - Top landing and retiming of the update buses, equal for all slices
     - 2
   * - Carry-save sum of the four slices, 42-bit sum, shift, clamp, add and saturate
     - 5
   * - Write of the last condition, readable from the ``tap_done`` cycle
     - 1
   * - Total, against 64
     - 52

The 12 cycles of margin are the only slack in the loop. A stage added
anywhere on the commit path comes out of this margin, and the accumulator loop
must stay a single cycle.

Slice
=====

A slice has four units in a single pipeline. Each stage advances in each cycle
of a pass, and nothing in the slice can stall.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Stage
     - Unit
     - Work
   * - R0
     - ``npa_bufrd``
     - Address and one-hot bank select registered, read issued
   * - R1
     - ``npa_bufrd``
     - SRAM access, 9:1 bank mux, lane window register
   * - C1, C2
     - ``npa_recon``
     - Hard bits, ideal sample, noise, condition, weight
   * - L1 to L5
     - ``npa_lane``
     - One instance per lane: the condition's taps, prediction, error and
       the five gradients
   * - A0
     - ``npa_acc``
     - Lane-pair match flags and per-condition select, registered with L5
       from the condition that the lanes give one cycle early
   * - A1
     - ``npa_acc``
     - Carry-save sum over the lanes that hit each condition
   * - A2
     - ``npa_acc``
     - ``acc[c] <= acc[c] + sum[c]``

The accumulator holds 16 conditions by 5 values at 40 bits. Hits on one
condition in the same cycle are summed in A1, and back-to-back hits need no
bypass because the A2 loop is a single two-input add. The lanes take their
positions from a window register that holds the current buffer word and its
neighbours. The 16 tap words of the source set are kept in flops in the slice
for the whole pass.

After the drain each slice sends condition 0 beat 0, condition 0 beat 1,
condition 1 beat 0 and so on to condition 15 beat 1, on 32 consecutive cycles.
Five values of 40 bits do not fit a 128-bit beat, so each condition takes two.
All four slices start from the same ``ctl_start`` and run in lockstep.

Slice ports
-----------

Each slice input lands in a flop and each output leaves one. All ports are
on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronized reset from the top, synchronous, active low
   * - ``cfg_id``
     - in
     - 2
     - Slice number, tied at the top
   * - ``bsmp_valid``
     - in
     - 1
     - Sample beat broadcast
   * - ``bsmp_index``
     - in
     - 13
     - Sample beat number, 0 to 4,607
   * - ``bsmp_data``
     - in
     - 64
     - Sample beat
   * - ``bsd_valid``
     - in
     - 1
     - Soft beat broadcast
   * - ``bsd_index``
     - in
     - 12
     - Soft beat number, 0 to 2,303 (the top drops others)
   * - ``bsd_data``
     - in
     - 128
     - Soft beat
   * - ``cfg_valid``
     - in
     - 1
     - Tap-set load word
   * - ``cfg_cond``
     - in
     - 4
     - Condition of the word
   * - ``cfg_data``
     - in
     - 64
     - Tap word of the source set
   * - ``cfg_target``
     - in
     - 24
     - g0 [7:0], g1 [15:8], g2 [23:16], sampled with ``ctl_start``
   * - ``ctl_start``
     - in
     - 1
     - One-cycle pulse that clears the accumulators and starts the pass
   * - ``ctl_busy``
     - out
     - 1
     - High from the slice's first read until its last update beat
   * - ``upd_valid``
     - out
     - 1
     - Update beat
   * - ``upd_cond``
     - out
     - 4
     - Condition of the beat
   * - ``upd_half``
     - out
     - 1
     - 0 for the taps, 1 for bias and variance
   * - ``upd_data``
     - out
     - 128
     - Half 0: G_f1 [39:0], G_f2 [79:40], G_f3 [119:80]. Half 1: G_m [39:0],
       G_v [79:40]. Other bits 0
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28
     - Scan chains (SLICE_CHAINS)

Top
===

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Work
   * - ``npa_smp_in``
     - Sample port, beat count, broadcast pipeline
   * - ``npa_sd_in``
     - Soft-decision port, skid buffer, broadcast pipeline
   * - ``npa_seq``
     - Sector sequencer: load, tap-set broadcast, pass, drain and commit
   * - ``npa_avg``
     - Keeps the source set, sums and scales the updates, writes the target
       set
   * - ``npa_tapstore``
     - Tap store, detector read port, commit writes, register access
   * - ``npa_regs``
     - Register port on ``reg_clk``, request and acknowledge crossing,
       register file on ``core_clk``

Cells that are not plain logic stand behind wrappers:
``npa_sram_256x32``, ``npa_sram_256x64``, ``npa_clk_gate``, ``npa_sync`` and
``npa_rst_sync``.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 30 30

   * - Level
     - Macro
     - Count
     - Organization
     - Use
   * - slice
     - ``fakeram7_256x32``
     - 9
     - 2,304 words of 4 positions
     - Sample buffer
   * - slice
     - ``fakeram7_256x32``
     - 9
     - 2,304 words of 4 positions
     - Soft-decision buffer
   * - top
     - ``fakeram_256x64``
     - 4
     - 1,024 words of one condition
     - Tap store, 64 sets

That is 4 x 18 + 4 = 76 macros. All macros are single-port with a synchronous
read, so data appears in the cycle after the read.

- Buffer word w (0 to 2,303) of a quarter holds positions 4w to 4w + 3 of the
  quarter, with position 4w + i in bits [8i+7:8i]. It lies in macro w mod 9 at
  address w div 9, so 9 x 256 = 2,304 words fill the nine macros. Consecutive
  words are in different macros, so a sample beat (2 words) and a soft beat
  (4 words) each write distinct macros in one cycle, and a pass reads the
  macros in rotation.
- Tap store address = set x 16 + condition. The macro is address [9:8] and
  its row is address [7:0], so macro k holds sets 16k to 16k + 15.

The macro access is 218 ps from a typical-only view. Sign-off derates such a
view by 10% and the grade adds 4%. For the power grid we use 1.2 mW per
``fakeram7_256x32`` and 2.0 mW per ``fakeram_256x64`` at full rate, so a slice's
macros draw 18 x 1.2 = 21.6 mW and the tap store 4 x 2.0 = 8.0 mW.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Functional mode
     - Shift mode
     - Notes
   * - ``core_clk``
     - 0.714 ns (1.4 GHz)
     - 5.0 ns
     - Engine, slices, tap store, register file
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - 5.0 ns
     - Register port, asynchronous to ``core_clk``

In functional mode the function and the minimum reset lengths hold with
``core_clk`` at up to 1.4 GHz, and with ``reg_clk`` at up to 250 MHz and at
most a fifth of the rate of ``core_clk``.

Both resets are active low and asynchronous at the pins. Each goes through its
own three-stage ``npa_rst_sync``, which asserts at once and releases on the
third edge of its clock. The flops behind a synchronizer reset synchronously,
because no ASAP7 scan flop has an asynchronous reset. Both clocks must
therefore run during a reset. The clock gates of the recon, lanes and
accumulator are enabled from the tap-set load through the last update beat,
and whenever the synchronized core reset is asserted, so the reset reaches
the gated flops.

The register crossing is cleared from both sides. A second synchronizer on
``core_clk``, fed by ``reg_rst_n``, clears its core side, and a synchronizer
on ``reg_clk``, fed by ``core_rst_n``, clears its register side.

Minimum reset lengths
---------------------

Each reset must stay low long enough to clear the stages behind it. The
stage counts below are those of the RTL, and the specified lengths leave a
margin over them.

Core reset (``core_rst_n``):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - What it must clear
     - Cycles
   * - Its synchronizer, which asserts at once
     - 0
   * - Distribution to the slices, the slice's input flop (the top adds no
       flop to the reset)
     - 1 ``core_clk``
   * - Clock gates, whose latch takes the enable from that flop in the low
       phase of the same cycle
     - 0
   * - One edge that clears every flop of the deepest gated pipeline
     - 1 ``core_clk``
   * - Sum
     - 2 ``core_clk``
   * - Register side of the crossing: the first ``reg_clk`` edge, two
       synchronizer stages that may hold an acknowledge, and one edge of margin
     - 1 + 2 + 1 = 4 ``reg_clk``

We specify at least 64 ``core_clk`` cycles and at least 4 ``reg_clk`` cycles.
The margin over 2 cycles would absorb retiming stages added to the reset's
distribution, of which the release RTL has none. At the functional clocks,
64 x 0.714 = 45.7 ns covers 4 x 4.0 = 16 ns, so the ``reg_clk`` term only
decides when ``reg_clk`` runs below 1.4 GHz / 16 = 87.5 MHz.

Register reset (``reg_rst_n``):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - What it must clear
     - ``reg_clk`` cycles
   * - Register side of the crossing, first edge after the synchronizer asserts
     - 1
   * - A register access that the core has started, which completes within its
       longest wait at the tap store (16 load reads and the access, 22
       ``core_clk`` cycles or 15.7 ns)
     - 4
   * - An acknowledge launched before the core side cleared, flushed from two
       synchronizer stages
     - 2
   * - Sum
     - 7

We specify at least 8 ``reg_clk`` cycles. The core side of the crossing is
cleared within one ``core_clk`` cycle of the reset, which is well inside this
length.

Test
====

The design has full scan. Every flop is a scan flop except the stages of the
reset synchronizers, which ``scan_mode`` bypasses to the reset pins, so the
tester holds both resets high during shift. Chains hold at most 400 flops and
each stays within one clock domain. They are stitched by location after the
first global placement. The chain counts were set from the first synthesis
and are 28 a slice and 18 in the top (130 chain inputs at the top). In the
routed netlists of ``route-25`` and ``troute-35`` a slice has 8,252 scan flops
in chains of 294 or 295, and the top has 6,211 on ``core_clk`` in 17 chains of
365 or 366 and 127 on ``reg_clk`` in one chain (traced by the scan shift
check's chain tracer). The clock gates' test enable is ``scan_en``. Shift runs
at 200 MHz on both clocks.

Grade
=====

The grade is derived from the installed kit at build time and only tightens
it. Its figures are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Corners
     - SS 0.63 V 100 C for setup, FF and SS for hold
   * - Cell delay derate
     - late x 1.05 x 1.04 (OCV and aging), early x 0.95
   * - Net delay derate
     - late x 1.05, early x 0.95
   * - Hold
     - checked at FF and SS, with the capture clock late-derated as above
   * - Uncertainty
     - setup 21 ps, hold 8 ps
   * - Transition
     - 60 ps on data nets, 40 ps on clock nets
   * - Signal layers
     - up to M6 in a slice, up to M7 in the top, M8 and M9 for power only
   * - Clock trunk layers
     - M5 and M6 in a slice, M6 and M7 in the top, at least 90% of trunk wire
   * - Vt mix
     - SLVT at most 35% of cells, LVT unrestricted
   * - Utilization
     - 62% in a slice (cells, taps and macros over the core)
   * - Channels between slices
     - at most 12 um wide
   * - Static IR drop
     - 2% per rail, shared between the levels

Timing budgets
==============

SRAM read path
--------------

Stage R1 is the tightest path. The macro access under both derates is
218 x 1.10 x 1.04 = 249 ps (estimate). With 21 ps of uncertainty and about
15 ps of setup, 714 - 249 - 21 - 15 = 429 ps remain for the bank mux and its
wires. We place the nine macros of a buffer within about 60 um of their mux,
register the one-hot select, and allow LVT and SLVT cells on the mux.

Slice boundary
--------------

Every slice port is a flop on the slice side and is driven from a flop in the
top, so a boundary path is flop, wire and flop. We give 70% of the period
(500 ps) to the top's side and 30% (214 ps) to the slice's side. No top-level
path carries more than about 250 um of wire. The broadcasts and update buses
are retimed in the channels, and every long net is repeated to meet 60 ps.

Top-level ports
---------------

The external delay of a port is a share of its clock's period, counted from
the mean clock arrival at its port registers. The port registers of an
interface are kept close to that mean (within 30 ps, planned). Sign-off
reads them within 12.5 ps of it at every corner in the clean build of commit
20c1c4b.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 22 22

   * - Interface
     - Share
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
   * - Samples
     - 50%
     - 714
     - 357
     - 357
   * - Soft decisions
     - 40%
     - 714
     - 286
     - 428
   * - Tap port
     - 35%
     - 714
     - 250
     - 464
   * - Register port
     - 50%
     - 4,000
     - 2,000
     - 2,000
   * - Scan, functional mode
     - 50%
     - 714
     - 357
     - 357
   * - Scan, ``reg_clk`` chain, functional mode
     - 50%
     - 4,000
     - 2,000
     - 2,000
   * - Every port, shift mode
     - 50%
     - 5,000
     - 2,500
     - 2,500

The inside share still carries the 21 ps of uncertainty and the register's
setup.

Floorplan
=========

Size
----

The plan estimated about 310,000 cells as placed, 70,000 a slice and 30,000
in the top's own logic. Synthesis gives 62,198 cells a slice and 17,160 in the
top. The routed layouts hold 107,894 and 48,055, so the engine holds 479,631
cells. Tie, tap, end-cap, fill and decap cells and the 76 SRAM macros are not
counted. The figures are from ``make size-report`` on the slice's ``route-25``
and the top's ``troute-35``, which the clean build of commit 20c1c4b rebuilt
unchanged (run record "Cells by kind in the routed layouts").

.. list-table:: Routed cells by kind
   :header-rows: 1
   :widths: 46 18 18 18

   * - Kind
     - Slice
     - Top
     - Engine
   * - Logic from synthesis
     - 46,910
     - 10,625
     - 198,265
   * - Flip-flops
     - 8,252
     - 6,350
     - 39,358
   * - Clock gates
     - 1
     - 1
     - 5
   * - Scan output gates and buffers
     - 0
     - 260
     - 260
   * - Port buffers
     - 203
     - 423
     - 1,235
   * - Slew and fan-out buffers
     - 28,966
     - 22,811
     - 138,675
   * - Setup repair, buffers
     - 14,153
     - 3,561
     - 60,173
   * - Setup repair, rebuilt logic
     - 7,875
     - 168
     - 31,668
   * - Clock tree
     - 455
     - 642
     - 2,462
   * - Hold buffers
     - 1,079
     - 3,214
     - 7,530
   * - Total
     - 107,894
     - 48,055
     - 479,631

The growth is almost all buffers, inverters and rebuilt logic. Global
placement adds 38,656 cells to the slice and 25,715 to the top, over four
fifths of the growth at each level, because its repair buffers nets for the
60 ps data transition limit and for the clock period. The two aims cannot be
told apart in the layout, so these buffers are all counted as slew and fan-out
buffers. Setup repair then rebuilds logic cones and adds buffers for the
714 ps cycle under the aging derate, mainly in the slice, where it adds 22,028
cells while the synthesized logic falls by 7,035. Hold repair adds 3,214
buffers at the top, whose port and retiming paths run from flop to flop. The
function is the frozen RTL's, and no cell was added to reach a size.

Slice outline
-------------

The slice is sized so that the routed slice lands at 62% utilization. The
clock tree, timing repair, hold buffers and scan add 8 to 24% of the cell area
after synthesis, so the first placement should sit near 56%.

The first outline, a = b = 160 um, came from the plan's estimate of 70,000
cells at about 0.115 um\ :sup:`2` each, which the counts under Size replace.
It was replaced by a measured placement. Placement run
``place-3`` (runs/placement.rst) took 18,071 um\ :sup:`2` of cells, taps and
macros, because the grade's 60 ps transition limit adds many buffers to the
62,000 synthesized cells. Then:

- Core for 56%: 18,071 / 0.56 = 32,270 um\ :sup:`2`, so 179.6 um on a side.
- Rounded up to whole rows (666 rows of 0.27 um), the core is 179.82 um.
- With four rows of margin all round, the die is a = b = 181.98 um.
- The placed slice of run ``place-8`` reads 57.2% (cells, taps and macros
  over the core).

Measured outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 4f43942. The routed slice of run ``route-18``
(runs/slice_closure.rst) holds cells, taps and macros of 58.3% of its
179.82 um square core, 18,851 um\ :sup:`2`. At the target of 62%:

- Core for 62%: 18,851 / 0.62 = 30,405 um\ :sup:`2`, so 174.37 um on a side.
- Rounded up to whole rows (646 rows of 0.27 um), the core is 174.42 um.
- With four rows of margin all round, the slice is a = b = 176.58 um.

The cell area grew in the smaller slice. Run ``route-20`` at 176.58 um held
19,101 um\ :sup:`2`, 62.8% of its core, because timing repair added buffers
in the denser placement. The outline was derived again from that figure:

- Core for 62%: 19,101 / 0.62 = 30,808 um\ :sup:`2`, so 175.52 um on a side.
- Rounded up to whole rows (651 rows of 0.27 um), the core is 175.77 um.
- With four rows of margin all round, the slice is a = b = 177.93 um.

The layouts use this outline. The release slice ``route-25`` holds 61.69% of
its core (clean build of commit 20c1c4b).

Each buffer's nine macros form a block of two rows on the south edge, banks 0
to 4 below and 5 to 8 above. The soft-decision block is on the west and the
sample block, mirrored, on the east, each 67.7 um wide. Macros of a pair face
each other across a pin channel of 8.64 um. A single row of nine spread a
buffer over 118 um and put its bank mux 27 buffers away (run ``place-1``,
-417 ps), while the block keeps every macro within about 35 um of its mux.
The lanes lie north of the macros and the accumulator in the north-east
quadrant by the update port.

.. list-table:: Slice pins, in the R0 frame
   :header-rows: 1
   :widths: 20 40 40

   * - Edge
     - Ports
     - Reached from
   * - North
     - ``bsmp_``, ``bsd_``, ``ctl_``, ``core_clk``, ``core_rst_n``
     - The backbone (slices 0 and 3), the strip under T and the notch
       (slices 1 and 2)
   * - East, north end
     - ``upd_``, ``cfg_``
     - T's south-west corner (slices 0 and 3), T's south-east corner through
       the top of the channel between slices 1 and 2 (slice 1), the east strip
       and the notch strip with one retiming stage (slice 2)
   * - South
     - ``scan_``
     - The nearest die edge, across the bottom or top strip

Top outline
-----------

The top is an L whose bounding box is W by H with W = 1.6 H. The notch for the
detector is the region x > 0.6 W and y > 0.55 H. The slices and the strips
around them set the box:

- s = 10 um on the left for the sample and register pins and their port flops
- g = 5 um at the bottom and t = 5 um at the top for the scan pins
- c = 10 um between the bottom slices, cb = 12 um for the backbone between
  slices 0 and 3 (limit 12 um)
- an east strip of width e from x = s + 3a + 2c up to the notch, for the
  soft-decision port

With the slice of 177.93 um:

::

   H = g + 2b + cb + t = 5 + 355.86 + 12 + 5      = 377.86 um
   W = 1.6 H                                       = 604.58 um
   e = W - s - 3a - 2c = 604.58 - 10 - 533.79 - 20 =  40.79 um
   notch from x = 0.6 W = 362.75 um and y = 0.55 H = 207.82 um
   notch size 0.4 W x 0.45 H                       = 241.83 x 170.04 um
   bounding box W x H                              = 228,447 um2
   L, the bounding box less the notch              = 187,326 um2

.. list-table:: Slice placement
   :header-rows: 1
   :widths: 20 15 35 30

   * - Instance
     - Orientation
     - Lower-left corner
     - Value (um)
   * - ``u_slice0``
     - R0
     - (s, g)
     - (10, 5)
   * - ``u_slice1``
     - R0
     - (s + a + c, g)
     - (197.93, 5)
   * - ``u_slice2``
     - R0
     - (s + 2a + 2c, g)
     - (385.86, 5)
   * - ``u_slice3``
     - MX
     - (s, g + b + cb)
     - (10, 194.93)

The earlier layouts used a slice of 181.98 um and an L of 617.54 by 385.96 um
(bounding box 238,346 um\ :sup:`2`). The smaller slice takes 4% off the
bounding box, and every channel and strip keeps its width.

Slice 3 is mirrored about the x axis, so its north pins face the backbone, its
update port lies next to T and its scan pins face the top edge. The die is a
true six-point L, and no rows are made in the notch. The channels measured on
the release top ``troute-35`` are 9.99 um between the bottom slices and
11.99 um for the backbone. Its DEF places the slices at (10.032, 5.040),
(197.952, 5.040), (385.872, 5.040) and (10.032, 194.958), the points of the
placement grid nearest the table's values.

The top logic region T lies above ``u_slice1``, from x = s + a = 187.93 um to
0.6 W = 362.75 um and from y = g + b + cb = 194.93 um to H, which makes it
174.8 by 182.9 um. Its east edge is the notch's inner vertical edge. The strip
between the top of ``u_slice2`` and the notch's lower edge is 24.9 um high.

- The backbone west of T carries the sample broadcast eastward and the soft
  broadcast to slices 0 and 3.
- The register port reaches T along the top strip.
- ``npa_avg`` sits along T's south edge between the two corners that the
  update ports reach.
- The tap store sits in T's south-east corner by the notch corner, as two
  columns of two ``fakeram_256x64`` (16.72 x 42.0 um each) with every pin
  facing west, 8.64 um between the columns and 10.8 um to the core's edge
  at the notch (11.93 um to the notch edge) for the tap port's flops.
- The tap port pins lie on both inner edges of the notch, 2.0 to 26.9 um from
  its corner. The router keeps each pin 0.10 um inside the edge, and after
  routing each pin on the notch gets a stub of its own layer and width out to
  the edge, so that the chip reaches it (``troute-37``).
- The soft-decision pins enter the bottom edge at the mouth of the channel
  between ``u_slice1`` and ``u_slice2``. Under the east strip, the port flops
  were placed about 400 um from the pins and the top missed by 110 ps (run
  ``top-1``); at the channel mouth the broadcast reaches T and every slice in
  short hops.

Nets over the slices
--------------------

No top net crosses a slice. A slice has no row that could take a top repeater, so a net
across it would run about 178 um unbuffered, and a BUFx3 driving such a net reaches
148 ps at SS against the 60 ps data limit. The slice's abstract blocks M1 to M6 over its
whole area, and the top blocks M7 over each slice before global routing, so only the top's
M7, M8 and M9 power straps lie over a slice. Every top net, clock trunks included, runs in
the channels, the strips and T, where repeaters can stand. The layout check lists each top
signal net that has wire over a slice, with its driver and its worst slew at SS, and fails
above 60 ps.

Clock plan
==========

``core_clk`` enters on the bottom edge at the mouth of the channel between
``u_slice0`` and ``u_slice1``. The top trunk runs up that channel, buffered at
the pin and about every 70 um, to a driver at the backbone junction, and then
in balanced branches on M6 and M7 to the four slice clock pins and to T. In a
slice the trunk runs on M5 and M6 to the leaf buffers. Trunks get a wide rule at
the next width that the layers' width tables allow (0.12 um on M5, 0.16 um on M6
and M7) with the 0.072 um spacing that their spacing tables ask beside it, and
they keep to their layers in detailed routing too. SRAM clock pins hang on the
register tree.
T's own leaves are delayed to match the slices' internal latency given by
their timing views. ``reg_clk`` enters on the left edge beside the register
port.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Figure
     - Limit
     - Plan
   * - Insertion, pin to any register
     - 650 ps
     - 550 ps (top 250, slice 300)
   * - Skew within a slice
     - 60 ps
     - 40 ps
   * - Skew across the hierarchy
     - 120 ps
     - 90 ps
   * - Clock net transition, every corner
     - 40 ps
     - 35 ps at SS
   * - Trunk wire on trunk layers
     - 90%
     - every trunk net bound to its layers

In the release layouts (clean build of commit 20c1c4b) the project's clock
tree check reads at SS an insertion of 485.9 to 547.4 ps from the pin, of
which 228.7 to 254.2 ps lies inside a slice, with 25.5 ps of skew in a slice
and 61.5 ps across the hierarchy. The clock transition check reads 33.5 ps in
the slice and 34.8 ps in the top.

Power
=====

A slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The top has M7 straps over the slices to reach those pins, and an M8 and M9
mesh that carries power alone. The top is fed at bump sites on M9, which the
integration notes give.

The static IR limit of 2% per rail is split as 0.5% in a slice and 1.5% in
the top, because the drops of the two levels add. A slice's straps are fed
over its whole area from the top's M7 straps, so its current travels at most
about one strap pitch inside the slice. The top's current crosses the M9 and
M8 mesh from the bump sites, so most of the drop lies in the top.

The top draws about 2.8 W/mm\ :sup:`2`, so its bumps must be dense. The
project's IR check of the routed top (``make check-top-ir-variants``, clean
build of commit bdbc596, ``troute-37``) feeds the grid from bumps as ideal
sources on M9:

=================================  ==========  ==========
Feed, VDD and VSS alternating      VDD drop    VSS drop
=================================  ==========  ==========
16 um bumps, 100 um grid           12.04%      17.76%
16 um bumps, 50 um grid            2.09%       2.42%
16 um bumps, 40 um grid            1.24%       1.65%
16 um bumps, 30 um grid            0.90%       0.93%
every M9 strap along its length    0.74%       0.76%
=================================  ==========  ==========

The integration notes ask for the 30 um grid, and the project's IR check of
the top uses it.
