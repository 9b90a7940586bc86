Spare cells in the base
=======================

Release 1.3 adds the spare cells of the specification (Spare cells) to the
base of release 1.2, in the same outline and with the macros in place, so
that the step bound ECO can be made in metal and vias alone. Each layout
below is ``make final`` from synthesis, with every flow setting of release 1.2
except the change named in its row. Sign-off was run on each base that
reached routing without a known fault.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Spares (ties)
     - Cell area (um²)
     - Flow's setup at the end (ns)
     - Sign-off
   * - ``spares-1``
     - Step bound pool of 225 cells from the ECO of release 1.2, 19 general
       kits of 242 cells
     - 467 (117)
     - 716,686
     - +0.32
     - ``signoff-10``, stopped after its first 23 checks, all passed
   * - ``spares-2``
     - Step bound pool of 237 cells, sized also from the patch synthesized
       into the pool's types (K1)
     - 479 (121)
     - 715,230
     - +0.19
     - none
   * - ``spares-3``
     - The reserve bound ends on data inputs
     - 479 (121)
     - 716,717
     - +0.14
     - ``signoff-11``: setup -0.0019 ns (K11), stopped
   * - ``spares-4``
     - 38 general kits of 484 cells, about 1% of the cells
     - 721 (176)
     - 719,667
     - +0.24
     - ``signoff-12``: FAIL, a memory output at 72.02 fF (K10)
   * - ``spares-5``
     - Spare flip-flops on ``reg_clk`` (K7), loads 20% under each
       capacitance limit (K10)
     - 724 (177)
     - 722,118
     - +0.22
     - ``signoff-13``

Cell areas in this table are summed from the final DEF with the slow
Liberty's cell areas, fill left out, which reads about 180 um² under
sign-off's figure. The flow's setup is from its last report, with its own
parasitic estimate and the reserve bound.

The spares cost about 11,600 um² and left the base under the area goal of
724,000 um². ``spares-1`` added 7,660 um² of spares yet ended only 1,900 um²
over release 1.2's base, because the layout then needed fewer repair buffers
around the register bank. Keeping loads 20% under each driver's
capacitance limit (``spares-5``) added 2,450 um² of repair buffers.

The reserve bound change of ``spares-3`` follows a reading of release 1.2:
the flow's bound of 6.01 ns on paths from ``u_estimator.step_x`` also
covered that register's scan path, so the last report showed a miss to
``scan_out[4]`` that sign-off does not have. With the bound ending on D pins
the flow's last report of ``spares-3`` to ``spares-5`` shows no miss.

``signoff-11`` found one endpoint 1.9 ps short at the slow corner, on a base
path from ``u_buffer_b.pair_high_word[28]`` to ``back_end_enable``. No later
layout showed it, and no change was made for it.

``signoff-12`` failed the capacitance items of the electrical check on one
memory output:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_buffer_b.u_bank0_even.u_sram/A_DOUT[0] 72.02 fF (at most 64)

Repair had met the limit on its own estimate, and routing took the net over
it. The flow's repair now works with ``CAP_MARGIN`` = 20.

Spares' area and power
----------------------

``make report-recovery`` on ``spares-5`` breaks the spare cells, their tie
cells included, out as a class of their own:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um²)
     - Busy power, typical corner (mW)
   * - Spare cells
     - 901
     - 11,501.5 (1.6%)
     - 0.153 (0.4%)
   * - All standard cells
     - 46,013
     - 722,231 (sign-off)
     - 39.252

The spares' power is that of the clock pins of the 31 spare flip-flops,
whose data inputs are tied, and their gates do not switch. Standard-cell
power over the busy window, 39.252 mW at the typical corner, stays under the
target of 41.9 mW (39.27 mW in release 1.2). Idle power is 7.2% of it
(2.822 mW, limit 15%), against 6.4% (2.50 mW) in release 1.2. The spare
flip-flops' clock pins, which toggle in idle too, account for about 0.15 mW
of the rise of 0.32 mW, and the rest was not traced.
