Power and area recovery
=======================

Where the power and the area go
-------------------------------

The base layout of release 1.1 (layout ``layout-7``, sign-off run
``release-3``) draws 46.6 mW in its standard cells over the busy window of
the sustained workload at the typical corner, and its twelve SRAMs draw
another 22.4 mW. At the slow corner the figures are 38.0 and 18.2 mW. The
standard cells cover 786,956 um² in 49,668 cells. Every figure below was
measured on that layout, its extraction and the busy window's dump (1,350,388
to 1,420,927 ns, 8,289 cycles of ``clk``).

You can repeat the breakdown on any layout with ``make report-recovery``.
For release 1.1 it was run as follows, and it wrote its tables to
``build/recovery/rel11``:

.. code-block:: text

   make report-recovery RESULTS=build/rel11/layout CHECKS_OUT=build/rel11 \
       POWER_OUT=build/rel11/power RECOVERY_OUT=build/recovery/rel11 \
       RECOVERY_LABEL="release-3, layout-7"

``scripts/power_breakdown.py`` reads the layout the way the idle-power check
does (DEF, SPEF, ``constraints/pfu_func.sdc`` and the dump, with the clocks
deleted so that every clock pin takes its rate from the dump), and has the
timer report the power of every instance. 99.98% of the pins are annotated.
The classes are those of ``scripts/cell_classes.py``. Repair buffers are
traced back to the net they serve, which splits off the ``scan_en`` and
``test_mode`` trees. Each cell that is not a register is given to a unit by
its fan-out cone. The registers, SRAM pins and output ports that it reaches
are counted by unit, and the cell goes to the unit that holds at least half
of them. A cell whose endpoints are spread more widely is counted as
``mixed``, and one that reaches none (the antenna diodes among them) as
``unreached``. Clock gates and clock tree buffers are counted the same way, by
the registers they clock.

Power by class
~~~~~~~~~~~~~~

