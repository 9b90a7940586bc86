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
     - Timing report of that stage at the slow corner in ``runs/``: with the
       packed point buffer the base keeps +2.38 ns on the X update from the X
       step register, a little short of 2.5 ns. The ECO placed the clamp in
       that stage and closed with +0.386 ns of setup slack (``release-1``),
       after its bound registers moved beside the estimator
       (``runs/eco.rst``).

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
       bound grows to 33 cycles.
     - High
     - The point buffer stores only valid columns a grid pitch above the last
       stored one, packed, and the resampler reads the pair due for a window's
       last point again before it is used (see the height-step review below).
     - Runs ``height_steps``, ``gaps``, ``walls`` and ``workload`` against the
       model; ``test_height_steps`` and ``test_wide_pairs`` in
       ``test_model.py``; the latency assertion on every run.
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

Review of the height-step change
--------------------------------

The fix for S2 changes the architecture, so it was reviewed as the plan was.
Findings H1 to H5 come from a reading of the planned direction, and J1 to J8
from working concrete cases through the changed specification with only the
requirements beside it. The specification carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With columns 0 to 99 invalid, column 100 lands in entry 0, and an X
       formed from the entry index is 150 grid pitches off. The 32-bit word
       has no room for an absolute X.
     - Critical
     - Each entry holds its rise over the entry before and a gap mark; the
       resampler sums X in fetch order. A rise over 2,047 takes a filler
       entry, whose Z field carries the rise.
     - Runs ``gaps`` (leading run of 100) and ``overflow``;
       ``test_packing``.
   * - H2
     - With column 1,023 invalid, its write never comes and the bank never
       completes; with no valid column on B, B never emits point 1,023 and A
       stops at the lead limit.
     - Critical
     - The bank completes when column 1,023 leaves the write stage, stored or
       not. A bank of fewer than two entries gives 1,024 invalid points
       without reads.
     - Runs ``gaps`` (column 1,023 invalid) and ``sparse`` (zero and one
       valid column on each camera and on both).
   * - H3
     - A part over columns 100 to 500 lets pair 0 serve points 0 to 151, so
       27 windows end on old pairs; a refetch-style re-read with a stop of 4
       cycles gives 1,141 cycles.
     - High
     - The pair due for a window's last point is read again in idle cycles,
       with no stop.
     - ``test_reread_keeps_latency`` (fails without the re-read), the latency
       assertion and ``FIGURE profile_cycles`` on every run.
   * - H4
     - Two drafted walls of 50 columns rising 4 units each: every column
       rises, about 86 skips give 1,119 cycles, and a correction reaches 53
       cycles.
     - High
     - A column is stored only at one grid pitch or more above the last
       stored one, so every pair holds a grid point.
     - Run ``walls``; ``test_packing`` (fails without the spacing).
   * - H5
     - A ``PITCH_B`` write while profile n is written either mixes two
       pitches inside the profile or keeps the old one.
     - Medium
     - Both pitches are copied at profile admission, and each column carries
       its profile's copy through calibration.
     - Run ``pitch_write`` (writes in the second profile's input, outputs
       independent of when the write lands).
   * - J1
     - Re-reads from window position 11 only miss the last pair: at
       position 11 the step often takes a pair and fetches, and a re-read
       lands at D+3. A flat part at 3 column pitches a grid pitch gave a
       correction 19 cycles after its read, a box edge 44.
     - Critical
     - Re-reads from position 8, of a due pair in the queue or still on its
       way, and the step uses the re-read data from cycle D+3. The
       specification derives the bound.
     - ``test_wide_pairs`` (spacing of 3 and 5 grid pitches, random invalid
       runs), run ``height_steps``, the latency assertion on every run.
   * - J2
     - Whether a skip or stop at i = 16k takes B's pending correction was not
       stated. If a skip took it, the next cycle would stop and the unit
       would hang at the lead limit.
     - High
     - The target uses the pending register in every cycle at i = 16k, and
       the take happens only at the edge that emits point 16k.
     - The model and the RTL compared on every run; the assertion that B
       never stops at a window start. A case with a forward jump of Cx at a
       window start was not built.
   * - J3
     - The profile time counts skips, but a forward jump of Cx skips one pair
       a grid pitch: a step of +2,047 at P = 1.0 gave 1,126 cycles.
     - Medium
     - The limit on the forward travel of Cx is stated in the specification.
       The ECO revision's step bound limits each jump.
     - Not tested in the base revision. Open, listed in the closure notes.
   * - J4
     - One outlier column at X offset +2,047 raises the last stored X, so the
       next 40 columns count as falls and about 68 grid points become
       invalid on that camera.
     - Medium
     - None. A one-column hold that discards a column followed by a fall
       larger than ``MAX_GAP`` would limit the loss to a few points; the
       peak detector is expected to reject such reflections.
     - Open, listed in the closure notes.
   * - J5
     - With a single pitch copy, columns 1,017 to 1,023 of a profile still in
       calibration take the next profile's pitch.
     - Low
     - Each column carries its profile's pitch copy; a write in the
       admission cycle is not seen by that admission.
     - Runs ``pitch_write`` and ``pitch_admit`` (a ``PITCH_A`` and a
       ``PITCH_B`` write landing in that camera's admission cycle, and one
       cycle before it); interface table of requests that meet.
   * - J6
     - A bank with no pair has no current pair for a refetch to restart from.
     - Low
     - Such a bank sets no refetch flag and makes no re-read.
     - Run ``sparse`` (20-cycle stall while A walks an empty bank).
   * - J7
     - After a column that needs a filler does not fit, a later column could
       still take the last entry, and its pair would span the dropped column.
     - Low
     - Once a column does not fit, no later column is stored.
     - Run ``overflow``; ``test_entry_overflow``.
   * - J8
     - A backward jump of Cx puts B's first points of a window before their
       pair, so they are invalid.
     - Low
     - Stated as the behaviour.
     - Covered by the cycle comparison on every run.

