Synthesis at each Z polynomial order
====================================

Runs ``synth-z1``, ``synth-z2`` and ``synth-z3`` synthesized the full RTL
with ``Z_ORDER`` set to 1, 2 and 3 in ``pfu_pkg``, with the project's
synthesis script and ``constraints/pfu_func.sdc`` at 8.51 ns, on the RTL of
commit 31b5daa.

.. list-table::
   :header-rows: 1

   * - Run
     - ``Z_ORDER``
     - Cells
     - Registers
     - Area (um², cells and macros)
     - Slack estimate (ns)
   * - ``synth-z1``
     - 1
     - 39,862
     - 5,387
     - 1,840,901
     - 0.20
   * - ``synth-z2``
     - 2
     - 40,688
     - 5,403
     - 1,849,379
     - 0.11
   * - ``synth-z3``
     - 3
     - 44,773
     - 5,873
     - 1,908,437
     - 0.23

Each order moves the count by far less than the plan's 1,500 cells a
calibration unit at the first step, because the X offset keeps two Horner
steps at every order and the Z pipeline is padded to the X pipeline's length
below order 3. Order 1 comes nearest the estimate of 32,000 cells, so
``Z_ORDER`` is 1. The design stays about 8,000 cells over the estimate. Most
of the excess is in the alignment estimator (13,000 cells against 5,000
planned), whose window solution needs wide multipliers within the 10-cycle
correction budget, and in the two resamplers (14,300 against 8,000). No
function was cut or padded to move the count.

The slack figures are the synthesis tool's own estimate of the layout; the
placed figures are in the table of runs.
