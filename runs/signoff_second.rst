Sign-off of the frozen layout
=============================

Run ``layout-3`` rebuilt the layout with ``make final`` at commit 4a4f364,
which holds the reset bypass fix, the frozen outline and the clock tree of run
``clock-1``. Run ``signoff-2`` was the sign-off command's whole run on it, with
the kit's extra DRC rules left out as at a release. Run ``checks-3`` was the
project's own checks (``make checks``) on the same layout.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 51 s
   PASS  crossings    8 of 8 items passed, 136 s
   PASS  slack        42 of 42 items passed, 207 s
   PASS  ir           2 of 2 items passed, 915 s
   PASS  lvs          11 of 11 items passed, 1582 s
   PASS  drc          3 of 3 items passed, 1816 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pfu: run once with --record, and commit it
   SIGNOFF FAIL pfu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check passed but ``record``, which needs the main figures in
``runs/signoff.csv``. No such file had been written, so run ``signoff-3``
repeated the whole run on the same layout with ``--record``. It wrote the 19
main figures to ``runs/signoff.csv`` and ended in SIGNOFF PASS, with the same
figures as ``signoff-2``:

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A clean clone of commit 5e8408d rebuilt the layout with ``make signoff``, and
its final DEF was byte for byte the one of ``layout-3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-1`` (layout-1)
     - ``signoff-2`` (layout-3)
   * - Setup slack, slow corner, func
     - met
     - +0.811 ns
   * - Hold slack, fast corner
     - met
     - +0.091 ns
   * - Clock skew at the registers
     - not read
     - 0.215 ns
   * - Static drop, worst rail
     - met
     - 0.046%
   * - Placed cells
     - not read
     - 47,715
   * - structure, crossings
     - fail
     - pass
   * - drc
     - not finished
     - 0 markers

The memory pins, read from the command's extracted parasitics in a session of
the project's own (finding R6 of the design review):

.. list-table::
   :header-rows: 1

   * - Path
     - Slow corner
     - Fast corner
   * - Hold into a memory input, worst
     - +0.24 ns (``u_buffer_b.u_bank1_odd`` ``A_DIN[26]``)
     - +0.09 ns (``u_buffer_a.u_bank0_even`` ``A_ADDR[7]``)
   * - Setup into a memory enable, worst
     - +1.64 ns (``u_calibration_b.u_coeff_even`` ``A_WEN``)
     - +5.73 ns
   * - Memory read data into its register, worst
     - +0.81 ns (``u_buffer_b.pair_high_word[23]``)
     - +5.54 ns

The stage that forms the new correction (finding R12) has +2.44 ns of setup
slack on the X update at the slow corner, read on ``layout-1`` with the
flow's parasitics, against the 2.5 ns that the plan keeps for the ECO's
clamp; the Z update, which the clamp does not touch, has +1.18 ns.

``checks-3``:

.. code-block:: text

   PASS check-utilization: 52.90%
   PASS check-no-topmetal2: no TopMetal2 shape, TopMetal1 wide lines spaced
   PASS check-clock-tree: insertion 2.160 ns, worst clock slew 110.2 ps
   PASS check-scan-shift: 8 chains, 5368 flip-flops
   PASS check-idle-power: idle 3.318 mW over busy 47.423 mW = 7.0% (limit 15%)

Run ``signoff-4`` was ``make signoff`` in a clean clone of commit 5e8408d,
which holds ``runs/signoff.csv``: synthesis to GDS, the sign-off command and
the project's own checks. The layout came out the same, and every check
passed, ``record`` included.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pfu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --- layout-checks: make checks
   PASS layout-checks (7.3 min)
   3 passed, 0 failed

The ECO revision was not part of ``make signoff`` at that commit; it has been
since.