Review of the spare-cell plan
-----------------------------

The spare-cell plan (Spare cells in :doc:`specification`) and the metal-only
ECO that uses it were read afresh against the requirements and the ECO of
release 1.2, looking for faults at limits. The reading came after the first
trial layouts with spares (``spares-1`` to ``spares-4``), so findings K1,
K3, K4, K5, K10 and K11 were first seen in those runs, and K2, K6 to K9, K12
and K13 come from reading the plan. The base layouts ``spares-1`` to ``spares-5``
are recorded in ``runs/spares.rst`` and the ECO layouts ``spare-eco-1`` to
``spare-eco-5`` in ``runs/eco.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A spare type that the patch needs is short. Kept to the pool's types,
       synthesis mapped the patch with 5 ``mux2_2``, 25 ``nand2_2`` and 9
       ``or2_2``, against 2, 24 and 8 in a pool sized from the ECO of
       release 1.2, and ``spare-eco-1`` stopped (FLW-307).
     - High
     - Each type is sized from the larger of its count in that ECO and in
       the patch synthesized into the pool's types, plus 10%. A patch cell
       of a type outside the pool stops the flow.
     - ``spare-eco-2`` to ``spare-eco-5`` map all 183 patch cells;
       ``flow/eco/patch_cells.py``.
   * - K2
     - The step bound pool fits the patch as mapped for 1.0 ns only. Mapped
       for 1.2 ns the patch had 247 cells, over the pool's 237, and the
       general kits hold drive-1 types that the patch does not use.
     - Medium
     - The ECO takes the nearest free spare of either pool where the types
       match. A fix that nobody knows yet should be synthesized into the
       types of both pools.
     - Partly: the step bound ECO needs only its own pool. The grade's ECO
       plan mapped the patch into both pools' types as well; the faster
       mappings need 240 cells or more, and fit only by taking general kits
       up to 1.1 mm away, so the grade keeps the pool mapping
       (``runs/eco.rst``, release 1.5).
   * - K3
     - A bound register drives its chain link as well as the patch: 9 loads
       on ``spare_bound_232/Q`` against the fanout limit of 8 (sign-off of
       ``spare-eco-3``).
     - High
     - A net that the patch takes over 8 loads is split by the nearest free
       spare buffer, and the chain link stays on the register.
     - Sign-off fanout items of ``spare-eco-4`` and ``spare-eco-5``.
   * - K4
     - A spare flip-flop appears off its chain: the ECO's chain trace found
       665 flip-flops on chain 1, whose links pass through repair's inverter
       trees of more than six stages (``spare-eco-2``).
     - Medium
     - The trace, and the split of the X step registers, follow buffers and
       inverter pairs to a depth of 12.
     - Chain lengths of 726 to 727 on ``clk`` and 89 on ``reg_clk`` in the
       ECO log; ``make eco-checks`` (scan shift).
   * - K5
     - The ECO's own report kept the correction update's reserve bound, which
       the patch spends, and showed -1.21 ns (``spare-eco-2``).
     - Low
     - The ECO's report constraints drop that bound
       (``flow/eco/drop_reserve.py``).
     - ``spare-eco-3`` to ``spare-eco-5`` reports without a miss.
   * - K6
     - The step bound resets to 6, and no spare flip-flop has a reset of its
       own.
     - Medium
     - The reset value comes from the patch's synchronous reset, as in
       release 1.2, and the spares' reset pins stay tied high.
     - Sign-off's equiv and rtl checks of the ECO, with resets; the register
       map run of the patched bench.
   * - K7
     - No spare flip-flop sits on ``reg_clk``, so a fix in the register port
       would need a new cell or a changed clock net.
     - Medium
     - The register port's two kits carry a reset and a set flip-flop each
       on ``reg_clk``, on chain 7.
     - ``make check-spares`` (a spare flip-flop on a leaf of each clock).
   * - K8
     - The repair stage judged setup at 0 ns with nominal wires, while
       sign-off takes 1.12 times the wire capacitance at the slow corner.
     - Medium
     - The stage stops on less than 0.1 ns of setup through the patch.
     - Repair log of ``spare-eco-5``; sign-off slack of the ECO.
   * - K9
     - Hold on a long rewired net: the patch's nets run up to 633 um.
     - Medium
     - The repair stage puts a free spare delay cell in front of each
       endpoint that misses hold by the fast corner.
     - A scratch run of the stage with a hold margin of 0.25 ns put delay
       cells in front of seven endpoints and routed them; with the real
       margin no cell was needed. Sign-off hold of the ECO, and +0.158 ns
       through the patch (``make report-patch-paths``).
   * - K10
     - A memory data output of the base came out of routing at 72 fF,
       against its limit of 64 fF (``spares-4``).
     - High
     - Repair keeps loads 20% under each driver's capacitance limit.
     - Sign-off electrical of ``spares-5``.
   * - K11
     - The base missed setup by 1.9 ps on
       ``u_buffer_b.pair_high_word[28]`` to ``back_end_enable``
       (``spares-3``), and the ECO inherited it.
     - Medium
     - None beyond the layouts that followed, which did not show it.
     - Sign-off slack of ``spares-5``.
   * - K12
     - Long rewired nets can break the antenna rules, and no spare diode
       exists to mend one in metal alone.
     - Low
     - None in the plan; only a change of layer can mend such a net.
     - Sign-off's antenna check of each ECO layout.
   * - K13
     - Spare flip-flops are clocked in every cycle and raise idle power.
     - Low
     - None; 31 flip-flops add about 0.07 mW by the library's clock-pin
       energy.
     - ``make check-idle-power`` on both revisions.

