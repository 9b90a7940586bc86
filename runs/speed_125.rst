125 MHz speed grade
===================

The 125 MHz grade (``pfu_125``) runs the core clock at 8.0 ns in release
1.3's outline, with the same memories, pin sides, pin order, modes and
cycle-exact behaviour. The register port clock, scan shift, the
uncertainties and the port budgets keep their absolute values, so the camera
streams get 3.4 ns and the fused output 4.25 ns of the shorter period. The
grade is a third configuration beside the two 117.5 MHz revisions of release
1.3. It is built in ``build/pfu_125`` by ``make grade-final``, with the
constraints ``constraints/pfu_125_*.sdc`` and the settings of
``flow/config_125.mk``, and signed off by ``signoff/pfu_125.toml``.

Release 1.3's base at 8.0 ns
----------------------------

Run ``speed-0`` timed the routed base of release 1.3 (its sign-off netlist
and slow-corner parasitics from run ``release-7``) with the grade's
functional constraints, and sorted every setup endpoint by the class of its
path (``scripts/timing_classes.tcl``)::

   make grade-timing-classes TIMING_SIGNOFF=<release 1.3 sign-off folder> TIMING_OUT=build/speed/base13_at8

99 endpoints fail, with a worst slack of -0.482 ns and a total of
-17.34 ns. Hold and scan shift do not depend on the core period.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Worst slack (ns)
     - Worst path and its cause
   * - Memory reads into their registers
     - 7
     - -0.232
     - ``u_buffer_b.u_bank1_even`` to ``pair_high_word[0]``. The memory
       gives its data 6.632 ns after its clock. It is clocked only 0.283 ns
       ahead of the register (the aim is 0.5 ns), and the read-data
       multiplexer, an ``a22oi_1``, drives 85 fF of wire to the register with
       a slew of 1.12 ns (1.24 ns over two cells).
   * - Addresses and data into the memories
     - 0
     - +2.184
     - ``u_calibration_a.u_coeff_odd/A_MEN``. These paths pay for the memory
       clock's advance and have room for more.
   * - Root-level clock gate enables
     - 0
     - over +3.0
     - The five root gates take their enables straight from registers.
   * - Leaf clock gate enables
     - 10
     - -0.482
     - ``u_calibration_b.point_index[9]`` to ``clockgate$_333``, the path that
       set release 1.3's margin. The gate is clocked at 1.136 ns, 0.752 ns
       before the register that starts the path. The register, a drive-1
       scan flip-flop, drives 112 fF (0.778 ns), 24 cells of drive 1 follow,
       and a ``buf_2`` and an ``inv_1`` drive the gate and its neighbours
       (0.80 ns).
   * - The bracket step loop
     - 0
     - +0.285
     - ``u_resampler_b.grid_index`` to ``selected_offset``.
   * - The resampler's fraction
     - 4
     - -0.036
     - ``u_resampler_b.inverse`` to ``fraction_slope``, the slope's multiplier.
   * - The correction update, with the ECO reserve
     - 0
     - +0.393
     - ``u_estimator.solution_exponent`` to ``u_resampler_b.pending_z``. The
       reserve from the X step register is 2.842 ns, above the 2.5 ns that
       the step bound needs.
   * - The register bank
     - 0
     - +1.444
     - ``taken_address[14]`` to ``framing_count_a[0]``. Its crossings keep
       +5.249 ns against their bound of one core period.
   * - Resets
     - 0
     - +0.546
     - ``rst_n`` to ``out_valid``, which the bound of one core period holds
       with the output's 4.25 ns budget. It lost the whole 0.51 ns.
   * - The camera inputs and the fused output
     - 0
     - +0.480
     - ``out_data[19]``, from the output buffer's read register.
   * - Scan
     - 0
     - +5.76 in shift
     - Shift runs at 40 ns in both grades.
   * - Point buffer write control
     - 47
     - -0.472
     - The same register, ``u_calibration_b.point_index[9]``, to the write
       count, entry and data registers of ``u_buffer_b``.
   * - Estimator solution
     - 9
     - -0.352
     - ``terms_valid`` to ``determinant[29]``, 40 cells of the determinant's
       multiply-add with two chains of ``buf_1`` fanout buffers.
   * - Fusion
     - 20
     - -0.307
     - ``blend_total`` to ``packed_word``, the blend's divide and round.
   * - Back-end enable
     - 1
     - -0.215
     - ``u_buffer_b.pair_high_word[28]`` to ``back_end_enable``. A ``buf_1``
       fanout buffer drives 143 fF (0.738 ns).
   * - Calibration
     - 1
     - -0.049
     - ``g_step[1].x_step_sum`` to ``g_step[0].x_product``.

The memory read paths set the floor of the period. The memories' Liberty
gives an access of 6.4 to 6.7 ns at the slow corner, and with the late derate
of 5% sign-off reads 6.63 ns on a 512x32 buffer memory and 6.82 ns on a
512x64 coefficient memory. The capturing flip-flop's setup takes 0.35 to
0.49 ns, depending on the slew at its input, and the uncertainty 0.26 ns.
That leaves 0.76 ns of the 8.0 ns for the wire and the multiplexer behind a
buffer memory, and 0.43 ns behind a coefficient memory, plus the memory
clock's advance over the register. Release 1.3 aims at 0.5 ns of advance and
reached 0.24 to 0.28 ns on these two paths, so the buffer memories keep about
1.0 ns and the coefficient memories about 0.7 ns (+0.137 ns of slack on
``u_calibration_a.u_coeff_even`` to ``access_rdata[40]``).

