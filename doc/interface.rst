=====================
Gokarna-NPA interface
=====================

The engine has four interfaces besides its clocks, resets and scan: a sample
stream and a soft-decision stream from the read channel, a tap-set read port to
the detector, and a register port for firmware. All outputs come straight
from flops and all inputs go straight into flops (the scan outputs aside,
which are stitched after placement). All ports except the register port and
``reg_clk`` are on ``core_clk``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 9 8 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - Register clock, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     -
     - Register reset, active low
   * - ``smp_valid``
     - in
     - 1
     - core
     -
     - Sample beat offered
   * - ``smp_ready``
     - out
     - 1
     - core
     - 0
     - Sample beat accepted when both are high
   * - ``smp_data``
     - in
     - 64
     - core
     -
     - Beat k holds positions 8k to 8k + 7, position 8k + i in bits
       [8i+7:8i], signed 8-bit samples
   * - ``sd_valid``
     - in
     - 1
     - core
     -
     - Soft-decision beat offered
   * - ``sd_ready``
     - out
     - 1
     - core
     - 0
     - Soft-decision beat accepted when both are high
   * - ``sd_data``
     - in
     - 128
     - core
     -
     - Beat j holds positions 16j to 16j + 15, position 16j + i in bits
       [8i+7:8i], signed 8-bit LLRs
   * - ``sd_index``
     - in
     - 12
     - core
     -
     - Beat number j, 0 to 2,303
   * - ``tap_rd``
     - in
     - 1
     - core
     -
     - Detector read request
   * - ``tap_addr``
     - in
     - 10
     - core
     -
     - Tap word address, set x 16 + condition
   * - ``tap_ready``
     - out
     - 1
     - core
     - 0
     - Read accepted in a cycle with ``tap_rd`` and ``tap_ready`` high
   * - ``tap_rvalid``
     - out
     - 1
     - core
     - 0
     - Read data valid, 3 cycles after acceptance
   * - ``tap_rdata``
     - out
     - 64
     - core
     -
     - Tap word, valid only with ``tap_rvalid``
   * - ``tap_done``
     - out
     - 1
     - core
     - 0
     - One-cycle pulse, the new target set is readable from this cycle on
   * - ``tap_done_set``
     - out
     - 6
     - core
     - 0
     - Set number of the completed commit, valid with ``tap_done`` and held
       until the next
   * - ``tap_pass``
     - out
     - 1
     - core
     - 0
     - High for the pass's read cycles, one cycle late
   * - ``reg_req``
     - in
     - 1
     - reg
     -
     - Request, held with its fields until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - reg
     -
     - Write when high, read when low
   * - ``reg_addr``
     - in
     - 12
     - reg
     -
     - 32-bit word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     -
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - 0
     - One-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg
     -
     - Read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 130
     -
     -
     - Chain inputs, bits [28s+27:28s] for slice s and [129:112] for the top
   * - ``scan_out``
     - out
     - 130
     -
     -
     - Chain outputs, in the same order. 0 while ``scan_mode`` is low

The 130 chains are 28 a slice (``SLICE_CHAINS``) and 18 in the top
(``TOP_CHAINS``), all on ``core_clk`` but chain 129, which is on ``reg_clk``.

Streams
=======

Both streams transfer a beat in each cycle in which valid and ready are both
high. Ready does not depend on valid in the same cycle. A beat that was not
accepted has no effect, and the source may hold it or withdraw it.

Samples
-------

A sector is 4,608 sample beats in position order. The engine counts them and
does not take an index. ``smp_ready`` falls after beat 4,607 is accepted and
stays low until firmware releases the sector (CMD.release) and no tap-set load,
pass or commit is running. The next accepted beat is then beat 0 of the next
sector. The samples of a sector are kept for all its iterations, so the release
must follow the last iteration. Because ``smp_ready`` comes from a flop and
does not depend on ``smp_valid``, it may also be low for one cycle while beat
4,607 is still due, when the previous cycle offered no beat.

Soft decisions
--------------

An iteration is 2,304 soft beats in any order, each with its beat number on
``sd_index``. ``sd_ready`` is low during a pass and a commit, and from the
beat that completes the count until the commit of that iteration ends (or a
release discards the count). The first accepted beat of an iteration starts
the tap-set load. A pass starts when all 4,608 sample beats and all 2,304 soft
beats are in and the tap-set load is done. After the commit the soft count
clears, and ``sd_ready`` rises in the second cycle after ``tap_done`` unless a
release is pending. Like ``smp_ready``, ``sd_ready`` may be low for one cycle
while the last beat of the count is still due, when the previous cycle took no
beat that counts.

Tap-set read port
=================