Review of the 125 MHz grade's timing plan
-----------------------------------------

The grade's timing plan (``runs/speed_125.rst``) was read by a reviewer who
had no part in it, with the requirements, the grade's limits, constraints and
settings, and release 1.3's signed-off base, which the reviewer timed again at
8.0 ns. The reading came after the grade's first trial layout (grade-1). The
reviewer reproduced the plan's figures (99 failing endpoints, -0.482 ns,
-17.34 ns, each class's count and worst path) and found the ECO bound of
5.5 ns, hold, the resets and the register-port crossings sound at 8.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The planned 0.7 ns memory clock advance can't be reached. The four
       memories whose reads fail already take their clock from their root
       gate's net, the highest tap that the tree script allows. On
       ``u_buffer_b.u_bank1_even`` it would leave 0.163 ns for a clock path
       of 1,050 to 1,400 um that takes 0.58 ns.
     - High
     - The advance stays at 0.5 ns, and the reads close in the data path,
       where repair at 8.0 ns buffers the read-data multiplexers.
     - Memory reads at +0.379 ns on grade-1 and positive on every later
       grade layout (``runs/speed_125.rst``).
   * - L2
     - The advance is aimed at the mean clock of every register on the
       memory's pins (96 or 216), not at the registers that take the read
       data. ``u_buffer_b.u_bank1_even`` is 0.470 ns ahead of that mean but
       only 0.283 ns ahead of ``pair_high_word[0]``.
     - Medium
     - None in the tree script, whose aim also serves hold into the
       memories. The plan counts the read paths with the advance that they
       get.
     - Sign-off's memory read paths of each grade layout.
   * - L3
     - A repair margin of 0.25 ns is smaller than the 0.49 ns by which
       sign-off read release 1.3's worst path under the flow's estimate. The
       bracket step (+0.285 ns at 8.0 ns) lies inside that gap.
     - High
     - The margin is 0.45 ns, from the gap measured on the grade's own
       layouts (0.30 ns on grade-2).
     - grade-3 and later, sign-off's setup slack.
   * - L4
     - Sign-off scales extracted wire capacitance by 1.12 at the slow
       corner, which the flow does not model. That factor alone takes
       0.286 ns from the worst path at 8.0 ns. The settings' comment called
       it the kit's worst-case wires.
     - Medium
     - The comment and the plan's trace name the factor, and the margin of
       L3 covers it.
     - As L3.
   * - L5
     - Repair can't size up ``u_calibration_b.point_index[9]``, which starts
       57 failing endpoints, because every larger scan flip-flop is barred.
       It drives 112 fF to gates about 500 um away.
     - Medium
     - Repair buffers its net. The plan no longer counts on sizing the
       register.
     - The leaf gate and point buffer classes of each grade layout.
   * - L6
     - The +0.546 ns given for the register bank was ``rst_n`` to
       ``out_valid``, a reset path held by a bound of one core period. The
       bank's own worst is +1.444 ns.
     - Low
     - The class script has a reset class, and the plan a row for it.
     - ``make grade-timing-classes``.
   * - L7
     - The class counts added up to 95 of 99. The fraction multiplier's 4
       endpoints had no row.
     - Low
     - A row of its own, with synthesis and repair at 8.0 ns as its fix.
     - As L6.
   * - L8
     - The clock tree's share of release 1.3's lost margin is 0.041 ns, not
       0.06 ns, counting both edges and the reconvergence credit.
     - Low
     - Corrected in the plan.
     - The plan's trace table.
   * - L9
     - Only the flow's constraints keep the 2.5 ns ECO reserve, so a base
       whose reserve falls short at sign-off would still pass.
     - Low
     - ``make check-eco-reserve`` times the signed-off netlist and
       parasitics and fails under 2.5 ns. It runs in ``make grade-checks``.
     - ``make grade-checks``.
   * - L10
     - Sign-off takes power at the typical corner, and the grade's goal held
       it to the slow corner's 43.9 mW. The typical goal of 44.6 mW was never
       applied.
     - Low
     - The grade's goal on sign-off's figure is 44.6 mW. The own power
       check holds the busy window to 44.6 mW at the typical corner and to
       43.9 mW at the slow corner.
     - ``goals`` of ``pfu_125``, ``make grade-checks``.

