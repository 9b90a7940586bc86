Release 1.0
===========

Run ``release-1`` was ``make signoff ECO_SIGNOFF_ARGS=--record`` in a clean
clone of commit 79f378f, with an empty build folder. It took 86 minutes on
this machine. It rebuilt the base from synthesis to GDS, ran the sign-off
command on it, the project's own checks, the patched copy's model tests and
bench, the ECO on the routed base and the ECO's sign-off, and then the ECO's
own checks and the views of both revisions. The ECO's figures were recorded,
since its layout had changed since ``eco-3``; the base's were compared with
those of ``signoff-7`` and lay within 2% (``record`` 21 of 21).

The base layout was byte for byte the one of ``layout-7``.

.. code-block:: text

   SIGNOFF PASS pfu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS model (0.4 min)
   PASS xcheck (0.0 min)
   PASS layout-checks
   SIGNOFF PASS pfu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS eco-checks (6.4 min)
   FAIL views (2.1 min), exit 2

``lock`` is not applicable in a clone, which has no locked limits beside it.
The ``views`` step failed on ``make check-views``, as listed in
``signoff/pending`` (``views_timing``), and stopped before the ECO's views;
``make views-eco check-views-eco`` was then run by hand in the same clone.

In the same clone, ``signoff run --release`` ran on both configurations
(``release-base``, ``release-eco``). Both ended in SIGNOFF PASS, the ECO's
with its ``record`` of 22 figures compared with those just written:

.. code-block:: text

   SIGNOFF PASS pfu: 29 passed; not applicable: frozen, rebuilt, lock, levels, faults
   SIGNOFF PASS pfu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup slack, slow corner, func
     - +0.530 ns
     - +0.386 ns
   * - Hold slack, fast corner
     - +0.067 ns
     - +0.067 ns
   * - Cells after synthesis
     - 42,314
     - 42,543
   * - ECO cells added and moved
     -
     - 194 and 0
   * - Power, busy window, slow corner
     - 68.29 mW
     - 68.35 mW
   * - Static drop, VDD and VSS
     - 0.116%, 0.129%
     - 0.116%, 0.129%
   * - Coverage, lines and branches
     - 96.7%, 94.5%
     - 96.7%, 94.6%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - DRC markers, LVS
     - 0, matched
     - 0, matched
   * - Utilization (own check)
     - 53.89% placed
     - 54.77% final
   * - Clock insertion, worst clock-pin slew (own check)
     - 2.269 ns, 118.8 ps
     - 2.270 ns, 133.9 ps
   * - Scan chains, flip-flops shifted (own check)
     - 8, 5,669
     - 8, 5,677
   * - Idle power over full load (own check)
     - 7.1%
     - 7.3%
   * - Views read back: LEF, Liberty figures off
     - pass, 30
     - pass, 27

The kit's extra DRC rules were left out of every run, as at a release of
this size, and density was not run (``runs/full_drc.rst``).