.. list-table:: Busy-window power by class, ``release-3``, ``layout-7`` (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Internal, typ
     - Switching, typ
     - Leakage, typ
     - Total, typ
     - Total, slow
   * - Registers' clock pins
     - 5,669
     - 14.558
     - 0
     - 0
     - 14.558
     - 11.580
   * - Clock tree buffers
     - 1,952
     - 6.100
     - 6.240
     - 0.001
     - 12.342
     - 9.848
   * - Logic
     - 33,980
     - 2.662
     - 5.020
     - 0.004
     - 7.685
     - 6.152
   * - Register data and internal
     - 5,669
     - 5.706
     - 1.291
     - 0.004
     - 7.001
     - 6.488
   * - Clock gates
     - 867
     - 2.722
     - 0.202
     - 0.000
     - 2.924
     - 2.236
   * - Repair buffers
     - 4,040
     - 0.340
     - 1.635
     - 0.000
     - 1.976
     - 1.631
   * - Port buffers
     - 193
     - 0.016
     - 0.073
     - 0.000
     - 0.089
     - 0.076
   * - Hold buffers
     - 413
     - 0.028
     - 0.017
     - 0.000
     - 0.045
     - 0.036
   * - ``scan_en`` and ``test_mode`` trees
     - 1,440
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.001
   * - Tie cells and antenna diodes
     - 1,114
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Standard cells
     - 49,668
     - 32.132
     - 14.478
     - 0.010
     - 46.619
     - 38.048
   * - SRAMs
     - 12
     - 22.406
     - 0
     - 0.003
     - 22.409
     - 18.189

The clock takes most of the power. The clock pins of the flip-flops, the
clock tree buffers and the clock gates draw 29.8 mW at the typical corner,
64% of the standard-cell power. Logic and the flip-flops' data side follow
with 7.7 and 7.0 mW. The repair buffers draw 2.0 mW, and the ``scan_en`` and
``test_mode`` trees draw nothing, because those inputs stand still in the
workload. They cost area only. The classes sum to the timer's standard-cell
total within 1 uW at both corners, and the typical total equals the 46.6 mW
of the idle-power check's busy window.

A flip-flop's clock-pin power is the internal power that the timer gives its
``CLK`` pin. This is the energy of each of the pin's Liberty
``internal_power`` groups at the pin's slew, weighted by the share of time
that the group's ``when`` state holds in the dump, times the pin's
transition density from the dump. The rest of the flip-flop's power
(internal power of ``Q`` and of the data, scan and reset pins, switching of
``Q`` and leakage) is listed as data and internal. Note that the timer adds
the group without a ``when`` condition in every state, on top of the
state-dependent groups. It accounts for 8.7 of the 14.6 mW at the typical
corner and 6.9 of 11.6 mW at the slow one, and the idle-power check counts
it the same way.

Power by unit
~~~~~~~~~~~~~

.. list-table:: Busy-window power by unit, ``release-3``, ``layout-7`` (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Total, typ
     - Clock gates and pins, typ
     - Total, slow
     - SRAMs, typ
   * - ``u_estimator``
     - 13,052
     - 7.655
     - 3.586
     - 6.263
     -
   * - ``u_resampler_b``
     - 7,245
     - 7.643
     - 5.018
     - 6.213
     -
   * - ``u_resampler_a``
     - 6,220
     - 6.683
     - 4.176
     - 5.445
     -
   * - ``u_calibration_a``
     - 5,088
     - 5.061
     - 3.657
     - 4.112
     - 3.049
   * - ``u_calibration_b``
     - 5,009
     - 5.048
     - 3.673
     - 4.097
     - 3.049
   * - ``u_buffer_b``
     - 2,639
     - 3.347
     - 2.292
     - 2.752
     - 8.147
   * - ``u_buffer_a``
     - 2,507
     - 2.825
     - 1.812
     - 2.328
     - 8.165
   * - ``u_output``
     - 1,695
     - 2.062
     - 1.167
     - 1.740
     -
   * - ``u_fusion``
     - 2,882
     - 2.036
     - 0.658
     - 1.653
     -
   * - ``u_register_bank``
     - 1,575
     - 1.414
     - 1.411
     - 1.126
     -
   * - ``u_input_a``, ``u_input_b``
     - 984
     - 2.407
     - 1.952
     - 1.967
     -
   * - ``u_register_port``
     - 426
     - 0.155
     - 0.155
     - 0.124
     -
   * - Reset synchronizers, top level, mixed, unreached
     - 346
     - 0.283
     - 0.267
     - 0.228
     -

The clock tree buffers are included in each unit's total. The estimator and
the two resamplers draw 47% of the standard-cell power, and in each
resampler and calibration stage the clock gates and clock pins alone draw
62 to 73% of the unit's power. The point buffers' SRAMs draw 16.3 mW,
73% of the SRAM power.

Clock edges at the registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each register's clock edges are the rising edges of its ``CLK`` net in the
dump, and its changes are the transitions of its output net. An edge at a
register whose output does not change is a holding edge. Each register's
cycles in the window split into cycles gated off (no edge), cycles clocked
while holding, and cycles in which it changes.

.. list-table:: Clock edges over the busy window, ``release-3``, ``layout-7``
   :header-rows: 1

   * - Unit
     - Registers
     - Behind a gate
     - Edges
     - Output changes
     - Holding edges, % of edges
     - Gated off, % of cycles
     - Holding, % of cycles
   * - ``u_input_a``, ``u_input_b``
     - 264
     - 214
     - 1,832,529
     - 342,442
     - 81.3
     - 16.3
     - 68.1
   * - ``u_calibration_a``, ``_b``
     - 1,150
     - 1,150
     - 8,469,825
     - 968,116
     - 88.6
     - 11.1
     - 78.7
   * - ``u_buffer_a``, ``_b``
     - 630
     - 630
     - 2,661,624
     - 550,248
     - 79.3
     - 49.0
     - 40.4
   * - ``u_resampler_a``
     - 771
     - 771
     - 4,246,421
     - 817,959
     - 80.7
     - 33.6
     - 53.6
   * - ``u_resampler_b``
     - 899
     - 899
     - 5,309,050
     - 777,376
     - 85.4
     - 28.8
     - 60.8
   * - ``u_estimator``
     - 959
     - 959
     - 2,971,248
     - 684,609
     - 77.0
     - 62.6
     - 28.8
   * - ``u_fusion``
     - 104
     - 104
     - 862,056
     - 234,155
     - 72.8
     - 0.0
     - 72.8
   * - ``u_output``
     - 487
     - 468
     - 428,186
     - 115,022
     - 73.1
     - 89.4
     - 7.8
   * - ``u_register_bank``
     - 307
     - 164
     - 1,185,327
     - 11
     - 100.0
     - 53.4
     - 46.6
   * - ``u_register_port`` (``reg_clk``)
     - 83
     - 0
     - 116,947
     - 0
     - 100.0
     - 0.0
     - 100.0
   * - All 5,669 registers
     - 5,669
     - 5,359
     - 28,193,788
     - 4,489,988
     - 84.1
     - 39.2
     - 51.1

84% of the clock edges reach a register that holds its value. The existing
gates already keep 39% of the register cycles free of an edge, and 94.5% of
the registers sit behind a gate. Most of the remaining loss is in gates that
stay open while their registers hold. The calibration stages hold in 79% of
their cycles, and the fusion unit's gate never closes in the window.

The 309 registers without a clock gate take 1.16 mW in their clock pins,
and almost all of their edges are holding edges:

.. list-table:: Ungated register groups with the most holding edges, ``release-3``
   :header-rows: 1

   * - Group
     - Registers
     - Holding edges
     - Clock pins, typ (mW)
   * - ``u_register_bank.det_min``
     - 16
     - 132,624
     - 0.081
   * - ``u_register_bank.profile_count``
     - 16
     - 132,613
     - 0.077
   * - ``u_register_bank.max_gap``, ``pitch_a``, ``pitch_b``
     - 36
     - 298,404
     - 0.183
   * - ``u_register_bank.max_slope``
     - 11
     - 91,179
     - 0.056
   * - ``u_input_a.column_count``, ``u_input_b.column_count``
     - 20
     - 137,262
     - 0.076
   * - ``u_register_bank`` drop, framing and stray counts
     - 48
     - 397,872
     - 0.240

Among the gated groups, ``u_resampler_a.stored`` and ``u_resampler_b.stored``
(315 registers each, 0.56 mW each in their clock pins) hold at 80% of their
edges, and the calibration stages' ``field_line``, ``pitch_stage``,
``row_stage`` and ``index_stage`` groups at 78 to 100%. A finer enable on
these groups would reach more edges than new gates on the ungated ones.

Area
~~~~

.. list-table:: Standard-cell area of the final layout by class, ``layout-7``
   :header-rows: 1

   * - Class
     - Cells
     - Area (um²)
     - Share
   * - Registers
     - 5,669
     - 360,004
     - 45.7%
   * - Logic, including logic rebuilt by repair
     - 33,980
     - 318,442
     - 40.5%
   * - Timing and repair buffers
     - 4,040
     - 29,682
     - 3.8%
   * - Clock gates
     - 867
     - 26,742
     - 3.4%
   * - Clock tree and gate buffers, SRAM clock taps
     - 1,952
     - 26,855
     - 3.4%
   * - Repair buffers on ``scan_en`` and ``test_mode``
     - 1,440
     - 12,351
     - 1.6%
   * - Tie cells
     - 1,086
     - 7,882
     - 1.0%
   * - Hold buffers
     - 413
     - 3,329
     - 0.4%
   * - Port and scan chain buffers, antenna diodes
     - 221
     - 1,669
     - 0.2%
   * - Standard cells
     - 49,668
     - 786,956
     - 100%

Registers and logic take 86% of the area. The scan flip-flops alone cover
360,004 um², more than all the logic. Of the cells that layout adds, the
repair buffers on ``scan_en`` and ``test_mode`` (1.6%) draw no power in
operation.

.. list-table:: Cells by unit against the estimate, ``layout-7``
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized
     - Against the estimate
     - Final
     - Final area (um²)
   * - ``u_estimator``
     - 5,000
     - 11,017
     - +120%
     - 13,052
     - 177,316
   * - ``u_resampler_b``
     - 4,000
     - 7,400
     - +85%
     - 7,245
     - 117,430
   * - ``u_resampler_a``
     - 4,000
     - 5,514
     - +38%
     - 6,220
     - 101,590
   * - ``u_calibration_a``, ``_b``
     - 12,000
     - 8,315
     - −31%
     - 10,097
     - 158,386
   * - ``u_buffer_a``, ``_b``
     - 1,400
     - 3,540
     - +153%
     - 5,146
     - 84,874
   * - ``u_fusion``
     - 2,500
     - 2,726
     - +9%
     - 2,882
     - 32,380
   * - ``u_output``
     - 1,300
     - 1,148
     - −12%
     - 1,695
     - 45,081
   * - ``u_register_bank``
     - 1,200
     - 1,325
     - +10%
     - 1,575
     - 32,224
   * - ``u_input_a``, ``_b``
     - 500
     - 691
     - +38%
     - 984
     - 24,418
   * - ``u_register_port``
     - 300
     - 276
     - −8%
     - 426
     - 8,970
   * - Reset synchronizers, top level, mixed, unreached
     -
     - 362
     -
     - 346
     - 4,287
   * - All
     - 32,200
     - 42,314
     - +31%
     - 49,668
     - 786,956

The estimate is for ``Z_ORDER`` 2, and the design is built with ``Z_ORDER``
1. The estimator alone is 6,017 cells over its estimate, and the point
buffers and the resamplers add 7,054 more. The calibration stages come out
3,685 cells under theirs.

Changes
-------

Each change below was made at its cause and judged on a full layout, which
takes about three minutes here. The line of the breakdown that called for it
is named first.

.. list-table::
   :header-rows: 1

   * - Breakdown line
     - Change
     - Where
   * - Registers and logic, 86% of the area. Synthesis without kept
       registers (run ``synth-trials``) dropped 52 constant register bits in
       calibration and 1,750 cells of logic behind them.
     - The first Z Horner step is no longer built at ``Z_ORDER`` = 1. It
       multiplied a sum that is always zero and kept 26 constant bits a
       camera as registers, which hid the zero low bits of the next
       multiplier's input from synthesis. Synthesis: 1,463 cells and
       16,200 um² less.
     - ``rtl/calibration.sv``
   * - Clock gates, 2.9 mW and 26,742 um² for 867 gates of four bits.
     - A gate takes up to eight bits of an enable, with a clock buffer behind
       it where it drives more than four: 458 gates.
     - ``tools/synth.tcl``
   * - Repair buffers on ``scan_en`` and ``test_mode``, 1,440 cells and
       12,351 um², no power.
     - Both trees are built by location from eight-way buffers after the
       chains are stitched, and kept from repair: 873 cells.
     - ``flow/scan_enable_tree.tcl``
   * - Timing and repair buffers, 4,040 cells and 29,682 um², with
       +0.530 ns of setup slack left at sign-off.
     - Timing-driven placement leaves the netlist alone, and the spare setup
       slack is given back after the tree (``repair_timing
       -recover_power``), about 1,300 buffers removed and cells downsized.
     - ``flow/config.mk``, ``flow/post_cts.tcl``
   * - Clock tree buffers, 12.3 mW and 23,682 um². Most leaves drove three or
       four sinks, cut by the cluster diameter of 60 um.
     - The tree is built to 0.12 ns in clusters of up to 90 um.
     - ``flow/config.mk``
   * - Hold buffers, 413, of which 130 on memory pins.
     - The 0.1 ns hold margin applies at the memories' pins alone, 0.05 ns
       elsewhere. Clocking the memories 0.7 ns ahead of their registers
       instead of 0.5 ns was tried and taken back (see below).
     - ``constraints/pfu_flow.sdc``
   * - Ungated groups: the register bank's counts, 64 flip-flops holding in
       every cycle, 0.32 mW.
     - A clock gate of their own.
     - ``rtl/register_bank.sv``
   * - Gated groups: ``u_estimator.history_z`` and ``u_resampler_b.pending_z``
       hold at 99.4% of their edges. With the rest of camera B's corrections
       and the history they are 180 flip-flops with a synchronous reset,
       which synthesis does not gate.
     - A clock gate for camera B's corrections and one for the history.
     - ``rtl/resampler.sv``, ``rtl/alignment_estimator.sv``

The correction update's reserve for the ECO, 2.38 ns in release 1.1, is now
kept by a bound of 6.01 ns on the paths from the X step register in the
layout's own constraints, since area recovery would otherwise spend it.

Attempts
--------

Each row is one layout from synthesis to GDS. Area is sign-off's
``cell_area_um2``, busy power the idle-power check's busy figure at the
typical corner, and cell power sign-off's ``power_mw`` less its SRAMs at the
slow corner. recovery-1 was not signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Area (um²)
     - Busy power (mW)
     - Cell power (mW)
     - Setup, hold (ns)
   * - ``release-3``
     - release 1.1
     - 786,956
     - 46.62
     - 45.83
     - +0.530, +0.067
   * - ``recovery-1``
     - placement leaves the netlist alone, hold margin at the memories only
     - 786,339
     -
     -
     -
   * - ``recovery-2``
     - Z lead step, gates of eight bits, scan enable trees, area recovery,
       tree at 0.12 ns and 90 um
     - 759,283
     - 42.87
     -
     - +0.300, +0.070
   * - ``recovery-3``
     - memories 0.7 ns ahead, scan port buffers kept
     - 751,606
     - 42.91
     - 42.22
     - +0.318, +0.074
   * - ``recovery-4``
     - leaves of up to 200 um, gate on the counts
     - 750,871
     - 43.17
     - 42.48
     - +0.407, +0.088
   * - ``recovery-5``
     - leaves back at 90 um, gates on the corrections
     - 749,775
     - 40.95
     - 40.30
     - +0.221, +0.089
   * - ``recovery-6``
     - memories 0.5 ns ahead again
     - 747,170
     -
     - 39.98
     - +0.233, +0.050
   * - ``recovery-7``
     - root gates buffered at drive 8
     - 746,560
     - 40.49
     - 39.84
     - +0.134, +0.048

recovery-1 showed that the buffers of timing-driven placement were needed
anyway: the repair after placement put back the same area, but with 0.27 ns
more slack at global routing, which area recovery then spent. In recovery-2
the new scan enable tree's cells and nets had the same names, which sign-off's
netlist reader refused, and area recovery removed the scan ports' buffers.
recovery-4's wider leaves cut the tree by 300 buffers but drew 0.26 mW more
in it, so recovery-5 went back to 90 um. recovery-5 met both power figures
but failed the own clock tree check: aimed 0.7 ns ahead, the memory clock
taps of the now shallower tree climbed to the net just below camera B's
front-end root gate, and three tap buffers took that net to 187 ps at the
slow corner against the 150 ps limit. Only 3 of its 12 memories reached the
0.7 ns, and the memory pins took 411 hold buffers against 130 in release
1.1. recovery-6 went back to 0.5 ns and still read 151 ps on that net, so
recovery-7 gives the five root gates a drive-8 buffer: 129.1 ps.

Results of the first round
--------------------------

recovery-7 ended the first round, which took no register out of the RTL. Its
tables were made by ``make report-recovery`` on its layout
(``build/recovery/r7``).

.. list-table:: Power and area by class, ``release-3`` and ``recovery-7``
   :header-rows: 1

   * - Class
     - Busy power, 1.1 (mW)
     - Busy power, 1.2 (mW)
     - Area, 1.1 (um²)
     - Area, 1.2 (um²)
   * - Registers' clock pins
     - 14.558
     - 13.177
     - 360,004
     - 356,575
   * - Clock tree, gate buffers and memory taps
     - 12.342
     - 9.533
     - 26,855
     - 21,775
   * - Logic and logic rebuilt by repair
     - 7.685
     - 7.521
     - 318,442
     - 305,552
   * - Register data and internal
     - 7.001
     - 6.847
     - (with the clock pins)
     - (with the clock pins)
   * - Clock gates
     - 2.924
     - 1.579
     - 26,742
     - 14,127
   * - Timing and repair buffers
     - 1.976
     - 1.717
     - 29,682
     - 24,206
   * - ``scan_en`` and ``test_mode`` trees
     - 0
     - 0
     - 12,351
     - 10,344
   * - Hold buffers
     - 0.045
     - 0.064
     - 3,329
     - 4,828
   * - Tie cells, port and scan port buffers, antenna diodes
     - 0.089
     - 0.054
     - 9,551
     - 9,154
   * - Standard cells
     - 46.619
     - 40.493
     - 786,956
     - 746,560

The clock network gives most of the saving: 5.5 of the 6.1 mW. The
estimator's registers are now gated off in 70% of their cycles against 63%,
camera B's resampler in 39% against 29%, and the register bank in 74% against
53%.

The hold buffers rose from 413 to 546, which no change aimed at. 339 of them
sit on memory pins against 130 in release 1.1, while those on the scan
chains' data inputs fell from 221 to 109. The new tree is shallower, and two
memories of camera B's point buffer arrive only 0.32 and 0.34 ns ahead of
their registers, and four more 0.44 to 0.47 ns, where release 1.1 gave every
memory 0.42 to 0.57 ns.

Registers out of the RTL
------------------------

recovery-7 met both power figures but left the standard cells 22,560 um²
(3.1%) over the area goal. Synthesis already mapped the logic for area at the
clock: in the synthesis trials on the release 1.1 RTL (run ``synth-trials``),
a clock of 9.5 ns took only 5,457 um² off the netlist and the highest effort
990 um². The scan flip-flops covered 356,575 um², 48% of the area, so the
second round took registers out of the RTL. Each change removes a register
whose value another register already holds, or one that is loaded again
before it is read, or moves logic behind a register, and every output keeps
its value in every cycle.

.. list-table:: Registers taken out, by synthesis
   :header-rows: 1

   * - Change
     - Registers
     - Where
   * - The estimator registers the determinant and the X numerator at the
       window's end in place of the four products, keeps r*gg and then the Z
       numerator in one register and the X and then the Z quotient in
       another, reads the exponent, reciprocal and X numerator where they
       were first registered, and forms the pair's slope products after the
       pair register. Windows end at least 16 cycles apart, which the new
       assertion ``solve_apart`` holds in the bench.
     - 239
     - ``rtl/alignment_estimator.sv``
   * - The fusion stage looks up the blend factor after its register.
     - 16
     - ``rtl/fusion.sv``
   * - Each point buffer bank has one entry register for its two memories,
       since a memory that the entry does not enable ignores its address.
     - 34
     - ``rtl/point_buffer.sv``
   * - Each queued pair's index and lower X are rebuilt from the pair ahead,
       because pairs are fetched in index order and queued only behind a
       valid current pair.
     - 186
     - ``rtl/resampler.sv``

Synthesis then gives 39,810 cells and 5,172 registers, against 40,228 and
5,647. A fifth change, taking the coefficient word of a register read
straight from the calibration memories into the register bank (128
registers), was made in recovery-8 and taken back in recovery-13, and
recovery-15 added one register to each calibration stage: see below. The bench passes cycle for cycle in both simulators, with the RTL
assertions in the four-state simulator, and so does the four-state run. Sign-off proves each
netlist equal to the RTL. The resampler change was also held against the
previous resampler in a unit-level miter, with every output compared in every
cycle: 1-induction proved the queue, the step and the selected point, and SAT
proved the point stages behind it, with the point buffer's read latency of
three edges assumed. That miter ran once, in a scratch folder. It is now in
the repository with its assumption held by an RTL assertion, and CI runs it
(Proof of the resampler's queue change).

Three layout changes came with the RTL. The flip-flops' reset ties are
regrouped after placement, eight neighbours to the tie cell nearest their
centre (``flow/share_reset_ties.tcl``). A leaf clock gate over 150 um from
the centre of its flip-flops is moved there before the tree is built
(``flow/pre_cts.tcl``), and a tree buffer that drives a memory's clock tap
gets drive 8 (``flow/post_cts.tcl``).

.. list-table:: Attempts of the second round
   :header-rows: 1

   * - Run
     - Change
     - Area (um²)
     - Busy power (mW)
     - Cell power (mW)
     - Setup, hold (ns)
   * - ``recovery-8``
     - coefficient word, estimator's solve registers
     - about 728,700
     -
     -
     -
   * - ``recovery-9``
     - blend factor, bank entry registers
     - 727,560
     -
     - 39.995
     - +0.141, +0.053
   * - ``recovery-10``
     - reset ties regrouped
     - 724,290
     -
     - 40.057
     - +0.261, +0.064
   * - ``recovery-11``
     - pair products after the pair register
     - 717,270
     -
     - 39.771
     - +0.235, +0.069
   * - ``recovery-12``
     - resampler queue, leaf gates at their flip-flops
     - 708,521
     - 39.31
     - 38.774
     - +0.289, +0.072
   * - ``recovery-13``
     - coefficient word beside the memories again
     - about 706,800
     -
     -
     -
   * - ``recovery-14``
     - tree buffers that drive memory taps at drive 8
     - about 707,200
     - 39.09
     -
     - -0.607, setup failed
   * - ``recovery-15``
     - parity of a register access kept in calibration
     - 714,944
     - 39.27
     - 38.609
     - +0.509, +0.077

recovery-8 was measured by its cell list alone. Its memory outputs now cross
to the register bank, and the repeaters on them grew from 1,205 to 3,233 um².
recovery-10's first layout moved each shared tie cell to the centre of its
run, and legalizing the moved cells disturbed placement enough to add about
4,000 um² of repair, so the tie cell nearest the centre is taken instead.
recovery-11 met the goal but failed the own clock tree check at 190.7 ps: a
gate of camera B's write data sat 330 um from its flip-flops, across a
memory, and the wire between the two buffers below it took the slew over
150 ps. Cutting long clock wires after the tree (``repair_clock_nets`` at
200 um) brought 948 hold buffers and 740,410 um². Moving lone tree buffers
halfway along their wire still left 171.2 ps on the gate's own buffer. Moving
the gate to its flip-flops before the tree gave 134.8 ps, at about
722,200 um² by the cell list. recovery-12 added the resampler change.

recovery-12's ECO failed setup at the slow corner by 0.337 ns. The memories'
read data leaves them 6.65 ns after their clock, and since recovery-8 it
crossed the block to the register bank, where the base kept 0.468 ns. The
ECO's new read multiplexer in front of the read data took the rest.
recovery-13 keeps the word beside the memories again, as before. It is
1,356 um² smaller than recovery-12 by the cell list, since the repeaters on
the long wire and the repair around it went too. Its own clock tree check
failed at 179.4 ps: two memory taps and two tree buffers hung on a tree
buffer of drive 1. recovery-14 gives every tree buffer that drives a tap
drive 8 (``flow/post_cts.tcl``), which brought the worst clock pin to
141.1 ps. Its sign-off then missed setup by 0.607 ns at the slow corner, on
23 endpoints: the select of a register read's word is bit 0 of the access
column, which the register bank forms from its taken request, and it
crossed the block to 64 registers in each calibration stage. recovery-15
keeps the parity of the access in the calibration stage, one register each,
since the column stays put through the access. recovery-15 is the base of
release 1.2.

.. list-table:: recovery-7 and recovery-15
   :header-rows: 1

   * - Figure
     - recovery-7
     - recovery-15
   * - Standard-cell area (um²)
     - 746,560
     - 714,944
   * - Busy power at the typical corner (mW)
     - 40.49
     - 39.27
   * - Standard-cell power at the slow corner (mW)
     - 39.84
     - 38.61
   * - Idle over busy power
     - 6.0%
     - 6.4%
   * - Synthesized cells, registers
     - 40,228, 5,647
     - 39,810, 5,172
   * - Scan flip-flops on 8 chains
     - 5,615
     - 5,140
   * - Clock insertion, worst clock pin slew (slow corner)
     - 2.103 ns, 129.1 ps
     - 2.105 ns, 136.2 ps
   * - Setup at the slow corner, hold at the fast corner (ns)
     - +0.134, +0.048
     - +0.509, +0.077

Busy power fell by 1.2 mW with the registers, while the idle window's
power rose from 2.41 to 2.50 mW. Setup and hold margin came back in the
same layouts, though no change aimed at it. recovery-12, with the
coefficient word in the register bank, had drawn 2.97 mW when idle, which
this round did not trace.

Margins traded
--------------

Setup and hold slack of both revisions at every corner and mode, release 1.1
(run ``release-3``) against release 1.2 (run ``signoff-9``), in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Base, 1.1
     - Base, 1.2
     - ECO, 1.1
     - ECO, 1.2
   * - Setup, func, slow
     - +0.530
     - +0.509
     - +0.386
     - +0.509
   * - Setup, func, typical
     - +2.096
     - +2.180
     - +2.099
     - +2.184
   * - Setup, func, fast
     - +2.768
     - +2.815
     - +2.770
     - +2.817
   * - Setup, shift, slow
     - +4.880
     - +5.953
     - +4.805
     - +5.952
   * - Setup, shift, typical
     - +6.378
     - +6.987
     - +6.337
     - +6.987
   * - Setup, shift, fast
     - +7.206
     - +7.561
     - +7.184
     - +7.561
   * - Hold, func, slow
     - +0.229
     - +0.245
     - +0.229
     - +0.245
   * - Hold, func, typical
     - +0.129
     - +0.146
     - +0.129
     - +0.146
   * - Hold, func, fast
     - +0.067
     - +0.077
     - +0.067
     - +0.077
   * - Hold, shift, slow
     - +0.251
     - +0.245
     - +0.250
     - +0.245
   * - Hold, shift, typical
     - +0.167
     - +0.160
     - +0.167
     - +0.162
   * - Hold, shift, fast
     - +0.090
     - +0.077
     - +0.091
     - +0.078

The first round spent 0.40 ns of the base's setup slack at the slow corner in
the functional mode, and the second round gave most of it back: the base of
release 1.2 keeps +0.509 ns against +0.530 ns in release 1.1, and hold at the
fast corner +0.077 ns against +0.067 ns. The correction update keeps its
reserve: 3.331 ns from the X step register on the base (``make
check-eco-reserve``), of which the ECO's clamp takes 2.14 ns.

The ECO on the new base
-----------------------

``make eco`` patched recovery-15 with 194 cells added and none moved, the
bound registers on existing ``clk`` leaves and chains, and sign-off's
``frozen`` check passed (``signoff-9``). The ECO revision's standard cells
cover 717,690 um² and draw 39.32 mW in the busy window at the typical
corner, and its idle-power ratio is 6.5% (``make eco-checks`` on the ECO
layout of ``signoff-9``). The script needed two more changes on the new base
(``runs/eco.rst``). On recovery-7 the ECO had covered 749,305 um² and drawn
40.55 mW.