The detector reads one tap word a cycle. A read is accepted in a cycle in
which ``tap_rd`` and ``tap_ready`` are both high, and ``tap_addr`` is sampled
in that cycle. ``tap_rvalid`` is high with the word on ``tap_rdata`` exactly 3
cycles after acceptance, so reads can be accepted back to back. ``tap_ready``
is a registered output that does not depend on ``tap_rd`` or ``tap_addr``. A
request that is not accepted has no effect and may be changed.

``tap_done`` pulses for one cycle when a commit has written the whole target
set, and ``tap_done_set`` gives that set's number. ``tap_pass`` is high for the
read cycles of a pass, one cycle late. Their timing is given in the
specification's figures.

Register port
=============

The register port runs on ``reg_clk``. The master raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four until
``reg_ack``. The transfer completes in the cycle in which ``reg_req`` and
``reg_ack`` are both high, and ``reg_ack`` is high for that one cycle. Read
data is on ``reg_rdata`` in the same cycle. A ``reg_req`` that is high in any
later cycle is a new request. All requests are acknowledged outside reset. No
write is held off by the engine's state, and the only wait is the tap store's
bounded wait below. ``reg_ack`` comes by the later of these two times, the tap
store's wait included:

- 6 ``reg_clk`` cycles and 26 ``core_clk`` cycles after ``reg_req`` rises
- 8 ``reg_clk`` cycles and 30 ``core_clk`` cycles after the previous
  ``reg_ack``

Register map
------------

Addresses are 32-bit word addresses. Unmapped addresses read 0, and writes to
them are acknowledged and ignored. Writes to read-only fields are ignored.

.. list-table::
   :header-rows: 1
   :widths: 11 10 8 18 9 12 32

   * - Address
     - Register
     - Access
     - Field
     - Bits
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - id
     - [31:0]
     - 0x4E500001
     - Engine identifier
   * - 0x001
     - SETS
     - RW
     - source
     - [5:0]
     - 0
     - Source tap set
   * -
     -
     -
     - target
     - [13:8]
     - 1
     - Target tap set
   * - 0x002
     - STEP
     - RW
     - tap_shift
     - [5:0]
     - 8
     - Tap step shift t
   * -
     -
     -
     - bias_shift
     - [13:8]
     - 8
     - Bias step shift u
   * -
     -
     -
     - var_shift
     - [21:16]
     - 8
     - Variance step shift r
   * - 0x003
     - TARGET
     - RW
     - g0
     - [7:0]
     - 8
     - Partial-response target tap, signed
   * -
     -
     -
     - g1
     - [15:8]
     - 16
     - Partial-response target tap, signed
   * -
     -
     -
     - g2
     - [23:16]
     - 8
     - Partial-response target tap, signed
   * - 0x004
     - CMD
     - WO
     - release
     - [0]
     - 0
     - Write 1 to release the sector. Reads 0
   * - 0x005
     - STATUS
     - RO
     - smp_full
     - [0]
     - 0
     - All 4,608 sample beats are in
   * -
     -
     - RO
     - sd_full
     - [1]
     - 0
     - All 2,304 soft beats are in
   * -
     -
     - RO
     - pass
     - [2]
     - 0
     - High from the pass start, 6 cycles before ``tap_pass`` rises, through
       the last cycle of ``tap_pass``
   * -
     -
     - RO
     - commit
     - [3]
     - 0
     - High from the next cycle through the ``tap_done`` cycle
   * -
     -
     - W1C
     - write_rejected
     - [8]
     - 0
     - A tap word write was rejected
   * -
     -
     - W1C
     - sd_range
     - [9]
     - 0
     - A soft beat had ``sd_index`` of 2,304 or more
   * -
     -
     - RO
     - commits
     - [31:16]
     - 0
     - Commits completed, wraps at 65,536
   * - 0x800 to 0xFFF
     - TAP
     - RW
     - half
     - [31:0]
     -
     - Tap word address[10:1], low half [31:0] when address[0] = 0, high
       half [63:32] when address[0] = 1

Unlisted bits read 0. SETS, STEP and TARGET are copied to shadow registers at
each tap-set load, so a write takes effect at the next iteration's load. The
STATUS counter counts ``tap_done`` pulses. The tap store is not reset, so TAP
reads return whatever was last written, and firmware must write the baselines
of the sets that it uses.

Tap words are 64 bits on a 32-bit port:

- A write of the low half goes to a holding register. A write of the high half
  writes {``reg_wdata``, holding register} to the addressed word.
- A read of the low half reads the whole word, returns bits [31:0] and
  captures bits [63:32]. A read of the high half returns the capture.

Firmware therefore writes low then high, and reads low then high. The holding
register and the capture are single registers shared by all words. Only a
low-half write loads the holding register and only a low-half read loads the
capture, so a low-half write to another word between the two halves of a write
changes the result, and so does a low-half read between the two halves of a
read. Any other access in between leaves them alone. Both reset to 0 with the
core.

Where requests meet
===================

