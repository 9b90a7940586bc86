Runs
====

Each run that decided something has a record beside this table. Slacks are
in ns, setup at the slow corner and hold at the fast corner. Figures before
the clock tree rest on ideal clocks, and all figures before sign-off on the
flow's own parasitic estimate. Area counts cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow (gcell edges)
     - DRC
     - Area (um²)
   * - ``synth-z1``
     - Synthesis at each Z polynomial order
     - synthesis
     - 0.20 (estimate)
     -
     -
     -
     -
     - 1,840,901
   * - ``place-0``
     - First layout of the full RTL
     - placement
     - -2.97
     - -6.41
     - -0.43
     - 0
     -
     - 1,974,857
   * - ``layout-1``
     - First layout of the full RTL
     - GDS
     - 0.67
     - 0
     - met
     - 0
     - 0
     - 1,987,012
   * - ``signoff-1``
     - First whole sign-off
     - sign-off, DRC not finished
     - met
     - 0
     - met
     - 0
     - not finished
     - 1,987,012
   * - ``layout-2``
     - First whole sign-off (the reset bypass fix), outline frozen
     - GDS
     - 0.63
     - 0
     - met
     - 0
     - 0
     - 1,981,760
   * - ``clock-1``
     - Clock slew at the slow corner
     - GDS
     - 0.78
     - 0
     - met
     - 0
     - 0
     - 1,988,290
   * - ``mutants-1``
     - Tests for the surviving mutants
     - RTL, bench and mutants
     -
     -
     -
     -
     -
     -
   * - ``layout-3``
     - Sign-off of the frozen layout
     - GDS
     - 0.78
     - 0
     - met
     - 0
     - 0
     - 1,988,294
   * - ``signoff-2``
     - Sign-off of the frozen layout
     - sign-off, all checks but record
     - 0.811
     - 0
     - 0.091
     - 0
     - 0
     - 1,988,294
   * - ``checks-3``
     - Sign-off of the frozen layout
     - own checks on layout-3
     -
     -
     -
     -
     -
     -
   * - ``eco-1``
     - Step bound ECO on the frozen layout
     - sign-off of the ECO revision
     - 0.287
     - 0
     - 0.091
     - not reported
     - 0
     - 1,990,020
   * - ``signoff-3``
     - Sign-off of the frozen layout
     - SIGNOFF PASS, figures recorded in ``signoff.csv``
     - 0.811
     - 0
     - 0.091
     - 0
     - 0
     - 1,988,294
   * - ``place-z1``
     - Channel densities at Z orders 1 and 3
     - placement (layout-3)
     - 0.364
     - 0
     -
     - 0
     -
     -
   * - ``place-z3``
     - Channel densities at Z orders 1 and 3
     - placement, ``Z_ORDER`` = 3
     - 0.373
     - 0
     -
     - 0
     -
     -
   * - ``signoff-4``
     - Sign-off of the frozen layout
     - ``make signoff`` from a clean clone: SIGNOFF PASS, own checks pass
     - 0.811
     - 0
     - 0.091
     - 0
     - 0
     - 1,988,294
   * - ``eco-2``
     - Step bound ECO on the frozen layout
     - sign-off of the ECO revision with ``--record``; record failed on a stale pending row
     - 0.287
     - 0
     - 0.091
     -
     - 0
     - 1,990,020
   * - ``eco-3``
     - Step bound ECO on the frozen layout
     - SIGNOFF PASS of the ECO revision
     - 0.287
     - 0
     - 0.091
     -
     - 0
     - 1,990,020
