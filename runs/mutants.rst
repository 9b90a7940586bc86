Tests for the surviving mutants
===============================

The mutant check of sign-off passed its bars on the RTL, with 26 of 30 drawn
mutants and 18 of 20 control mutants caught, but six mutants survived every
run of the testbench. Each was traced in the RTL and simulated beside the
unchanged design, with all ports compared in every cycle. Five of them can
change a port, and the bench now has a run or a check that catches each. The
sixth changes neither a port nor a clock enable and stays listed.

You can repeat both runs from the project's root:

.. code-block:: text

   signoff run signoff/pfu.toml --only mutants --out build/mutants_fix/m0
   signoff run signoff/pfu.toml --only design,bench,coverage,mutants --out build/mutants_fix/m1

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - After
     - Caught by
   * - 6
     - ``front_hold_b[0]`` inverted (``rtl/pfu.sv``)
     - survived
     - caught
     - ``test=regmap``
   * - 13
     - ``u_request_sync`` second stage without the core reset
       (``rtl/synchronizer.sv``)
     - survived
     - caught
     - ``test=calreset``
   * - 23
     - camera B's ``backpressure`` held at 0 for an advance
       (``rtl/resampler.sv``)
     - survived
     - caught
     - ``test=skew``
   * - 29
     - ``held_count_a[0]`` stuck at 0 in the estimator's ``busy``
       (``rtl/alignment_estimator.sv``)
     - survived
     - survived
     - none, see below
   * - 90
     - ``window_done`` inverted as the load of ``terms_det_min``
       (``rtl/alignment_estimator.sv``)
     - survived
     - caught
     - ``test=settings``
   * - 94
     - camera A's calibration ``busy`` held at 1 (``rtl/calibration.sv``)
     - survived
     - caught
     - ``test=regmap``

Front-end clock enables (6 and 94)
----------------------------------

Both mutants hold a front end's root clock gate open. Mutant 6 leaves camera
B's hold count reading 5 after every reload, so it never runs out, and mutant
94 keeps camera A's calibration busy. They were expected to change power
alone, but they also change the time of a calibration access. Each gate
enable is registered one cycle ahead, and an idle front end's enable is still
low for the first edge after ``access_request`` rises, so the memory takes the
access one ``clk`` cycle later than with the gate open. With the gate held
open the access is one cycle faster, and in about two accesses of five
``reg_ack`` comes one ``reg_clk`` cycle earlier.

The ``regmap`` run now times eight ``COEFF_LOW`` reads of each camera with
both cameras idle. Each read of camera A is raised exactly 851 ``reg_clk``
cycles after its read of camera B, the common multiple of 20 ns and 8.51 ns,
so both see the same phase of the two clocks. The two cameras are the same
logic, so every pair must take the same number of ``reg_clk`` cycles.

.. code-block:: text

   register map: 8 COEFF_LOW reads of each camera in matching clock phases took 8 to 9 reg_clk cycles
   mutant 6:  ERROR COEFF_LOW read 1 took 8 reg_clk cycles on camera A and 7 on camera B in the same clock phase
   mutant 94: ERROR COEFF_LOW read 1 took 7 reg_clk cycles on camera A and 8 on camera B in the same clock phase

Request synchronizer and a bouncing reset (13)
----------------------------------------------

The mutant removes the reset of the synchronizer's second stage only, so it
differs at the first edge of a reset, where that stage takes the first
stage's value instead of 0. In the next cycle the core takes the request that
the port holds, although it is in reset. This is seen only when that request
is a new one and the note that marks a finished ``COEFF_HIGH`` access for a
repeat (``repeat_pending``) is still set. The note survives a reset that
starts before the core sees the write's request fall, and the host can raise
its next access inside that reset. A second reset that starts as the new
request reaches the synchronizer then lets the mutant copy the request, and
after the reset it takes the request as a repeat of the write and uses the
written column.

The ``calreset`` run now has a second sweep. In each of 29 ``clk`` cycles of
a ``COEFF_HIGH`` write it asserts ``rst_n`` for 40 cycles, releases it for
one cycle and asserts it again for 8. The host reads ``COEFF_LOW`` of the
next column as soon as the write is acknowledged, and the read must return
that column. The read-back of all 2,048 columns that follows covers the
written columns.

.. code-block:: text

   mutant 13: ERROR rst_n 11 cycles into a COEFF_HIGH write to column 594 of camera 1: the read after it returned 0xfff92bdfb00fd01a, not column 595

Backpressure at an advance of camera B (23)
-------------------------------------------

