Height steps: packed point buffer
=================================

This was the RTL change after the freeze for design review case S2. A height
step moves column X by many column pitches. On a box whose edges move X by 20
column pitches, ``test_height_steps`` measured a correction latency of 43
cycles, and each fall of X cost one skipped pair for every column pitch. The
grid pitch rule of the specification kept such scenes out, which a user of a
laser-line profiler can't do.

Cause and fix
-------------

The buffer stored every column at its own index, so the resampler had to walk
through columns whose X fell back, and one pair of columns on each side of a
rise served every grid point in between while the queued pairs aged. The write
stage now forms each column's X, stores a column only when it is valid and at
least one grid pitch above the last stored one, and packs the stored columns
with their rise over the entry before and a gap mark. The resampler sums X in
fetch order and reads the pair due for a window's last point again in idle
cycles. The design review of the change (H1 to H5, J1 to J8 in
``doc/design_review.rst``) set the stored form, the end of profile, the
re-read rule and the pitch copy.

The first re-read rule (positions 11 to 15, from the queue only, used one
cycle after the data arrived) left windows of up to 46 cycles in the model's
workload with box profiles, because a fetch often took the memories in the
one cycle that mattered. The rule that was kept starts at position 8, also
finds the due pair while it is still on its way from the memories, and lets
the step use the re-read data in the cycle after it is registered. The
specification derives the bound from it.

Results
-------

The model's figures over every generated case, and the bench's cycle-for-cycle
comparison of the RTL with them:

.. list-table::
   :header-rows: 1

   * - Case
     - Before (grid pitch rule)
     - After
   * - ``test_height_steps`` (four box edges, 20 column pitches)
     - latency 43, fails
     - passes
   * - ``height_steps``, ``gaps``, ``walls``, ``sparse``, ``overflow``
     - not built
     - profile cycles 1,029 to 1,047, latency 13 to 15
   * - ``workload`` (box profiles between part profiles)
     - 1,032 cycles, part profiles only
     - 1,038 cycles, latency at most 15
   * - Flat parts at 3 and 5 grid pitches a column, random invalid runs
     - not built
     - latency at most 14 (``test_wide_pairs``)

.. code-block:: text

   height_steps: 5235 cycles, 4 profiles, profile_cycles 1039, latency_max 15, b_window_stops 0
   gaps: 4195 cycles, 3 profiles, profile_cycles 1038, latency_max 14, b_window_stops 0
   sparse: 6251 cycles, 5 profiles, profile_cycles 1047, latency_max 15, b_window_stops 0
   walls: 4172 cycles, 3 profiles, profile_cycles 1032, latency_max 15, b_window_stops 0

The sparse case includes a 20-cycle stall of ``out_ready``, which its profile
time carries. The RTL's latency assertion held on every window of every bench
run, and the RTL's own latency figure is one below the model's load-edge
figure on every window, as it was before the change.

Synthesis of the new RTL gave 42,326 cells (5,701 registers) against 39,725
(5,400), and 1,876,703 um² against 1,839,133 um². The re-read's copy of Z,
confidences and gap mark into the held pair costs about 200 multiplexer cells
a camera, although the bank does not change while it is read; it is kept
because the latency bound is stated from the read.

What changed elsewhere
----------------------

- The workload's cameras now move X with height, as real triangulation does,
  so the convergence check of the estimator moved to the ``backpressure``
  case, whose cameras keep X nearly fixed. Windows that straddle a box edge
  scatter (one window of profile 5 was steered 95/32 grid pitch off), which
  is what the ECO revision's step bound limits.
- The bench groups its cases into twelve runs, the most that sign-off takes.
- The regmap run streams profiles through calibration that was never loaded.
  In the four-state simulator this makes the store decision unknown, so the
  entry-count assertion checks a known decision only. The specification now
  says that calibration must be loaded before profiles are sent.

Not done
--------

J3 (forward jumps of B's X correction cost skips) and J4 (one outlier column
blanks about 68 grid points) stay open. No case makes a ``PITCH`` write land
in the cycle of an admission.
