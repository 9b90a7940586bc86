Design review
=============

The plan of the profile fusion unit was reviewed before any design work, by
reviewers who were given only the requirements and the plan, and again by a
second reading of the plan. Each finding below is a case that was worked
through the plan and failed. The specification (:doc:`specification`) carries
every fix. The last column names the testbench run, assertion or layout run
that shows the fault is gone; its result is in the README's table of targets
and in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The correction update added window k's step to the newest correction,
       although the step measures the error under the correction that steered
       window k. A true shift of 0.3 column made the correction cycle through
       0, 0, 0.3, 0.6, 0.6, 0.3 without settling.
     - High
     - C(k+2) = C(k) + step(k), with a two-entry history selected by window
       parity, for X and Z.
     - Model checks ``test_model.py`` (constant and moving shift settle), and
       the runs ``workload`` and ``slow_line`` compare the RTL with the model
       cycle for cycle.
   * - R2
     - The 16-cycle correction bound broke when the last pair served two
       points, waited in a read-ahead, or sat behind a backpressure stop (load
       at cycle 17 to 22).
     - High
     - The memory's read register is the queue's tail and at most three
       fetches are outstanding, so a pair waits at most two cycles; refetch
       after a backpressure stop; products registered with the pair; load at
       12+h with h at most 4. The reference model measures 12 to 16 cycles on
       every case.
     - RTL assertion of the bound in the estimator, live in every run,
       including ``backpressure`` and ``skew``.
   * - R3
     - Camera B could lead A by four points and reach window k+2 before its
       correction, or take it in the middle of window k+1.
     - High
     - Common start, lead limit of two points, pending correction taken at
       B's own window start.
     - RTL assertion that B never stops at a window start; run ``skew``, where
       the cameras skip different numbers of leading pairs.
   * - R4
     - Root clock gates lost work that arrives while a unit is idle: a late
       correction, a calibration load at power-up, a word held under a long
       ``out_ready`` low.
     - High
     - Input buffers, output buffer read side and register bank on ungated
       leaves; enables cover pending accesses and corrections in flight.
     - Every run loads calibration with both cameras quiet; ``backpressure``
       holds ``out_ready`` low for 3,000 cycles; ``slow_line`` checks the
       correction across idle gaps. Gate-level simulation of the same runs in
       sign-off.
   * - R5
     - A 170 um calibration channel held the front end at 87% (108% at
       ``Z_ORDER`` = 3) while other regions were nearly empty.
     - High
     - Calibration channel about 300 um, buffer channel about 110 um, north
       band about 290 um; late calibration stages may use the centre column.
     - Placement runs ``place-z1`` and ``place-z3`` in ``runs/``: calibration
       channels 32 to 36% full, no global-route overflow, at ``Z_ORDER`` 1
       and 3.
   * - R6
     - Memory hold was quoted at 0.37 ns; at the slow corner address, data and
       mask hold is 0.9 to 1.04 ns, enable setup up to 0.97 ns and read access
       6.69 ns.
     - Medium
     - Figures corrected. Memory clocks tapped ahead of their neighbouring
       registers, remaining hold met with delay cells.
     - Routed hold at both corners on every memory pin and the read-path slack
       in the sign-off run, in ``runs/``.
   * - R7
     - An asynchronous ``rst_n`` could clear memory input registers inside the
       hold window of a coefficient write and write another column.
     - Medium
     - Memory input registers have no reset; the core reset is synchronous, so
       every path into a memory pin is timed (see also S5).
     - Run ``calreset``: ``rst_n`` in every cycle of a calibration write, then
       all coefficients read back.
   * - R8
     - A reset of one side of the register crossing cleared data that the
       other side was about to take.
     - Medium
     - Only the handshake levels and their synchronizers are reset. The
       outcome of each reset in each cycle of a transfer is specified.
     - Run ``regport``: each reset alone and both together, at the minimum
       length, in each cycle of a transfer, then an access in the first cycle
       after the reset.
   * - R9
     - A 64-bit coefficient written as two halves could be read between them.
     - Medium
     - Low half staged; the high-half write commits the word in one access.
     - Run ``recal``: coefficients rewritten while profiles stream, every
       fused word equal to the old or the new calibration's.
   * - R10
     - A negative correction step of more than a grid pitch wrapped the
       fraction; a flat or occluded window gave a full-scale step.
     - Medium
     - Fraction saturates to the pair; windows with too few points or a small
       determinant are rejected.
     - Run ``degenerate`` against the model.
   * - R11
     - ``sg13g2_slgcp_1`` has drive strength 1, so a gate with eight flops
       broke the clock-pin slew, and three gating levels approached the
       insertion limit.
     - Medium
     - Two gating levels; a gate drives at most four flops or a buffer.
     - Own clock-tree check on the routed layout (insertion delay at the slow
       corner, clock-pin slew at every corner), with sign-off's clock checks.
   * - R12
     - The 1.5 ns reserve for the ECO clamp was smaller than the clamp.
     - Medium
     - At least 2.5 ns of setup slack kept in the stage that forms the new
       correction, with free rows beside it.
     - Timing report of that stage at the slow corner in ``runs/``: +2.44 ns on
       the X update in the base, a little short of 2.5 ns. The ECO run
       ``eco-1`` then placed the clamp in that stage and closed with +0.287 ns
       of setup slack, so the reserve sufficed.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With one pending register, a backpressure stop after window 6 let window
       6's correction (for window 8) overwrite window 5's (for window 7); the
       same happened between profiles with windows 62 and 63.
     - High
     - Two pending registers selected by window parity, each with a loaded
       flag cleared at its window's start.
     - Runs ``backpressure`` and ``slow_line`` against the model; the
       assertion that B never stops at a window start.
   * - S2
     - A height step moves column X by many pitches. A fall of 20 pitches
       costs 20 skipped pairs, so four such edges exceed 1,100 cycles; a rise
       of 20 pitches lets one pair serve about 20 points, and the correction
       bound grows to 33 cycles. The grid pitch rule excludes both.
     - High
     - None yet. Storing only valid columns with rising X, packed, and reading
       a held pair again before a window's last point would remove both. Until
       then the grid pitch rule binds the camera data.
     - Open; listed in ``signoff/pending``.
   * - S3
     - A rejected window k gave window k+2 the correction of window k, so on a
       flat plate with one solved window alternate windows kept different
       corrections and the fused surface rippled every 16 points.
     - Medium
     - A rejected window gives window k+2 the newest correction, that of
       window k+1, and the history entry follows.
     - Model check of the ripple in ``test_model.py``; run ``degenerate``.
   * - S4
     - A core reset after camera A's column 0 made the unit pair A's profile 9
       with B's profile 8 for ever, since nothing numbered the profiles.
     - Medium
     - An 8-bit profile number sent serially on bit 39 over columns 0 to 7; at
       the start the older profile is dropped when the numbers differ.
     - Runs ``framing`` (mismatched numbers) and ``reset`` against the model.
   * - S5
     - The registers feeding the memory input registers had asynchronous
       resets, so an ``rst_n`` edge near a write could capture a mixed address.
     - Medium
     - The whole core resets synchronously through a two-flop synchronizer;
       ports are closed combinationally by ``rst_n``.
     - Timing of every memory input path in sign-off; run ``calreset``.
