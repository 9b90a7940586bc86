Liberty views that hold the block's timing
==========================================

In release 1.0 the Liberty views read up to 0.28 ns below the block's own
timing on late clock-to-output and clock-tree arcs, and the register port's
and scan inputs' checks were off by up to 0.16 ns. The timing-model writer
leaves ``set_timing_derate`` out by design, while the block was signed off
with a 5% late and early derate on cells and nets. The old read-back compared
single arcs of the tables at ideal edges with the block's timing, so it could
not say what a chip would read through them.

Read-back as the chip reads it
------------------------------

``make check-views`` now builds a chip harness (``pfu_chip``, one instance
``u_pfu`` of the view, ports of the same names), applies the view's port
constraints and the convention of the integration notes (the chip's own
5% derate, 1.0 on the block's instance), and times every port at every corner
in both modes. It times the routed block with the sign-off parasitics and the
same mode's constraints, and compares the worst slack of each port, path
delay (max, min) and edge, grouped by interface. It also compares the clock
tree arcs, from the harness's arrival at the clock pin, with the block's
latency. A view may read at most 10 ps optimistic and 30 ps pessimistic.
The block's reports round slacks to four digits, so the slacks are taken in
full from the timer instead.

``make check-views-damaged`` scales the late clock-to-output arcs of
``out_data[0]`` in the slow view by 0.9, and passes only if the check fails.
It failed the damaged view as it should (run ``views-1``)::

    FAIL func slow out_data[0]        max fall: view slack 1.870 ns, block 1.401 ns, optimistic by 0.469 ns
    FAIL func slow out_data[0]        max rise: view slack 1.943 ns, block 1.482 ns, optimistic by 0.461 ns
    check-views-damaged: PASS, the check failed the damaged view

Three ways tried
----------------

All figures are from the base layout, with the block's reports of run
``views-1``. "View minus block" is the harness's slack less the block's, so
a positive figure reads optimistic. The release 1.0 views cover the
functional mode only.

1. **Release 1.0 views, as written** (``views-1.0-check``). The writer's
   tables, written with the input drivers held in the model and read back
   with the new port constraints. 1,226 of 2,289 slacks are outside the
   tolerance. Every interface reads optimistic, by up to 246 ps at the fused
   output and 640 ps on ``reg_rst_n``, whose setup arc counted the clock
   latency that the block's bound ignores. The clock tree arcs read up to
   98 ps optimistic.
2. **Derated at ideal edges** (``views-derated-check``). The writer's model
   without the input drivers, its delay arcs scaled by 1.05 (late) and 0.95
   (early), and each check moved to the block's own derated requirement at
   ideal port edges, taken from the block's paths. The cameras and the fused
   output come within 13 ps. 500 of 4,593 slacks are outside: at the register
   port and scan inputs the views read up to 32 ps optimistic on hold and
   37 ps pessimistic on setup, and in scan shift the camera inputs read up
   to 61 ps pessimistic. These pins carry up to 146 fF of wire before their
   first cell. A chip's driver sees it as one lumped capacitance, which gives
   a longer driver delay than the block's distributed wire.
3. **Calibrated at the specification's port conditions** (``views-1``, the
   hand-off). Way 2, then a harness is timed around each derated view, and
   each table is moved by the difference between the harness's slack and the
   block's at the path that uses it (a check or late delay up by the excess,
   an early delay down). The input drivers' response depends on the pins'
   capacitance alone, which the calibration does not change. All 4,593
   slacks agree within 1 ps, and the clock tree arcs within 1 ps.

.. list-table::
   :header-rows: 1

   * - Interface (functional)
     - 1.0 views
     - Derated at ideal edges
     - Calibrated
   * - Camera A, camera B
     - -9 to +176 ps
     - -8 to +6 ps
     - 0 ps
   * - Fused output
     - -14 to +246 ps
     - -13 to +9 ps
     - 0 ps
   * - Register port
     - -37 to +106 ps
     - -37 to +32 ps
     - 0 ps
   * - Resets
     - +22 to +640 ps
     - -7 to +29 ps
     - 0 ps
   * - Scan
     - -32 to +154 ps
     - -32 to +30 ps
     - 0 ps

Away from the calibration point
-------------------------------

Way 3 is exact by construction at ``sg13g2_buf_4`` input drivers. To see how
it reads with other drivers, the block and the harness were timed at the slow
corner in the functional mode with every data input driven by
``sg13g2_buf_1``, then by ``sg13g2_buf_16``, the clock pins staying on
``sg13g2_buf_4`` (runs ``views-drive-buf_1`` and ``views-drive-buf_16``, the
same views):

.. list-table::
   :header-rows: 1

   * - Interface
     - ``sg13g2_buf_1``
     - ``sg13g2_buf_16``
   * - Cameras, fused output, resets
     - -1 to +2 ps
     - -2 to +2 ps
   * - Register port
     - -9 to +10 ps
     - -12 to +14 ps
   * - Scan
     - -7 to +8 ps
     - -9 to +11 ps

The integration notes ask for 15 ps of margin on the ``reg_*`` and
``scan_in`` inputs where another cell drives them. Other corners and the scan
shift mode were not run with other drivers.

ECO revision
------------

``make views-eco`` and ``make check-views-eco`` do the same on the ECO
layout with its own sign-off parasitics and reports (run ``views-eco-1``).
All 4,593 slacks and the clock tree arcs agree within 1 ps. The ECO's
reference registers arrive within 4 ps of the base's (``clk`` late 2.126 ns
at the slow corner, against 2.122 ns).

The views that ``release-2`` wrote in a clean clone are byte for byte those
of ``views-1``.

Times
-----

On this machine, with six timing sessions side by side, writing the twelve
views of one revision took 10 minutes and reading them back 6 to 7 minutes.
