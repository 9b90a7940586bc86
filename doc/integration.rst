Integration notes
=================

The profile fusion unit is delivered as one hardened block, ``pfu``, with a
GDS, a LEF abstract, Liberty timing views of both modes at the slow, typical
and fast corners with the port constraints that go with them, the routed
netlist, the parasitics and the constraints of its two modes.
``make views`` writes them under ``build/views/``, and ``make check-views``
reads them back against the final layout and the block's own signed-off
timing. ``make views-eco`` and ``make check-views-eco`` do the same for the
ECO revision. This page gives what you need to place the block in the chip
and to close the chip around it. The ports and registers are in
:doc:`interface`.

The LEF abstract matches the layout: its size, all 225 pins with their
layers, and obstructions over Metal1 to TopMetal1 with nothing on TopMetal2.
The Liberty views and their port constraints are described under Timing views
below.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,373.60 x 1,595.16 um, 3.786 mm²
   * - Core
     - 2,354.40 x 1,572.48 um, from (9.60, 11.34)
   * - Camera A pins
     - West edge, Metal3, y = 213 to 493 um
   * - Camera B pins
     - East edge, Metal3, y = 213 to 493 um
   * - ``out_*``, ``reg_*``
     - North edge, middle
   * - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - South edge, middle
   * - Supply pins
     - ``VDD`` and ``VSS`` on vertical TopMetal1 straps, 6 um wide, every
       60 um
   * - Routing layers used
     - Metal1 to Metal5 for signals, TopMetal1 for supply

Place camera A's peak detector west of the block and camera B's east of it, as
their input budget assumes (3.4 ns of input delay). The formatter can sit
across the die, since the fused output leaves 4.25 ns for the wire.

Supply
------

The block draws nothing on TopMetal2, so your TopMetal2 straps can cross it
anywhere. Run them horizontally every 200 um, the first 100 um above the
block's lower core edge, and drop vias to every TopMetal1 strap where they
cross; the block's static IR drop was judged with feed points at exactly
those crossings. Where two TopMetal2 lines wider than 5 um run side by side
for more than 50 um, keep them 5 um apart (the kit's TM2.bR rule), in straps
and rings too.

The block's own static drop limit is 3% of the supply on each rail. It is
judged at full load, with the power of the workload's busy window (about
68 mW at the slow corner). The chip's grid adds its own drop from the pads to
the feed points, and the two add, so the chip's budget for its share is the
chip's limit minus the block's figure in the README's table (0.12% on the
worst rail). If your TopMetal2 straps are farther apart than 200 um, the
block's share grows and must be judged again with your feed points.

Fill and density
----------------

The block contains filler cells in every free site but no metal fill, and the
kit's density rules were not run on it. Density is a rule of the whole die,
judged after the chip's fill, and the fill of the block's area must be drawn
with the chip's so that the windows at the block's edges see both. Run the
kit's fill and density deck on the chip, with the block in place. The block's
own metal density was not measured.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
   * - ``clk``
     - 8.51 ns (117.5 MHz)
     - 40 ns from the tester
   * - ``reg_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - 40 ns from the tester

The block's clock tree starts at each clock port and counts its own insertion
delay, at most 3.0 ns at the slow corner. The Liberty views carry it in their
arcs, so balance the chip's tree to the block's clock pins, not to its
registers.

``rst_n`` and ``reg_rst_n`` are asynchronous inputs. Hold ``rst_n`` low for at
least 16 ``clk`` cycles with both clocks running (two ``reg_clk`` periods and
three ``clk`` cycles, see :doc:`interface`), and ``reg_rst_n`` for at least 3
``reg_clk`` cycles. Each can be applied alone; :doc:`interface` gives what
each does to a register transfer in progress.

Test
----

In scan shift, drive ``test_mode`` and ``scan_en`` high and both clocks at
40 ns. The block has eight scan chains: chains 0 to 6 in ``clk``, of 720 or
721 flip-flops, and chain 7 in ``reg_clk``, of 89, from ``scan_in[k]`` to
``scan_out[k]``; 5,130 flip-flops in all, 31 of them spares. The ECO
revision uses eight spare flip-flops that are already on chains of ``clk``,
so the chains are the same in both revisions. Every flip-flop is a
scan flip-flop, and every clock gate opens through its test enable, which is
tied to ``test_mode``. The memories are disabled in test mode and have no
built-in self-test connected. Outside scan shift, ``scan_out[k]`` follows the
last flip-flop of chain k, on ``clk`` for chains 0 to 6 and on ``reg_clk`` for
chain 7.

Timing at the ports
-------------------

The port budgets below are the specification's, counted from the mean arrival
of the block's clock at its registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
     - Load
   * - ``cam_a_*``, ``cam_b_*``
     - 0.2, 3.4 ns
     - 0.0, 3.4 ns
     - 10 fF
   * - ``out_*``
     - 0.2, 4.25 ns
     - 0.0, 4.25 ns
     - 20 fF
   * - ``reg_*``
     - 0.2, 22.5 ns
     - 0.0, 22.5 ns
     - 10 fF
   * - Any port in scan shift
     - 0.2, 10 ns
     - 0.0, 10 ns
     - 10 fF