Review of the grade's ECO plan
------------------------------

The plan for the step bound ECO on the 125 MHz grade (release 1.5 in
``runs/eco.rst``) was read before the first ECO layout by a reviewer who had
no part in it. The reviewer reproduced the grade's reserve (2.915 ns to
``u_resampler_b.pending_x[1][6]``), the distances, the pools' counts, the
bound registers' leaves, the chain lengths and the trial mappings, and timed
hold into the pool's flip-flops on the grade's base at the fast corner
(chain links +0.131 to +0.186 ns, clock arrivals of the write and reset
sources within 0.706 to 0.732 ns). The reading found the register read path,
power and area headroom and the clock-tree figures sound.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The checks' defaults are release 1.3's. Run with them, the ECO's own
       checks would hold utilization to 52.93-52.97% (the grade's base
       reads 52.27%), time power and the patch paths at 8.51 ns, judge busy
       power against 41.9 mW instead of 44.6 mW and skip the slow-corner
       power goal of 43.9 mW.
     - High
     - ``mk/grade_eco.mk`` passes the grade's folders, constraints, sign-off
       configuration, power limits and the slow power check to every ECO
       target. Utilization is taken on the final layout, as for release
       1.3's ECO, so its band is the grade's final 53.15% (53.13-53.17%);
       the 52.27% of the finding is the grade's figure after placement, and
       the first check of ``grade-eco-1`` failed on it.
     - ``make grade-eco-checks`` and ``make grade-eco-report-patch-paths``.
   * - M2
     - The repair stage stops only under 0.1 ns of setup through the patch,
       but release 1.3's patch path read 0.133 ns worse at sign-off than in
       the stage (1.189 against 1.056 ns).
     - Medium
     - The grade's stage keeps 0.25 ns (``ECO_SETUP_MARGIN``), and the patch
       paths are read on sign-off's netlist and parasitics.
     - Repair log of each grade ECO layout; ``make
       grade-eco-report-patch-paths``.
   * - M3
     - The estimate measured only to ``history_x`` and missed how the clamp's
       outputs are wired in the grade. Eight of the twelve go back east
       about 200 um to repair inverter pairs beside ``step_x[0..7]`` before
       the adder, the reserve's worst path ends at ``pending_x`` (346 um
       from the pool), and the pool's flip-flops are clocked 0.04 to 0.07 ns
       later than in release 1.3.
     - Medium
     - The estimate is restated bit by bit: about +0.6 ns from the X step
       registers and +0.35 to +0.4 ns from the bound registers. Should the
       margin fall short, the clamp can drive the pair's output net and the
       pair's input be tied, still in metal.
     - ``make grade-eco-report-patch-paths``, which now lists the worst
       path to each of twelve endpoints.
   * - M4
     - The plan named no equivalence step, and the project's own proof gave
       no answer on release 1.3.
     - Medium
     - Sign-off's equiv and rtl checks against the patched RTL synthesized
       at 8.0 ns (``make grade-eco-synth``) must pass, and ``make
       grade-eco-equiv`` runs and is recorded as it ends.
     - ``equiv`` and ``rtl`` of ``pfu_125_eco``; ``make grade-eco-equiv``.
   * - M5
     - Nothing pins the patch netlist to release 1.3's. A change of the patch
       clock, types or drive switch would change the mapping silently.
     - Low
     - ``flow/eco/patch_cells.py`` fails unless the patch has the expected
       175 cells (``ECO_PATCH_EXPECT``).
     - The ECO log of each run.
   * - M6
     - No antenna check follows the repair stage's routing, so only sign-off
       would see a violation on a rerouted net.
     - Low
     - The repair stage runs the router's antenna check last and stops on
       any violation.
     - Repair log (0 violations on the grade's ECO and on release 1.3's
       repair stage run again, which wrote the same database).
   * - M7
     - Some figures were wrong: the patch took 2.15 ns from the X step
       registers in release 1.3, not 2.3 ns; release 1.3's X step registers
       lay 152 um from the pool's cells, not 116 um; some trial mappings were
       missing from the table; and release 1.3's record named the bound
       registers of bits 6 and 2 where the ECO log says bits 0 and 3.
     - Low
     - Corrected in the plan and the record.
     - ``runs/eco.rst``.