Why release 1.3's margin fell
-----------------------------

Release 1.2's base met 8.51 ns with +0.509 ns, and release 1.3's with
+0.028 ns, on ``u_calibration_b.point_index[9]`` to ``clockgate$_333``. Timed
on both releases' sign-off netlists and parasitics at 8.51 ns, that path had
+1.492 ns in release 1.2 and +0.028 ns in release 1.3:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Release 1.2
     - Release 1.3
   * - Launch clock at the register
     - 1.922 ns
     - 1.888 ns
   * - Register output, its load
     - 0.651 ns, 76 fF
     - 0.778 ns, 112 fF
   * - Logic to the gate
     - 5.267 ns
     - 6.554 ns
   * - Last two cells
     - ``buf_4``, ``inv_4``
     - ``buf_2``, ``inv_1``
   * - Capture clock at the gate
     - 1.200 ns
     - 1.136 ns
   * - Clock reconvergence credit
     - 0.094 ns
     - 0.083 ns
   * - Slack
     - +1.492 ns
     - +0.028 ns

Both placements start with the same cells on the path (``3_place.def``). The
difference comes from the repair after the clock tree. In release 1.2 the
setup repair sized the path's cells up to drive 2 and 4. In release 1.3, with
the spare cells in, the placement moved, the path met on the estimate
(+0.286 ns after the tree,
+0.516 ns at global routing), and the same repair, which also sizes cells
down off the critical paths (1,524 cells in release 1.3, 1,816 in 1.2), left
it at drive 1 and sized its last cells down. Sign-off's extraction then read
the path 0.49 ns worse than the flow's own estimate at global routing: the
register's wire came out at 112 fF against 79 to 89 fF estimated. Sign-off
extracts nominal wires and scales their capacitance by 1.12 at the slow
corner, which the flow's estimate leaves out. That factor alone costs the path
0.286 ns (11 fF of the register's load), and the rest is the estimate of the
wires themselves. The spare cells are not on the path, and the power recovery
step sized no cell in either release (0 resized in both logs). The clock tree
took 0.041 ns from the path, counting both clock edges and the reconvergence
credit.

Power recovery keeps the flow's setup margin on the grade, 0.45 ns on the
flow's own estimate (``SETUP_SLACK_MARGIN`` in ``flow/config_125.mk``). The
first two layouts of the grade kept 0.25 ns, and sign-off read them about
0.3 ns under the flow's last figure (grade-2: +0.33 ns in the flow, +0.032 ns
at sign-off), so 0.45 ns is that gap with 0.15 ns to spare.

Plan by class
-------------

Each fix goes to the cause that its class showed. The grade's layout starts
from synthesis at 8.0 ns with the grade's constraints, so that synthesis
sizes and structures the logic for the shorter period. The plan was read by
a reviewer who had no part in it, after the grade's first trial layout
(grade-1) had been run, and its findings L1 to L10 are in the design review.
The table gives the plan as it stands after them.

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
   * - Memory reads
     - Close in the data path. Repair at 8.0 ns sizes or buffers the
       read-data multiplexers that drive the wire to the registers. The
       memory clock stays 0.5 ns ahead of the mean of its registers, because
       the failing memories already take their clock from their root gate's
       net, the highest tap that the tree allows (L1), and that mean is not
       the read registers' clock (L2).
   * - Memory inputs
     - None. They keep about 2 ns.
   * - Root gate enables
     - None.
   * - Leaf gate enables and point buffer write control
     - Repair at 8.0 ns with the margin above buffers the net of
       ``point_index[9]``, since no larger scan flip-flop may be used (L5),
       and sizes the chain behind it. The layout already moves each leaf
       gate next to its flip-flops before the tree is built.
   * - Bracket step
     - None. It stays one cycle and is not retimed.
   * - Correction update
     - The flow's bound on the paths from the X step register becomes 5.5 ns
       (8.0 ns less the 2.5 ns reserve), so that repair and recovery keep the
       reserve, and ``make check-eco-reserve`` holds it on the signed-off
       parasitics (L9).
   * - Resets, register bank, ports, scan
     - None.
   * - Estimator, fusion, calibration, the resampler's fraction, back-end
       enable
     - Synthesis and repair at 8.0 ns. Only a path that still fails after
       them gets an RTL change, as a parameter of the top that the 117.5 MHz
       configurations leave at its release 1.3 value.

No class needs useful skew or a change to where the gates sit in the tree.
The root gate enables keep over 5 ns, and the leaf gates already move next
to their flip-flops before the tree is built (``flow/pre_cts.tcl``). The
floorplan, the macros and the pins stay as in the base, because the outline
and the pin order are fixed.