Inputs are assumed driven by ``sg13g2_buf_4``. ``cam_a_ready``, ``cam_b_ready``
and ``out_valid`` also depend on ``rst_n`` through logic, since they fall as
soon as ``rst_n`` falls; that path is bounded to one ``clk`` period.

Timing views
------------

Each corner has two Liberty views of the block, one per mode, and a file of
port constraints that goes with each:

.. list-table::
   :header-rows: 1

   * - Mode
     - Liberty view
     - Port constraints
   * - Functional
     - ``pfu_slow.lib``, ``pfu_typ.lib``, ``pfu_fast.lib``
     - ``pfu_slow_ports.sdc`` and so on
   * - Scan shift
     - ``pfu_shift_slow.lib`` and so on
     - ``pfu_shift_slow_ports.sdc`` and so on

The views already hold the block's own on-chip variation, the 5% late and
early derate on cells and nets with which it was signed off. Set a derate of
1.0 on the block's instance, so that your chip's derate is not applied to it
a second time:

.. code-block:: tcl

   set_timing_derate -late  -cell_delay 1.0 [get_cells u_pfu]
   set_timing_derate -early -cell_delay 1.0 [get_cells u_pfu]
   set_timing_derate -late  -cell_check 1.0 [get_cells u_pfu]
   set_timing_derate -early -cell_check 1.0 [get_cells u_pfu]

This covers every arc class in the views: clock-to-output delays, the
combinational arcs from ``rst_n`` to ``cam_a_ready``, ``cam_b_ready`` and
``out_valid``, the clock tree arcs, and the setup and hold checks at the
inputs. The views have no recovery or removal arcs. The reset inputs are
bounded by ``set_max_delay -ignore_clock_latency`` in the block's constraints,
and their setup checks are written with the clock latency left out, as that
bound reads them. Time ``rst_n`` and ``reg_rst_n`` with the same kind of
bound. A clocked check of them against these arcs is pessimistic by the
clock insertion delay.

The port constraints carry the budgets of the table above to the block's pins.
The budgets count from the mean arrival of the clock at the block's
registers, so each input and output delay in the file has the arrival of one
reference register added in, late for maximum and early for minimum delays.
The file's header names the register and gives its arrival, which is the
same in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` reference, early and late
     - ``reg_clk`` reference, early and late
   * - Slow
     - 1.722, 1.904 ns
     - 0.680, 0.752 ns
   * - Typical
     - 1.088, 1.202 ns
     - 0.442, 0.488 ns
   * - Fast
     - 0.734, 0.811 ns
     - 0.310, 0.343 ns

These are the base revision's, from the views of ``ports-base-eco-4`` with
``sg13g2_buf_4`` driving the clock pins. The ECO revision's files give its own. The file also
holds the clocks, their uncertainty, the drivers and loads, and the bounds of
the clock crossings and resets. Use it to budget the chip's paths to the
block, or source it around the block in a timing run of its own.

The views are written from the routed block with the sign-off parasitics, one
corner and mode in a session of its own. The timing-model writer leaves the
derate out, so the generator ``scripts/derate_views.py`` scales the delay
arcs by the derate and moves the check arcs to the block's own derated paths.
It then calibrates every table at the port conditions of the specification
(``sg13g2_buf_4`` driving each input and the clock pins, the loads of the
table above). At those conditions the views give the block's own signed-off
slack at every port to within 1 ps. Away from them the tables' slopes are the
writer's. A Liberty pin holds one capacitance, so the wire from a port to its
buffer is the views' weak point: the register port's and scan inputs, whose
buffers placement had left up to 1,270 um inside, now have their buffers at
their ports (``flow/port_eco.tcl``), and no input's net runs over 400 um
(364 um at most, on ``scan_in[4]``). With ``sg13g2_buf_1`` or ``sg13g2_buf_16`` driving the inputs
in place of ``sg13g2_buf_4``, the views read at most 1.3 ps optimistic
(``out_ready`` with ``sg13g2_buf_16`` at the slow corner, run
``ports-base-eco-4``). If you drive the inputs by another cell, leave 25 ps
of margin on their setup and hold all the same, since the tables' slopes
away from the specified drive are not calibrated.
``runs/views.rst`` gives the figures.

Spare cells
-----------

Both revisions carry 724 spare cells for a fix in metal and vias alone, with
their inputs tied and their outputs open (Spare cells in
:doc:`specification`). ``doc/spares/pfu_spares.csv`` lists the base's and
``doc/spares/pfu_eco_spares.csv`` the ECO revision's, each spare with its
type, place, nearest unit, clock leaf, chain input and whether it is used.
The ECO revision uses 184 spares of the step bound pool, so 540 are free
there: 53 of that pool and all 487 of the general pool.

.. list-table::
   :header-rows: 1

   * - Pool
     - Spares
     - Free in the ECO revision
     - Where
   * - Step bound
     - 237, drive 2 logic, ``buf_4``, ``dlygate4sd3_1`` and nine
       ``sdfrbpq_2``
     - 53, one ``sdfrbpq_2`` among them
     - Between the register bank and the estimator
   * - General
     - 487 in 38 kits of inverters, NAND, NOR, AOI, OAI, MUX2, XOR, XNOR,
       buffers of drive 2 to 8 and delay cells, with 9 reset and 9 set
       flip-flops on ``clk`` and 2 of each on ``reg_clk``
     - 487
     - Over every unit, two to four kits a unit

To make the next fix, take the inventory of the revision that the fix
starts from, and follow ``make eco``: synthesize the patch into types that
the free spares near its site offer, map each cell to the nearest free spare
of its type, rewire on the routed database, split any net over eight loads
with a spare buffer, route the touched nets again and repair hold with spare
delay cells. A register that needs a reset value takes it from the patch's
logic, or takes a spare's reset or set pin off its tie. A new register
must use a spare flip-flop of its own clock. Then run
``make check-spares-eco``, sign-off and the frozen check with
``base_layers``, which must show no cell added, moved or resized.

125 MHz grade
-------------

The 125 MHz grade is a block of its own, ``pfu`` again, with the same
outline, pins, supply, fill rules and test as the base, and ``clk`` at
8.0 ns. ``make grade-views`` writes its views under ``build/pfu_125/views``
and ``make grade-check-views`` reads them back. Its hand-off holds the GDS,
the LEF abstract, the routed netlist, the parasitics of the three corners,
the Liberty views with their port constraints as above, and the constraints
``pfu.sdc``, ``pfu_func.sdc`` and ``pfu_shift.sdc``, in which the two mode
files set the 8.0 ns period. The port budgets are the table's above, in ns,
so the camera streams keep 3.4 ns and the fused output 4.25 ns of the
shorter period.

The reference registers of the grade's port constraints arrive at:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` reference, early and late
     - ``reg_clk`` reference, early and late
   * - Slow
     - 1.679, 1.856 ns
     - 0.711, 0.786 ns
   * - Typical
     - 1.060, 1.172 ns
     - 0.455, 0.503 ns
   * - Fast
     - 0.715, 0.790 ns
     - 0.315, 0.348 ns

