Interface of the profile fusion unit
====================================

The profile fusion unit (``pfu``) takes one laser-line profile from each of two
cameras, calibrates every column to X and Z, resamples both cameras onto one
grid of 1,024 X points, estimates and corrects the drift of camera B against
camera A, and sends one fused profile. This page gives what you see at the
ports and registers. The internal timing that fixes the output cycle for cycle
is in the specification (:doc:`specification`).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 117.5 MHz (8.51 ns), or 125 MHz (8.0 ns) in the 125 MHz grade
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cam_a_valid``, ``cam_a_data``
     - in
     - 1, 40
     - ``clk``
     - Camera A column stream
   * - ``cam_a_ready``
     - out
     - 1
     - ``clk``
     - Camera A stream ready
   * - ``cam_b_valid``, ``cam_b_data``
     - in
     - 1, 40
     - ``clk``
     - Camera B column stream
   * - ``cam_b_ready``
     - out
     - 1
     - ``clk``
     - Camera B stream ready
   * - ``out_valid``, ``out_data``
     - out
     - 1, 32
     - ``clk``
     - Fused point stream
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - Fused stream ready
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 20 MHz (50 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - ``reg_clk``
     - Request and its direction (1 for a write)
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - ``reg_clk``
     - Byte address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - Completion, one cycle, with read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``, ``reg_clk``
     - Scan chains 0 to 6 in ``clk``, chain 7 in ``reg_clk``

Both streams are valid/ready streams. A word is transferred at a rising edge of
``clk`` where valid and ready are both high. A source must hold valid and the
word until the transfer. ``cam_a_ready``, ``cam_b_ready`` and ``out_valid`` are
low while ``rst_n`` is low and until the core reset has ended (see Resets).

Camera word
-----------

A camera sends the 1,024 columns of a profile in order from column 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - Peak row
     - Unsigned, 11 integer and 5 fraction bits
   * - 27:16
     - Intensity
     - Unsigned, 12 bits
   * - 35:28
     - Peak width
     - Unsigned, 8 bits
   * - 36
     - Start of profile
     - 1 on column 0 only
   * - 37
     - Peak valid
     - 1 when the peak detector found a peak
   * - 38
     - Saturated
     - 1 when the peak is clipped
   * - 39
     - Profile number
     - One bit of an 8-bit profile number, least significant bit on column 0,
       sent over columns 0 to 7; ignored on columns 8 to 1,023

The profile number lets the unit pair the same profile from both cameras. A
peak detector that does not number its profiles sends 0 on bit 39, and profiles
are then paired in order of arrival.

Fused word
----------

The unit sends 1,024 fused words a profile, one for each grid point in order
from grid point 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 19:0
     - Z
     - Unsigned, 16 integer and 4 fraction bits, in Z units; 0 when not valid
   * - 27:20
     - Confidence
     - Unsigned, sum of the weights of the cameras used, 0 to 30
   * - 28
     - Start of profile
     - 1 on grid point 0
   * - 29
     - Valid
     - 1 when at least one camera's point was used
   * - 30
     - From camera A
     - Camera A's point was used
   * - 31
     - From camera B
     - Camera B's point was used

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
and holds all four until ``reg_ack`` is high for one ``reg_clk`` cycle, which
completes the transfer. On a read, ``reg_rdata`` is valid in that cycle. The
host lowers ``reg_req`` for at least one cycle between transfers. A transfer
takes about 4 ``reg_clk`` cycles and 4 ``clk`` cycles, and a calibration
memory read 3 ``clk`` cycles more, or 4 when the stream holds that memory
or when that camera's front end is idle and its clock must first start. Addresses are byte addresses of 32-bit
registers; bits 1:0 are ignored. An address not listed reads 0 and ignores
writes, and is acknowledged as usual. Bits outside a register's fields read 0
and ignore writes, so ``CORRECTION_X`` and ``CORRECTION_Z`` are not
sign-extended.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5046_0001
     - Block identity and revision
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - Bit 0 ``EST_ENABLE``: the estimator updates the correction
   * - 0x0008
     - ``STATUS``
     - RO
     -
     - Bit 0 resampler A running, bit 1 resampler B running, bits 3:2 banks
       of camera A that are complete and not yet being read, bits 5:4 the
       same for camera B
   * - 0x000C
     - ``PROFILE_COUNT``
     - RO
     - 0
     - Bits 15:0 profiles started by the resamplers, wrapping
   * - 0x0010
     - ``ERROR_COUNT``
     - RW
     - 0
     - Saturating counts. 7:0 framing errors of camera A, 15:8 of camera B,
       23:16 words outside a profile from A, 31:24 from B. A write clears all
       four
   * - 0x0014
     - ``PAIR_DROP_COUNT``
     - RW
     - 0
     - Bits 7:0 profiles of A dropped by number mismatch, 15:8 of B.
       Saturating; a write clears both
   * - 0x0020
     - ``PITCH_A``
     - RW
     - 0x180
     - Bits 11:0 nominal column pitch of camera A, unsigned 4.8, in grid
       pitches. Copied when a profile of camera A is admitted
   * - 0x0024
     - ``PITCH_B``
     - RW
     - 0x180
     - The same for camera B
   * - 0x0028
     - ``MAX_GAP``
     - RW
     - 0x100
     - Bits 11:0 largest column spacing that is not an occlusion, in 1/32 grid
       pitch. A spacing over 2,047 is stored with a filler entry and its
       points are invalid whatever this setting is
   * - 0x002C
     - ``MAX_SLOPE``
     - RW
     - 0x7FF
     - Bits 10:0 largest slope magnitude that is not a steep flank, in Z units
       a grid pitch with 4 fraction bits
   * - 0x0030
     - ``MIN_POINTS``
     - RW
     - 8
     - Bits 4:0 fewest points that a window needs for a solution
   * - 0x0034
     - ``DET_MIN``
     - RW
     - 0x0400
     - Bits 15:0 smallest determinant that a window needs for a solution
   * - 0x0038
     - ``STEP_BOUND``
     - RO
     - 0
     - Reserved for the step bound of the ECO revision; reads 0
   * - 0x0040
     - ``CORRECTION_X``
     - RO
     - 0
     - Bits 15:0 camera B's active X correction, which B takes from its
       pending register at the edge at which it emits a window's first
       point, signed, in 1/32 grid pitch
   * - 0x0044
     - ``CORRECTION_Z``
     - RO
     - 0
     - Bits 19:0 camera B's active Z correction, taken with the X correction,
       signed, in 1/16 Z unit
   * - 0x0080
     - ``COEFF_INDEX``
     - RW
     - none
     - Bits 9:0 column, bit 10 camera (0 for A). Has no reset, so it is kept
       across both resets
   * - 0x0084
     - ``COEFF_LOW``
     - RW
     -
     - Low half of a coefficient word
   * - 0x0088
     - ``COEFF_HIGH``
     - RW
     -
     - High half of a coefficient word

``PITCH_A`` and ``PITCH_B`` are copied by the camera's input stage when it
admits a profile, so a write takes effect with the next profile admitted on
that camera, and a profile that is being written keeps the pitch that it was
admitted with. The other settings (``MAX_GAP`` to ``DET_MIN``) are copied into
the resamplers and the estimator when both resamplers start a profile, so a
write during a profile takes effect with the next profile start. ``CONTROL`` is read by the estimator at the end of each
window.

Calibration memory access
~~~~~~~~~~~~~~~~~~~~~~~~~

Each column of each camera has a 64-bit coefficient word (see Calibration in
the specification). To write one, write ``COEFF_INDEX``, then ``COEFF_LOW``,
which is only staged, then ``COEFF_HIGH``, which writes the whole word to the
memory in one access. To read one, write ``COEFF_INDEX``, then read
``COEFF_LOW``, which reads the whole word from the memory, returns the low half
and keeps the high half, then read ``COEFF_HIGH``, which returns the kept half.
Every access to ``COEFF_HIGH`` adds 1 to the column of ``COEFF_INDEX``, wrapping
from 1,023 to 0 and keeping the camera bit, so you can load a camera's 1,024
words with one index write and 2,048 data writes.

A memory access takes the first cycle in which the profile stream does not use
that memory, which is at most one cycle later, and never stalls the stream.
Each stream read sees either the whole old word or the whole new word of its
column. A stream read whose address is sampled after the write's is given the
new word.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Stream read and register access to one calibration memory in one cycle
     - The stream reads; the access takes the next cycle
   * - ``ERROR_COUNT`` or ``PAIR_DROP_COUNT`` write and a count in one cycle
     - The write clears; that count is lost
   * - Write of ``MAX_GAP`` to ``DET_MIN`` during a profile
     - Used from the next profile start
   * - Write of ``PITCH_A`` or ``PITCH_B`` during a profile's input
     - Used from that camera's next profile admitted
   * - ``PITCH_A`` or ``PITCH_B`` write and that camera's profile admission in
       one cycle
     - The admitted profile takes the value held before the write
   * - ``COEFF_LOW`` write, then ``COEFF_HIGH`` write from a second host
     - One staging register is shared; the word is made of the last low half
       written, whoever wrote it
   * - ``rst_n`` during a calibration write
     - The write to the memory is either made whole or not made; no other
       column changes (see Resets)

Resets
------

``rst_n`` resets the core. It is asserted asynchronously at the port, and the
core sees it two ``clk`` edges later through a synchronizer, and then resets
synchronously. The two stream ready outputs and ``out_valid`` fall as soon as
``rst_n`` falls. The minimum length of ``rst_n`` is 16 ``clk`` cycles at 8.51
ns or 8.0 ns with ``reg_clk`` at 50 ns, with both clocks running. It must
cover two ``reg_clk`` periods and three ``clk`` cycles, which is 15 ``clk``
cycles at 8.51 ns and 16 at 8.0 ns. The acknowledge level falls at the
synchronous clear, and the register port can still complete a transfer whose
acknowledge it has begun to synchronize up to two ``reg_clk`` periods later,
when it drops its request. The three ``clk`` cycles cover the synchronizer,
the clear and the core's request synchronizer, so the core sees that request
low before it leaves reset and never takes it again while the port loads
``reg_rdata``. ``reg_rst_n`` resets the register port side. It is asserted
asynchronously and released after two ``reg_clk`` edges. Its minimum length is
3 ``reg_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n``
     - Streams, pipelines, banks (marked empty), correction and its history,
       settings (to their reset values), counts
     - Calibration memory, ``COEFF_INDEX``, staged halves
   * - ``reg_rst_n``
     - Register port request level, ``reg_ack`` and the acknowledge synchronizer
     - Everything in the core

An access meets a reset in one of these ways. The core copies the request
fields when its synchronized request level rises (the take), performs the
access, and raises its acknowledge level.

.. list-table::
   :header-rows: 1

   * - Reset during
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - Request level raised, not yet taken
     - The core takes it after its reset ends and performs it; the host gets
       ``reg_ack``
     - Dropped; the host gets no ``reg_ack``
   * - Taken, access not finished
     - The access is performed again after the reset ends (a write of a
       setting lands after the reset value); the host gets ``reg_ack``
     - The access is performed; the host gets no ``reg_ack``
   * - Acknowledge level raised, not yet seen by the port
     - Performed again after the reset ends; the host gets ``reg_ack``. If the
       port's synchronizer has already taken the level, the host gets
       ``reg_ack`` for the first access, and a setting written by it returns
       to its reset value
     - Performed; the host gets no ``reg_ack``
   * - ``reg_ack`` given
     - The transfer has completed
     - The transfer has completed

A host that sees no ``reg_ack`` after a ``reg_rst_n`` repeats the access. A
write repeated this way writes the same value again. Before you repeat a
``COEFF_HIGH`` access, write ``COEFF_INDEX`` again, because an access that was
performed has already moved the column on. ``COEFF_INDEX`` moves on
when an access to ``COEFF_HIGH`` finishes, and an access that the core repeats
after its own reset uses the same column, so it moves on once. After
either reset, the register port accepts a request in the first ``reg_clk``
cycle after ``reg_rst_n`` is high again, and the core performs it after its own
reset ends.