Without the mutant, camera B's stop at a full count of points in flight sets
the refetch flag when the step would advance to the next pair. In the old
cases both cameras stay in step, fill their counts together and refetch
together, so B's refetch never decided an output. In the ``skew`` case camera
A skips six pairs at the start of each profile, and B leads by one point from
then on. The case now stalls ``out_ready`` for 7 cycles from stream cycle
2,300, so that only B finds its count full, at an advance. With B's refetch
the third profile's first fused word comes at cycle 3,115, and without it at
3,111. The generator fails if the stall stops camera A, or stops B at any
other step.

.. code-block:: text

   mutant 23: MISMATCH cycle 3111 out_valid expected 0x0 got 0x1

Settings copy at a profile start (90)
-------------------------------------

The mutant loads ``terms_det_min`` at every back-end edge except the one at
which a window's sums complete, so it holds the copy of ``DET_MIN`` from one
edge earlier. This matters only when a profile starts on that very edge,
``DET_MIN`` changed between the two profiles, and the window's determinant
lies between the old and the new value.

The new ``settings`` case writes ``DET_MIN`` from 0x400 to 0x4000 at stream
cycle 1,500, while the first of its two profiles streams. The second profile
is held back until it starts at edge 2,067, on which window 63 completes its
sums (last emit at 2,062). The window's determinant is 5,168, so the new copy
rejects it and the mutant's old copy solves it, which steers window 65. For
this the case format gained ``writes.txt``, register writes at a given stream
cycle (see ``tests/cases/README.rst``). The generator checks that the outputs
stay the same when the write lands up to 64 cycles late, and the testbench
checks that the write is acknowledged within that time (cycle 1,515 here).

.. code-block:: text

   mutant 90: MISMATCH cycle 2096 out_data expected 0xe0c76dec got 0xe0a76e68

Redundant term of the back-end enable (29)
------------------------------------------

The estimator's ``busy`` feeds only ``back_end_enable``. A point of camera A
is held only while camera B's point of the same index is still in B's
resampler pipeline or not yet emitted, and in both cases ``resampler_busy_b``
is high and already keeps the back end enabled. A start never discards an
emitted point, and a core reset clears the held points. The mutant therefore
changes no port, and not even the enable, so neither a test nor the idle-power
check can see it. The proof gave no answer within its time because it needs
this invariant across both resamplers.

Run beside the unchanged design over all twelve runs, the mutant showed no
difference at any port in any cycle, and ``back_end_enable`` never differed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``m0``)
     - After (``m1``)
   * - Drawn mutants caught
     - 26 of 30
     - 29 of 30
   * - Control mutants caught
     - 18 of 20
     - 20 of 20
   * - Survivors
     - 6, 13, 23, 29, 90, 94
     - 29
   * - Bench runs
     - 11
     - 12

After the change the twelve runs take 4.8 s of simulation together, and they
reach 95.8% of the RTL's lines and 93.1% of its branches. The gate-level
runs of sign-off (``--only gatesim``, on the synthesized and the final
netlist of ``layout-1``) pass all 24 items, and the four changed runs also
pass in the four-state simulator. The model tests pass with the changed
``skew`` case and the new ``settings`` case. The simulation target of the
Makefile stops after the first run that prints no ``FIGURE`` line, so the
runs were started one by one.

Survivors after the packed point buffer
---------------------------------------

The sign-off run ``signoff-7`` drew its mutants from the RTL with the packed
point buffer and the re-read. It caught 28 of 30 and 19 of 20 control
mutants. Three survived, all in the new logic.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - After
     - Caught by
   * - 2
     - ``point_valid`` stuck at 0 in camera A's resampler ``busy``
       (``rtl/resampler.sv``)
     - survived
     - survived
     - none, see below
   * - 21
     - the due-pair test of the held slots inverted in camera B's re-read
       (``rtl/resampler.sv``)
     - survived
     - survived
     - the latency assertion, which the mutant runs leave out
   * - 111
     - ``previous_count[10]`` stuck at 0 in camera B's test whether an entry
       fits (``rtl/point_buffer.sv``)
     - survived
     - caught
     - ``test=heights`` (``overflow`` case)

Mutant 111 lets a column take entry 1,024, which wraps onto entry 0. In the
old ``overflow`` case entry 0 was a filler below grid point 0, so nothing at
the ports changed. The case now starts its columns at grid point 0 and makes
its filler with a step of the part at column 600, so entry 0 serves point 0.
A model built with the same fault differs in 1,890 output cycles, and the
run ``mut-1`` (``--only mutants``) caught the mutant in ``test=heights``:
28 of 30 and 20 of 20.