These are from the views of ``ports-125-3``. The derate settings and the
margin of 25 ps for other input drivers are those of the base. Each of the
grade's port buffers stands at its port, so a pin's load is one buffer and a
short wire. With ``sg13g2_buf_1`` or ``sg13g2_buf_16`` on the inputs, the
grade's views read at most 1.5 ps optimistic (``out_ready`` with
``sg13g2_buf_16`` at the slow corner).

The grade carries the base's 724 spares in the same pools, all of them free
in the grade's base revision (``build/pfu_125/spares/pfu_spares.csv`` from
``make grade-checks``).

125 MHz grade, ECO revision
---------------------------

The grade's ECO revision (``pfu_125_eco``) is the grade with the step bound
wired into its spares in metal and vias (:doc:`eco`). Its outline, pins,
supply, fill, test and front-end layers are the grade's, and it takes
``STEP_BOUND`` at 0x0038. ``make grade-eco-views`` writes its views under
``build/pfu_125_eco/views`` and ``make grade-eco-check-views`` reads them
back. The hand-off holds the same files as the grade's, with the grade's
constraints at 8.0 ns and the port budgets of the table above.

The reference registers of its port constraints arrive at:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` reference, early and late
     - ``reg_clk`` reference, early and late
   * - Slow
     - 1.680, 1.857 ns
     - 0.712, 0.787 ns
   * - Typical
     - 1.061, 1.172 ns
     - 0.456, 0.504 ns
   * - Fast
     - 0.715, 0.790 ns
     - 0.315, 0.348 ns

These are from the views of the ECO revision on ``ports-125-3``, within 1 ps
of the grade's. The derate settings and the margin of 25 ps for other input
drivers are those of the base; with ``sg13g2_buf_1`` or ``sg13g2_buf_16`` on
the inputs these views read at most 1.5 ps optimistic.

The ECO uses 185 of the grade's 724 spares on ``ports-125-3``. 539 are left
free: 56 of the step bound pool and 483 of the general pool, with 19 spare
flip-flops on ``clk`` and 4 on ``reg_clk`` (``build/pfu_125_eco/spares/pfu_eco_spares.csv``
from ``make grade-eco-checks``). A later fix on this revision should take
them as the spare cells section above describes.

Outlier revision
----------------

The outlier revision (``pfu_outlier``, :doc:`eco`, Outlier column ECO) is
not handed off: its layouts miss setup at the slow corner, so no views were
written for it and it is not part of a release. Its outline, pins, supply
and test are the base's. It adds 283 cells in free sites and 48 flip-flops
on the scan chains (5,219 in all), and of the base's spares it takes 25,
four of which the ECO revision uses for the step bound.
