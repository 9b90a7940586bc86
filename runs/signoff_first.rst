First whole sign-off
====================

Run ``signoff-1`` was the sign-off command's whole run on the layout of run
``layout-1`` (commit 1a5cd22), with the chip's feed points as supply sources.
It ended before its DRC step, which ran the kit's extra rules for over 50
minutes and was stopped once ``layout-2`` had replaced the layout. Every other
check ran.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim
     - Pass
   * - placement, macros, grid, routing, antenna, equiv, rtl, lvs
     - Pass
   * - corners, parasitics, slack (42 items), clocks, electrical, sdc,
       constrained, exceptions
     - Pass
   * - power, ir
     - Pass
   * - structure
     - Fail, 2 of 6 items
   * - crossings
     - Fail, 1 of 8 items
   * - drc
     - Not finished

Structure
---------

.. code-block:: text

   fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": out_data[25], out_data[26], out_data[27]
   fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": cam_a_data[16], ...

Both are true of the design. The confidence field of a fused word is 8 bits
wide and carries the sum of two 4-bit weights, at most 30, so its top three
bits are always 0. The confidence of a column uses only the upper five bits of
the intensity and the upper four of the width, and the register port ignores
the byte address bits. Each is now listed under ``[[allow]]`` with that
reason.

Crossings
---------

.. code-block:: text

   fail reset/rst_n: rst_n to back_end_enable: stage 1 of 2 (back_end_enable) must feed one flip-flop
   of its own clock and nothing else, and feeds u_gate_back_end.u_cg.GATE, ... and 476 more

The RTL chose the reset with ``test_mode ? !rst_n : core_reset``, and synthesis
folded ``rst_n`` into the logic beside the synchronized reset
(``!((rst_n & second_stage) | ...)``), where holding ``test_mode`` at 0 cuts
nothing. The port therefore reached the data input of every register with a
reset, although it changed nothing in functional mode. The bypass is now one
kept library mux inside ``reset_synchronizer`` (commit 359e004), which the
case analysis on ``test_mode`` cuts. This is an RTL change after the first
layout, made for this report.

Figures
-------

Setup and hold met at every corner in both modes, the drop on both rails met
3%, and LVS matched every pin. The run took about 32 minutes to its LVS step.