Mutant 2 removes ``point_valid`` from the resampler's ``busy``. That signal
only feeds the resampler's root clock gate enable, which is registered one
cycle ahead, so the edge that clears ``point_valid`` still passes the gate.
The term is redundant and the mutant changes no port. All twelve runs pass
with it applied by hand, which, since every run matches the model cycle for
cycle, means the ports were the same as without it.

Mutant 21 makes the re-read pick another held pair. The re-read reloads data
that the bank already holds, so no port can change; what changes is how old
the copy of a window's last pair is. Applied by hand, it fails the
``workload``, ``calreset`` and ``heights`` runs on the estimator's latency
assertion. Sign-off's mutant runs read the RTL without its assertions, so it
stays a survivor there.

Survivors after the second round of recovery
--------------------------------------------

The RTL of release 1.2 lost registers in the estimator, the fusion stage,
the point buffers and the resamplers (``runs/recovery.rst``), so sign-off
draws other mutants from it. The run of ``make ci`` at commit 3886def caught
28 of 30 mutants and 19 of 20 in control logic, with coverage at 97.1% of
lines and 94.8% of branches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Draw
   * - 2
     - ``point_valid`` stuck at 0 in camera A's resampler ``busy``, as
       before
     - all
   * - 29
     - ``held_count_a`` taken as empty in the estimator's ``busy``
     - all
   * - 93
     - ``stored_matches[2]`` stuck at 0 in camera B's resampler, so a re-read
       of the pair in the third queue slot no longer refreshes it
     - control

Mutant 29 is of the kind of mutant 2: the estimator's ``busy`` only feeds the
back end's clock gate enable, through a register. Mutant 93 is in the line
that the queue change rewrote. A refresh reloads data that the bank already
holds, so it changes the pair's age rather than its data, as mutant 21 did.
Neither was applied by hand in this round.
The bench and its cases are locked for release 1.2, so no case was added for
mutant 93, and it stays a survivor.

Survivors of release 1.2 beside the design
------------------------------------------

The mutant check on the RTL of release 1.2 leaves the three survivors of the
previous section. The run ``m0`` (``--only mutants``) caught 28 of 30 drawn
mutants and 19 of 20 control mutants, and its proofs of mutants 2, 29 and 93
gave no answer within their time.

Each of the three was applied by hand to a copy of the RTL outside the
repository, with its modules renamed, and the copy was bound into the
testbench beside the unchanged design. Both took the same inputs in all twelve
runs. Every output (``cam_a_ready``, ``cam_b_ready``, ``out_valid``,
``out_data``, ``reg_ack``, ``reg_rdata`` and ``scan_out``) was compared in the
middle of every ``clk`` and ``reg_clk`` cycle, ``out_data`` also while
``out_valid`` is low. The copy also counted the cycles in which the signals
that the mutant reaches differ, so that you can see that the runs exercise
it. For each mutant the runs compared 1,699,507 ``clk`` cycles and 692,038
``reg_clk`` cycles, and no output differed in any of them. Every run passed,
and no assertion of the copy fired.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Seen inside the design
     - Outputs
     - Verdict
   * - 2
     - ``point_valid`` stuck at 0 in camera A's resampler ``busy``
       (``rtl/resampler.sv``)
     - ``resampler_enable_a`` low one cycle early at the end of
       ``workload``, ``skew`` and ``heights``
     - the same in every cycle
     - changes no output
   * - 29
     - ``held_count_a[0]`` stuck at 0 in the estimator's ``busy``
       (``rtl/alignment_estimator.sv``)
     - ``held_count_a`` is 1 in 10,835 cycles, never with camera B's
       resampler idle, and ``back_end_enable`` never differs
     - the same in every cycle
     - changes no output
   * - 93
     - ``stored_matches[2]`` stuck at 0 in camera B's resampler
       (``rtl/resampler.sv``)
     - 61 re-reads reach a held pair in the third slot, whose age then
       differs for one cycle, and ``point_age`` never differs
     - the same in every cycle
     - changes no output

Mutant 2 takes the last stage of camera A's pipeline out of the resampler's
``busy``. The enables are registered one cycle ahead, so the edge that clears
``point_valid`` still passes every gate. Without the term, the resampler's
gate closes one edge earlier after camera A's last point when no profile is
waiting. That edge only loads the point fields (``point_z`` and the rest),
which are loaded in every cycle, valid or not. The estimator and the fusion
stage carry such fields on, but the output buffer stores a word only with
``word_valid``, so ``out_data`` never changes. The same term also feeds the
front-end and back-end enables, but never decides them. The front end is held
open in that cycle because ``finished_a`` reloads its hold count of 4 at the
last point, and the pipeline has 4 stages. The back end is held open by camera
B's point of the same index, still in B's pipeline or held in the estimator.