Sign-off's power figure is taken at the typical corner, so the grade's
configuration holds it to the typical goal of 44.6 mW. The slow-corner goal
of 43.9 mW is an own check over the same busy window (L10).

Layouts
-------

Each layout is ``make grade-final`` from synthesis at 8.0 ns, with every
setting of the one before except the change named in its row. A layout takes
about two minutes to GDS here, and the question each one asked was how far
sign-off's extraction falls below the flow's estimate, so each was judged by
sign-off's own timing of the routed layout rather than at global routing.
The flow's figure is its last worst slack, on its own estimate. Sign-off's
figures are from ``--only slack,electrical,clocks`` on the routed layout, or
from the whole run where one was made. Area is the standard cells of the final layout, fill
left out, which equals sign-off's ``cell_area_um2``. Power is sign-off's
``cell_power_mw``, the busy window's standard cells at the typical corner.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Flow's setup (ns)
     - Sign-off setup, hold (ns)
     - Area (um²)
     - Power (mW)
   * - ``speed-0``
     - release 1.3's base timed at 8.0 ns
     -
     - -0.482, +0.058
     - 722,231
     - 38.60 at 8.51 ns
   * - ``grade-1``
     - synthesis and layout at 8.0 ns, repair margin 0.25 ns
     - +0.39
     - +0.058, +0.075; 3 pins over their slew limit
     - 731,973
     -
   * - ``grade-2``
     - slews kept 20% under their limits
     - +0.33
     - +0.032, +0.069
     - 729,523
     - 42.01
   * - ``grade-3``
     - repair margin 0.45 ns
     - +0.42
     - +0.344, +0.066
     - 729,861
     - 41.11

``grade-3`` (``make grade-image``, drawn from its final DEF) keeps the
base's floorplan, with the resamplers and the estimator between the two
columns of memories:

.. image:: ../doc/pfu_125_layout.png
   :width: 480

Worst setup slack by class at the slow corner, in ns, from
``make grade-timing-classes`` with a window of 9 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - ``speed-0``
     - ``grade-1``
     - ``grade-2``
     - ``grade-3``
   * - Memory reads
     - -0.232
     - +0.379
     - +0.406
     - +0.419
   * - Memory inputs
     - +2.184
     - +2.038
     - +2.367
     - +1.557
   * - Root gate enables
     - +5.731
     - +5.508
     - +5.542
     - +5.731
   * - Leaf gate enables
     - -0.482
     - +0.280
     - +0.329
     - +0.636
   * - Bracket step
     - +0.285
     - +1.193
     - +0.826
     - +0.593
   * - Correction update
     - +0.393
     - +0.977
     - +0.974
     - +0.816
   * - ECO reserve from the X step register
     - 2.842
     - 3.018
     - 2.983
     - 2.915
   * - Register bank
     - +1.444
     - +1.669
     - +1.858
     - +1.694
   * - Camera and fused ports
     - +0.480
     - +0.932
     - +0.836
     - +0.768
   * - Resets
     - +0.546
     - +0.768
     - +0.900
     - +0.474
   * - Point buffer write control
     - -0.472
     - +0.058
     - +0.032
     - +0.344
   * - Estimator
     - -0.352
     - +0.498
     - +0.249
     - +0.388
   * - Fusion
     - -0.307
     - +0.654
     - +0.639
     - +0.354
   * - Calibration
     - -0.049
     - +0.720
     - +0.690
     - +0.542
   * - The resampler's fraction
     - -0.036
     - +0.700
     - +0.669
     - +0.480

Synthesis at 8.0 ns gives 40,065 cells (5,174 registers), against 39,810 at
8.51 ns. With repair at 8.0 ns every class of ``speed-0`` closed in the first
layout, without an RTL change. The memory reads closed in the data path, as
L1 and L2 of the review expected: repair buffered the read-data multiplexers,
and the memory clock stayed 0.5 ns ahead of the mean of its registers. The
net of ``u_calibration_b.point_index[9]`` now carries 12 fF (a buffer) in place of
112 fF, and its worst path has +0.931 ns.

No RTL change was needed, so the grade's RTL, and with it every netlist of
the 117.5 MHz configurations, is release 1.3's. The memory reads keep
+0.419 ns of slack on ``grade-3``, worst into
``u_buffer_b.pair_high_word[18]``.

``grade-1`` met timing but failed sign-off's electrical check on three pins
behind one drive-1 ``xor2``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst _68430_/A2 2.627 ns (at most 2.507), _42620_/A2 2.626 ns (at most 2.507)

Repair had met the limit on its estimate, and routing took the net over it,
as it did with a memory output's capacitance in release 1.3. ``grade-2`` keeps
slews 20% under each limit and passed. Its setup margin at sign-off, though,
was +0.032 ns against +0.33 ns in the flow's last report, on
``u_buffer_b.write_data[15]``: the gap of review finding L3. ``grade-3`` keeps
0.45 ns in repair and power recovery and signs off with +0.344 ns, for 338 um²
more than ``grade-2``. Global routing of ``grade-3`` ended with an overflow
of 2 in its congestion report (16 on ``grade-2``, 13 on release 1.3's base),
and detailed routing with no violation.
