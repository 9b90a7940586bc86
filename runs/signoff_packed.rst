Sign-off of the packed point buffer
===================================

The base was rebuilt from synthesis in the frozen outline after the RTL
change for height steps (``runs/height_steps.rst``). ``layout-5`` was the
first layout; ``layout-6`` and ``layout-7`` removed two classes of cells that
had no cause (``runs/cell_classes.rst``). Run ``signoff-7`` was the sign-off
command's whole run on ``layout-7`` (``make final`` at commit f99fdcd), with
``--record``, and run ``checks-7`` the project's own checks on the same
layout.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   PASS  slack        42 of 42 items passed, 255 s
   PASS  power        4 of 4 items passed, 833 s
   PASS  mutants      2 of 2 items passed, 972 s
   PASS  ir           2 of 2 items passed, 1093 s
   PASS  lvs          11 of 11 items passed, 1694 s
   PASS  drc          3 of 3 items passed, 1927 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pfu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Power and drop at full load
---------------------------

Sign-off used to take power over the whole workload run, including its
set-up and idle tail, so the static drop was judged at about an eighth of
full load. The ``[power]`` table now names the bench's ``busy_start_ns`` and
``busy_end_ns`` figures, the window from the first to the last fused word of
the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-3`` (old RTL, whole run)
     - ``signoff-7`` (busy window)
   * - Power, slow corner
     - 6.27 mW
     - 68.3 mW
   * - Static drop, VDD
     - 0.046%
     - 0.116%
   * - Static drop, VSS
     - 0.045%
     - 0.129%

The drop stays far under the limit of 3% with the chip's feed points every
200 um. The worst point is a clock buffer in the east half of the centre
column.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-3`` (old RTL)
     - ``signoff-7``
   * - Setup slack, slow corner, func
     - +0.811 ns
     - +0.530 ns
   * - Hold slack, fast corner
     - +0.091 ns
     - +0.067 ns
   * - Cells after synthesis
     - 39,713
     - 42,314
   * - Standard-cell area
     - 750,126 um²
     - 786,960 um²
   * - Starting utilization (``checks``)
     - 52.9%
     - 53.89%
   * - Profile cycles (``bench_profile_cycles``)
     - 1,032
     - 1,038
   * - Coverage, lines and branches
     - 95.8%, 93.1%
     - 96.7%, 94.5%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20 (20 of 20 in ``mut-1``)
   * - Clock insertion, slow corner (``checks``)
     - 2.16 ns
     - 2.27 ns
   * - Clock-pin slew, worst (``checks``)
     - 110.2 ps
     - 118.8 ps
   * - Idle power over full load (``checks``)
     - 7.0%
     - 7.1%

The worst setup path is now a memory read into its capture register in
camera B's buffer, and the worst hold path a memory address at the fast
corner. The correction update keeps 2.38 ns from the X step register, a
little under the 2.5 ns planned for the ECO.

``checks-7`` passed every own check: utilization 53.89% (band 50 to 54%), no
TopMetal2 shape, insertion 2.27 ns, slew 118.8 ps, eight chains with 5,669
flip-flops shifted, idle power 3.33 mW over 46.6 mW (7.1%). The four-state
run (``make xcheck``) passed on the RTL: 3,000 samples of the control
outputs, none unknown. ``make check-views`` fails on 30 of
the views' timing figures, which is listed in ``signoff/pending``.

Not run
-------

The kit's extra DRC rules and density were left out, as at a release. The
figures of ``signoff-3`` are those recorded in ``runs/signoff.csv`` at the
time.