Review of the outlier ECO plan
------------------------------

The plan for the outlier column ECO (``runs/eco.rst``, The outlier column
ECO on release 1.5's base) was
read by a reviewer who had no part in it, beside the first two ECO layouts
(``outlier-1`` and ``outlier-2``), whose results came before the findings.
The reviewer checked the RTL change against the rule case by case (column 0,
the middle, column 1,022 discarded by 1,023, column 1,023, a filler, the
bank's last entry, a column that does not fit, idle cycles, profiles back to
back, the first column after reset), the bank entry register under fetches,
the patch netlist gate by gate, the script's taps and scan moves, and timed
the base and ``outlier-1`` the same way at the slow corner. N7 to N9 were
not found by that reading: they came later, from the ECO layouts and their
sign-off runs, and are listed with the same fields.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Synthesis gated L's clock with an enable that is high only at a store
       or at column 0. At a discard (camera B, N = 4, L = 500, column 4 at
       X = 1,500 stored, column 5 at X = 700 falls) the multiplexer on L's
       data input is never clocked in, L stays at 1,500, column 6 at 800 is
       dropped as a fall, and every later entry of the profile is 1,000 units
       low. The patch proof and the repair stage pass; sign-off's ``equiv``
       would fail.
     - High
     - L is taken back on its output side until it is next written, with a
       flag that the enable of L's clock gates clears, and the held value of
       L loads on that enable. The RTL follows the layout (L written only at
       a store or column 0), and the patch module takes the enable.
     - ``make outlier-source``, ``make outlier-patch-equiv``, sign-off
       ``equiv`` of ``pfu_outlier``.
   * - N2
     - The repair stage timed only paths through patch pins. ``outlier-1``
       took camera B's base paths from ``u_calibration_b.point_index[6]`` to
       -0.092 ns (count bit 0, write data bit 37, a clock gate of calibration,
       L bit 10) through extra load on the column index, coupling to new wires
       and a later launch clock.
     - High
     - Every path of the repaired layout is held to the margins (first in
       the repair stage, then, after N7, in ``make outlier-check-paths``).
       The patch takes a valid column 0 from the base's bank load instead of
       the index registers, and new flip-flops keep off leaves with little
       slack.
     - ``make outlier-check-paths``, the ECO layouts' logs (``runs/eco.rst``,
       ECO layouts).
   * - N3
     - Registers of the late decision were placed beside the gap mark but
       took a leaf as far as 604 um away; leaf ``clknet_leaf_78__00518_`` rose
       from 0.067 to 0.30 ns of slew, over the 0.15 ns limit, on seven base
       pins too.
     - Medium
     - Those registers take a leaf within 150 um of the gap mark register
       (300 um where none that close has room and slack), the held values of
       L a leaf within 500 um of their bit (800 um likewise) and a place
       beside the leaf's buffer.
     - ``make outlier-checks`` (clock tree).
   * - N4
     - The script filed every base tie under its supply pin, so no base tie
       was reused, and ``outlier-1`` added 12 tie cells against a margin of 3.
     - Medium
     - The tie's output pin is taken by name.
     - The ECO logs' cell count.
   * - N5
     - The plan cited ``make outlier-equiv``, which did not exist.
     - Low
     - The target runs the copy's own proof on the final netlist.
     - ``mk/outlier.mk``.
   * - N6
     - The plan said that the held values load from L through two gates on the
       same clock. They load through one multiplexer on another leaf, and the
       hold misses were scan links from a held value to the next bit of L
       (+0.031 ns), mended with spare delay cells.
     - Low
     - Corrected in the plan.
     - ``runs/eco.rst``.
   * - N7
     - Found after the review, by comparing the ECO's own timing with
       sign-off's. The repair stage times with the flow's SDC of the base,
       which cuts the paths from bit 9 of camera B's column index: it read
       them as met by 6 ns, where sign-off reads +0.028 ns on the base. The
       check of every path that N2 added therefore passed layouts that
       sign-off failed by 0.65 ns.
     - High
     - ``make outlier-check-paths`` times every path of the repaired layout
       under the functional and shift SDCs, as sign-off reads them, and stops
       ``make outlier`` on a miss. The repair stage of the other ECO
       revisions keeps the flow's SDC for the paths through their patches,
       whose results sign-off judged.
     - ``flow/eco/check_paths.tcl``: +0.222 ns on the base, 48 endpoints
       under the margin on ``outlier-4``.
   * - N8
     - Found by sign-off of ``outlier-3`` and ``outlier-4``. New instances
       had the names of their output nets (the held registers, then the scan
       enable buffers), which a netlist may not hold, so sign-off's reader
       refused the layout and the checks that read the netlist did not run.
     - High
     - The registers carry synthesis's suffix and the buffers names of their
       own, and the patch stage stops on any new instance named as a net.
     - The patch stage's FLW-0322, seen failing with 8 instances on
       ``outlier-4``'s names; sign-off of ``outlier-5``.
   * - N9
     - Found by sign-off of ``outlier-5``: synthesis gated the gap mark
       register's clock with ``point_valid``, so its data input, which the
       patch takes as ``mark_next``, is not held between columns. Between
       columns the patch could put L back where the RTL holds it, and equiv
       and rtl found the next state of all 42 bits of L different. The
       bench's gate-level runs passed, since no run reached such a state.
     - High
     - ``point_valid`` enters the late decision's AND gate.
     - ``make outlier-patch-equiv``; sign-off ``equiv`` and ``rtl`` of
       ``outlier-6``.
