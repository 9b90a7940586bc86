Channel densities at Z orders 1 and 3
=====================================

The design review asks for the channel densities and the global-route
overflow at the chosen ``Z_ORDER`` and at 3 (finding R5). Run ``place-z1``
read them from the placement of ``layout-3`` (``Z_ORDER`` = 1), and run
``place-z3`` placed a copy of the same commit with ``Z_ORDER`` set to 3 in
``pfu_pkg``, on the frozen outline, with ``make place report-place``.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - ``place-z1``
     - ``place-z3``
   * - Calibration channel A
     - 784.5 x 300.1
     - 32.7%
     - 33.4%
   * - Calibration channel B
     - 784.5 x 300.1
     - 32.1%
     - 35.9%
   * - Buffer channel A
     - 838.3 x 111.1
     - 18.3%
     - 19.6%
   * - Buffer channel B
     - 838.3 x 111.1
     - 20.6%
     - 21.2%
   * - Centre column
     - 677.8 x 1,238.4
     - 37.4%
     - 37.9%
   * - North band
     - 2,354.4 x 334.1
     - 26.3%
     - 30.8%
   * - Setup slack at placement, slow corner
     -
     - +0.364 ns
     - +0.373 ns

``place-z3`` synthesized to 44,467 cells, 5,889 of them registers, and left a
starting utilization of 53.7% on the frozen core. Its global route at
placement found one gcell edge over the adjusted capacity by one track, with
free tracks left, so no real overflow. The calibration channels stay near a
third full at both orders, far from the 87% and 108% of the first plan's
170 um channel, so the 300 um channel holds ``Z_ORDER`` = 3 as well. Routing
and sign-off were not run at order 3.