Tap store port
--------------

The tap store has a single port, and each cycle it serves the first of:

#. a commit write
#. a tap-set load read
#. a register access to the tap store (a TAP low-half read, or a TAP
   high-half write that is not rejected)
#. a detector read

``tap_ready`` is low in a cycle for which a commit write, a load read or a
register access to the tap store is scheduled, and in reset. The load's 16
reads take 16 consecutive cycles, a commit writes each of its 16 words in one
cycle, and a register access to the tap store takes one cycle. The load and the
commit do not overlap, and register accesses are several ``core_clk`` cycles
apart because each crosses from ``reg_clk``. Outside reset ``tap_ready`` is
therefore low for at most 17 consecutive cycles (the load and one register
access).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Detector read of the target set accepted in the cycle of ``tap_done``
       or later
     - Returns the new word
   * - Detector read of the target set accepted during the commit, before
       ``tap_done``
     - Returns the old or the new word. Which one is not specified
   * - Detector read of any other set during a commit
     - Unaffected
   * - Detector read and register access scheduled for the same cycle
     - The register access goes first, the read waits with ``tap_ready`` low
   * - Detector read and register write of the same word
     - Ordered by the cycle in which each uses the port
   * - Register access during the tap-set load or a commit
     - Waits for the port and then completes, unless it is a rejected write
       (below)

Register writes during an iteration
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - TAP write, either half, to a word of the shadowed source or target set,
       from the start of the tap-set load to the end of the commit, or until a
       release discards the count
     - Acknowledged at once and discarded, and STATUS.write_rejected is set.
       A rejected low half leaves the holding register unchanged
   * - TAP write to any other set at any time
     - Completes after its wait at the port
   * - TAP read at any time
     - Completes after its wait at the port
   * - Write to SETS, STEP or TARGET during a load, pass or commit
     - Acknowledged and kept. It takes effect at the next tap-set load
   * - STATUS write of 1 to a flag in the same cycle that the flag is set
     - The flag stays set

Stream beats
------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Sample or soft beat offered during a pass or a commit
     - Not accepted, ready is low
   * - Sample beat offered after beat 4,607 and before the release takes effect
     - Not accepted, ``smp_ready`` is low
   * - Soft beat offered after the count is complete
     - Not accepted until the commit ends, ``sd_ready`` is low
   * - Soft beat with ``sd_index`` of 2,304 or more
     - Accepted, dropped and not counted, and it starts no tap-set load.
       STATUS.sd_range is set
   * - Soft beat whose index was already received in this iteration
     - Overwrites that beat's data and counts again. The engine counts beats,
       not indices, so the decoder must send every index once an iteration

Release
-------

``smp_ready`` and ``sd_ready`` are low while a release is pending.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Release during a pass or a commit
     - Held until the commit ends, then ``smp_ready`` rises and the sample
       count restarts at 0
   * - Release while samples are loading
     - The sample count restarts at 0
   * - Release during a soft-decision load (beats counted, pass not started)
     - The soft count is also discarded. The next accepted soft beat starts a
       new iteration with a new tap-set load
   * - Release that meets the start of a pass
     - Either the pass starts and the release is held until the commit ends,
       or the pass does not start and the soft count is discarded. Both are
       correct

Resets
======

No port accepts a transfer while the logic behind it is in reset.
``smp_ready``, ``sd_ready`` and ``tap_ready`` are low while the synchronized
core reset is asserted, and ``reg_ack`` is low while either reset is asserted.
Each ready rises in the cycle after its synchronizer releases, and a transfer
offered in the first cycle that ready is high completes normally.

Outside reset, ``reg_clk`` may stop between register accesses, and ``core_clk``
while no tap-set load, pass, commit or register access is in progress. Both
clocks must run during a reset, which must be at least:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 4 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles

The specification derives these lengths.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Outcome
   * - Core reset alone
     - All ``core_clk`` registers return to their reset values, including
       SETS, STEP, TARGET and STATUS. The sample and soft counts clear, so a
       new sector must be loaded, and the buffers' contents are undefined. The
       tap store keeps its contents. A commit cut by the reset gives no
       ``tap_done`` and may leave its target set partly written. A register
       request in flight is not acknowledged, and because the master holds
       ``reg_req`` it is taken again and completed after the reset. The
       holding register and the capture are 0 after the reset, so firmware
       repeats both halves of a tap word access that the reset cut
   * - Register reset alone
     - The ``reg_clk`` side of the port returns to reset with no acknowledge
       pending, and the core side of the crossing is cleared. SETS, STEP,
       TARGET, the tap store and the engine's state are unaffected. A register
       access that the core had started completes in the core, but its
       acknowledge is dropped. A request still held when the register reset
       ends is taken again, so an access that the core had started takes
       effect twice
   * - Both resets
     - Both outcomes above