Mutant 29 ignores a single held point of camera A in the estimator's
``busy``. A point of camera A is held only while camera B's point of the same
index has not been emitted or is still in B's resampler pipeline. In both
cases ``resampler_busy_b`` is high and keeps the back end enabled, so
``back_end_enable`` and every register behave as without the mutant.

Mutant 93 drops the refresh of a pair that a re-read finds in the third queue
slot. A re-read loads the words that the queue already holds, because the read
bank is never written while it is read, so a refresh only changes the pair's
age. The third slot is filled only when three pairs are held and none is in
flight, and the step then fetches only when it takes the head. While the due
pair waits in that slot there is therefore no fetch, and the re-read made two
cycles before the pair leaves the slot arrives when the pair is in the second
slot or at the head, where the mutant still refreshes it. The pair can be
emitted only after that, so the latency count of the estimator sees the same
age (the worst latency at a correction load is 14 edges with and without the
mutant). A pair that is re-read on its way from the memories and then proves
not to be due can keep an older age, but none of its points is a window's
last, and only that point's age reaches the latency count. Only
``test_mode``, which holds the memory enables low, could make a re-read return
other words than the queue holds. The specification keeps it low in the func
mode and sign-off's ``[[inserted]]`` holds it at 0, so no run raises it while
profiles stream.

No run, case or check was added to the bench. No output differs with any of
the three mutants, and the reasons above hold for every input of the func
mode, so no test can fail on them. They stay as survivors that change no
output, within the bars of 26 of 30 and 14 of 20.

You can repeat both sign-off runs from the project's root:

.. code-block:: text

   signoff run signoff/pfu.toml --only mutants --out build/mut/m0
   signoff run signoff/pfu.toml --only design,bench,coverage,mutants --out build/mut/m1

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``m0``)
     - After (``m1``)
   * - Drawn mutants caught
     - 28 of 30
     - 28 of 30
   * - Control mutants caught
     - 19 of 20
     - 19 of 20
   * - Proved equivalent, drawn and control
     - 1 and 2
     - 1 and 2
   * - Survivors
     - 2, 29, 93
     - 2, 29, 93
   * - Lines covered
     - not run
     - 97.1% (1,082 of 1,114)
   * - Branches covered
     - not run
     - 94.8% (420 of 443)
   * - Bench runs
     - 12
     - 12

.. code-block:: text

   m1: PASS  mutants      2 of 2 items passed, 253 s
   m1:         note: survivor 93 (control): rtl/resampler.sv:410: u_resampler_b.stored_matches[2] stuck at 0
   mutant 2, workload:      BESIDE resampler_enable_a differs in 1 cycles
   mutant 29, heights:      BESIDE held_count_a is 1 in 3792 cycles; held A points with camera B's resampler idle in 0 cycles
   mutant 93, backpressure: BESIDE camera B re-reads reaching a held pair in the third slot 48, held ages differing in 47 slot-cycles
   mutant 93, backpressure: BESIDE 92509 clk and 39362 reg_clk cycles compared, 0 port differences

The run ``m1`` passed its design, bench, coverage and mutant checks, and the
twelve runs took 4.6 s of simulation together. The simulation targets of the
Makefile also pass: the twelve runs in Verilator and in the four-state
simulator, the four-state check of the control outputs after reset (3,000
samples, none unknown) with its counterpart that must fail without a reset,
and the 48 model tests. Because neither the RTL nor the bench changed, the
gate-level runs of sign-off were not repeated and no case was regenerated.
No proof was tried beyond sign-off's own, no core reset shorter than the
interface minimum of 8 cycles was tried, and ``test_mode`` was never raised
while profiles stream.

Coverage and mutants at 125 MHz
-------------------------------

The 125 MHz grade has the RTL and the bench of release 1.3, with the bench's
clock at 8.0 ns (``+period_ns=8.0``, which sign-off adds from the grade's
design description). Its whole sign-off run ``signoff-125-3`` and CI's
``make grade-signoff-function`` ran coverage and the same draw of mutants on
it. Every bench run passed at 8.0 ns, with 1,038 cycles a profile, and the
results are those of the base:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3's base, 8.51 ns
     - 125 MHz grade, 8.0 ns
   * - Mutants caught, all
     - 28 of 30
     - 28 of 30 (1 other proved equivalent)
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20 (2 others proved equivalent)
   * - Survivors
     - 2, 29, 93
     - 2, 29, 93
   * - Lines covered
     - 97.1% (1,082 of 1,114)
     - 97.1% (1,082 of 1,114)
   * - Branches covered
     - 94.8% (420 of 443)
     - 94.8% (420 of 443)

