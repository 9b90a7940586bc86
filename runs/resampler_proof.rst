Proof of the resampler's queue change
=====================================

Commit 99ae62b took each queued pair's index and lower X out of the
resampler's queue and rebuilds them from the pair ahead, which saved 186
registers in the two resamplers. The change was first held against the
previous resampler by a unit-level miter in a scratch folder. That miter is
now in the repository (run ``proof-1``), with the resampler from before the
change kept as its reference, and CI runs it.

What is proved
--------------

The miter drives the current resampler and its copy from before commit
99ae62b with the same inputs and compares all 16 outputs in every cycle from
reset. Every register of both copies powers up at zero and ``rst`` is asserted
in the first cycle. Invariants hold the registers that both copies share
equal, each queued pair of the reference equal to its rebuilt copy, and the
reference's fetch order. With them the comparison is 1-inductive, and the
invariants are proved with it. You can repeat the run with
``make check-resampler-proof``.

.. list-table::
   :header-rows: 1

   * - Task
     - Configuration
     - Method
     - Result
     - Time
   * - ``camera_a``
     - ``IS_B`` = 0
     - base case and 1-induction, Z3
     - PASS
     - 11 to 13 s
   * - ``camera_b``
     - ``IS_B`` = 1
     - base case and 1-induction, Z3
     - PASS
     - 70 to 83 s
   * - ``cover_a``, ``cover_b``
     - both
     - cover to 24 cycles, Yices
     - full queue at cycle 9, advance from a queue of two at 8, re-read
       into slot 1 at 17
     - 5 to 6 s

The whole target took 77 to 80 s, and 92 s through the CI runner with an empty
``HOME``. It runs at most four solver processes. From the log:

.. code-block:: text

   [build/proof/resampler_camera_a] engine_0.induction: ##   0:00:11  Temporal induction successful.
   [build/proof/resampler_camera_a] DONE (PASS, rc=0)
   [build/proof/resampler_camera_b] engine_0.induction: ##   0:01:21  Temporal induction successful.
   [build/proof/resampler_camera_b] DONE (PASS, rc=0)
   [build/proof/resampler_cover_a] summary:   reached cover statement resampler_miter.queued_pair_refreshed at resampler_miter.sv:190.5-190.66 step 17

A first attempt left camera A to ABC's PDR without invariants. It had not
finished after 20 minutes with the clocks modelled edge by edge, nor after 10
minutes on one clock, so both runs were stopped. With the
invariants, Yices did not finish the induction step in 20 minutes, because it
must show that the two copies' multipliers agree, and Z3 did it in 11 s.

Assumption
----------

The proof assumes the point buffer's read latency of three edges. Every read
that is not cut by a reset is answered at the third edge after it, with
``pair_valid`` high and ``pair_index`` equal to the read's ``fetch_pair``. The
pair's words are left free. The new assertion ``read_answered`` in the
resampler checks the same rule on the resampler's own clock in every
testbench run.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Testbench in Verilator, 12 runs
     - 12 passed, 0 failed (3.0 to 3.3 min with 4 threads)
   * - Testbench in the four-state simulator, 12 runs
     - 12 passed, 0 failed (27 to 34 s)
   * - Four-state run (``make xcheck``)
     - XCHECK PASS
   * - ``workload`` with the assertion changed to two edges, both simulators
     - failed on ``read_answered``, as it must
   * - Synthesis with and without the assertion
     - identical netlists, 39,810 cells and 5,172 registers

The changed assertion failed in both simulators at the first pair:

.. code-block:: text

   [1350252000] %Error: resampler.sv:818: Assertion failed in pfu_tb.dut.u_resampler_a.read_answered: 'assert' failed.
   ERROR: build/proof/live/resampler.sv:818: [ProcAssertFail] concurrent assertion failed

Planted change
--------------

``make check-resampler-proof-planted`` copies the resampler and has the queue
head take the current pair's lower X in place of its upper X (line 207). The
proof of camera A must then fail, and a run from reset must reach a cycle in
which an output differs. The second run drops the invariants and checks the
outputs from cycle 11 on, where this change first reaches the ports, because
showing the earlier cycles equal without the invariants took minutes a cycle.
The target fails if either run passes, times out or cannot run. It took 8 to 9 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Unchanged resampler
     - Planted change
   * - Proof of camera A
     - PASS
     - UNKNOWN, induction fails on ``current_equal`` and ``selected_equal``
   * - Run from reset, outputs from cycle 11
     - not run
     - FAIL, ``same_point_z`` at cycle 11

.. code-block:: text

   [build/proof/planted/run_camera_a] DONE (UNKNOWN, rc=4)
   [build/proof/planted/run_planted] engine_0: ##   0:00:02  Assert failed in resampler_miter: same_point_z
   [build/proof/planted/run_planted] DONE (FAIL, rc=2)

Left open
---------

- Power-up values other than zero in the registers that the reset leaves
  alone (the current pair, the queue and the point stages) are not covered.
- The clock gate cell of camera B's corrections is taken as open. Every write
  behind it is made under a term of its enable, which the RTL shows but the
  proof does not check.
- The read latency is checked by the testbench's runs only, not by a proof of
  the point buffer and the top level's clock enables.
- The planted run from reset with the unchanged resampler was not run to its
  end, since each cycle up to 16 takes minutes without the invariants.
- Sign-off's function checks were not run again for the new assertion.