.. code-block:: text

   note: survivor 2 (all): rtl/resampler.sv:742: u_resampler_a.point_valid stuck at 0 in 'assign busy = ...'
   note: survivor 29 (all): rtl/alignment_estimator.sv:520: u_estimator.held_count_a[0] stuck at 0 in 'held_count_a != 2'd0'
   note: survivor 93 (control): rtl/resampler.sv:410: u_resampler_b.stored_matches[2] stuck at 0

The survivors are the three that the section above ran beside the unchanged
design, so no new test was written for the grade. The period does not enter
the RTL, and the bench compares every output cycle by cycle with the
reference model's cases at either period.

Coverage and mutants of the ECO revision at 125 MHz
---------------------------------------------------

The grade's ECO revision, ``pfu_125_eco``, runs the patched RTL and bench
of the ECO revision at 8.0 ns. Its whole sign-off run ``signoff-125-eco-1``
ran coverage and the same draw of mutants on it, with the two cases of the
step bound inside the settings run. Release 1.3's ECO revision was recorded
at 8.51 ns in run ``release-7``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision, 8.51 ns (``release-7``)
     - Grade's ECO revision, 8.0 ns
   * - Mutants caught, all
     - 28 of 30 (1 other proved equivalent)
     - 28 of 30 (1 other proved equivalent)
   * - Mutants caught, control
     - 19 of 20 (2 others proved equivalent)
     - 19 of 20 (2 others proved equivalent)
   * - Survivors
     - 2, 29, 93
     - 2, 29, 93
   * - Lines covered
     - 97.2% (1,093 of 1,125)
     - 97.2% (1,093 of 1,125)
   * - Branches covered
     - 94.9% (425 of 448)
     - 94.9% (425 of 448)

The survivors are the three of the base, which change no output (see the
sections above), so no test was written for them. The figures are the
same with and without the two new cases of the bound.

Bits outside the register fields
--------------------------------

A read value of ``PAIR_DROP_COUNT`` with bit 16 stuck at 1 (in
``rtl/register_bank.sv``, ``{16'd1, drop_count_b, drop_count_a}`` in place of
``{16'd0, drop_count_b, drop_count_a}``) passed every run of the bench. The
interface says that bits outside a register's fields read 0, but the bench
read ``PAIR_DROP_COUNT``, ``PROFILE_COUNT``, ``STATUS``, ``CORRECTION_X``,
``CORRECTION_Z``, ``COEFF_INDEX`` and the settings under a mask of their
fields, so no read saw bits 31:16.

The bench now checks those bits in two places:

- The ``regmap`` run reads all 32 bits of each of these registers after
  reset, of each setting after a write of all ones, of ``COEFF_INDEX`` after
  its write, and of ``PAIR_DROP_COUNT`` after camera A's drop and after camera
  B's.
- The count check at the end of every case that reads the counts requires bits
  31:16 of ``PROFILE_COUNT`` and ``PAIR_DROP_COUNT`` to be 0, while the counts
  themselves are not.

Run ``regfield-0`` is ``make sim`` at commit 81b056a: all 12 runs pass. Run
``regfield-1`` is ``make sim`` on a copy of that commit with the fault applied
by hand: 10 of the 12 runs fail, and ``regport`` and ``calreset``, which read
no counts, pass.

.. code-block:: text

   regmap:   ERROR all bits of the reset value of PAIR_DROP_COUNT: register 0x0014 reads 0x00010000, expected 0x00000000 under mask 0xffffffff
   regmap:   ERROR camera B drop: register 0x0014 reads 0x00010101, expected 0x00000101 under mask 0xffffffff
   workload: ERROR PAIR_DROP_COUNT reads 0x00010000, bits 31:16 are not 0

No other fault of this kind was applied. The reads above cover the other
registers' bits 31:16 (or above their fields) only at reset and, for the
settings and ``COEFF_INDEX``, after a write; ``STATUS``, ``CORRECTION_X`` and
``CORRECTION_Z`` are read in all 32 bits only with their fields at 0.

The ECO revision's bench (``make eco-sim``, on the patched copy of 81b056a)
passes all 12 runs. CI's test command in a clean clone of 81b056a with an
empty ``HOME`` (run ``ci-regfield``) passed 12 of 12 checks in 10.5 min; in
it, sign-off's mutant check on the RTL caught 28 of 30 drawn mutants and 19
of 20 control mutants, with the survivors 2, 29 and 93 of the sections above,
and coverage reached 96.7% of lines (1,100 of 1,138) and 94.0% of branches
(435 of 463).
