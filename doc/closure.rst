Closure notes
=============

These notes are for the engineer who takes the block over. They give, for
each revision, how timing, the clock tree, the power grid and routing were
closed, the margins left, the timing exceptions, and what was not run or
rests on estimates. The figures come from the sign-off command's whole runs
recorded in ``runs/``, and each names its run.

Base revision
-------------

The base revision is the RTL with the packed point buffer, frozen with
``Z_ORDER`` = 1 in the outline fixed at the first freeze (die 2,373.60 x
1,595.16 um). Release 1.2 took power and area out of it in two rounds, a
recovery in the layout flow with three RTL changes, then registers taken out
of the RTL (``runs/recovery.rst``). Release 1.3 adds 724 spare cells to it after global
placement (``runs/spares.rst``). Release 1.6 divides the fusion blend
exactly and holds the weighted sum in the estimator's pair register
(``runs/blend_reset.rst``). ``make final`` builds it in about three minutes
after synthesis. The layout of release 1.6 is ``divide-4`` with the buffers
of the register port's and scan inputs moved to their ports on the routes
(``ports-base-eco-4``), signed off in ``signoff-ports-base``.

How it was closed
~~~~~~~~~~~~~~~~~

Setup. The slow corner binds. The memories' read data leaves them 6.4 to
6.7 ns after their clock, so every read goes straight into a register beside
the memory, and the memories are hung on the clock tree about 0.5 ns ahead of
those registers (``flow/post_cts.tcl``). After the tree the flow gives the
spare setup slack back as area (``repair_timing -recover_power``), and after
detailed routing it repairs slew on the extracted wires against 2.2 ns and
gives setup slack above 0.3 ns back as area again (``flow/post_route.tcl``),
which brought the base inside its area goal. The worst path keeps +0.034 ns
at the slow corner, from ``u_resampler_b.grid_index[4]`` to the back end's
clock enable ``back_end_enable``. Sign-off reads about 0.36 ns under the
flow's own figure on this layout. The estimator's
correction update is the deepest logic path. A bound of 6.01 ns in the
layout's constraints (``constraints/pfu_flow.sdc``) keeps 2.5 ns of it for
the ECO's clamp, and ``make check-eco-reserve`` reads 2.975 ns on the
signed-off base. The bound ends on data inputs, so the X step register's
scan path to ``scan_out[4]`` is left to the scan constraints, and the flow's
last report shows no miss.

Hold into the memories. The memories need 0.9 to 1.04 ns of hold on address,
data and mask pins at the slow corner. The 0.5 ns advance of their clock
covers most of it, and the flow repairs the rest with a hold margin of 0.1 ns
at the memories' pins and 0.05 ns elsewhere. Repair keeps loads 20% under
each driver's capacitance limit, because routing took a memory data output
to 72 fF against 64 fF on ``spares-4``.

Clock tree. Leaves carry at most 8 sinks within 90 um, built from buffers only
and aimed at 0.12 ns of slew so that the routed tree stays under the 0.15 ns
limit. Leaf gates of five to eight flip-flops, or of flip-flops far apart, get
a drive-4 buffer behind them, and the five root gates a drive-8 buffer
(``flow/pre_cts.tcl``). A leaf gate over 150 um from the centre of its
flip-flops is first moved there, since a gate left by its enable logic, across
a memory, took the tree's wire to 191 ps. Each tree buffer that drives a
memory's clock tap gets drive 8 (``flow/post_cts.tcl``). Insertion is
2.065 ns at the slow corner and the worst clock-pin slew 122.6 ps on
``ports-base-eco-4``, with the 31 spare flip-flops on the leaves.

Power grid. The rails reach vertical TopMetal1 straps through via stacks, and
Metal5 straps tie each memory's Metal4 supply pins to them. The static drop is
judged at full load, over the workload's busy window (61.93 mW at the typical
corner), with the chip's feed points every 200 um on each strap.

Routing. Signals use Metal2 to Metal5. The router ended with no violation,
and sign-off's DRC (without the kit's extra rules) found no marker.

Port buffers. Placement leaves each port's buffer by the logic it feeds, and
a timing view holds the wire from the port to it as one pin capacitance,
which reads optimistic behind a stronger driver than the specified one. On
the detailed routes, before fill, ``flow/port_eco.tcl`` moves the buffers of
the register port's and scan inputs that lie over 400 um from their ports,
with the antenna diodes on their nets, to the ports, and routes their nets
again: 39 buffers and 12 diodes, with every other cell left within 1.4 um.
The camera and output streams' ports keep their buffers, since their paths
are the tight ones.

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Slow, func
     - Typical, func
     - Fast, func
     - Worst, shift
   * - Setup
     - +0.034 ns (1.3: +0.028)
     - +2.039 ns (+2.171)
     - +2.744 ns (+2.793)
     - +4.583 ns, slow (+5.759)
   * - Hold
     - +0.245 ns (+0.230)
     - +0.140 ns (+0.123)
     - +0.075 ns (+0.058)
     - +0.095 ns, fast (+0.082)
   * - Output setup
     - +0.557 ns (+0.991)
     - +2.068 ns (+2.205)
     - +2.845 ns (+2.859)
     - +16.41 ns, slow (+16.33)
   * - Recovery, removal
     - +6.49, +0.88 ns (+6.78, +0.85)
     - +7.25, +0.51 ns (+7.43, +0.50)
     - +7.68, +0.31 ns (+7.78, +0.31)
     - +0.50 ns removal, fast (+1.00, slow)

Release 1.6's figures are from ``signoff-ports-base``, and release 1.3's, in
brackets, from ``signoff-13``.
``runs/margins.rst`` gives every mode and corner of the four configurations
of release 1.6. Port skew at the port registers stays within its limit of
0.5 ns, and the static drop is 0.134% on the worse rail (limit 3%). The setup
margin at the slow corner is small, because area recovery on the routed wires
spent the rest, and any change near the resamplers or the back end's clock
enable needs the repair again.

Timing exceptions
~~~~~~~~~~~~~~~~~

Sign-off counts nine exceptions on 347 endpoints, all in ``constraints/pfu.sdc``:

- Between ``clk`` and ``reg_clk`` both ways, a maximum delay of one core
  period without clock latency and no hold check. The crossings are the
  register port's levels and held fields, whose receivers take them only
  after two synchronizer stages.
- From ``rst_n`` and ``reg_rst_n``, a maximum delay of one core period and no
  hold check, since both enter through reset synchronizers, and the same bound
  on ``rst_n`` to ``cam_a_ready``, ``cam_b_ready`` and ``out_valid``, which
  it closes combinationally.
- ``scan_en`` and ``test_mode`` are held by case analysis in each mode.

No multicycle path is used.

ECO revision
------------

The ECO revision adds ``STEP_BOUND`` and the X step clamp (:doc:`eco`) in
metal and vias alone: ``make eco`` wires the patch into 184 free spares of
the base's step bound pool on the routed base, routes the 296 touched nets
again and runs the repair stage, which needed no delay cell. No cell is
added, moved or resized, and sign-off's frozen check finds the base layers,
the clock tree, the pins, their order and the outline unchanged
(``signoff-eco-ports-base``). The eight bound registers are spare flip-flops that
the tree builder had already hung on ungated ``clk`` leaves and the stitch
had put on chains of ``clk``, so the tree and the chains are the base's.

The clamp sits between the X step register and the correction adder, so it
lives on the reserve that the base keeps there, 2.975 ns in release 1.6.
The repair stage reads +0.492 ns of setup and +0.162 ns of hold through the patch; the sign-off report of the patch paths was not made for release 1.6. The worst setup path of the revision is the base's, from
``u_resampler_b.grid_index[4]`` to ``back_end_enable``, at +0.026 ns against
the base's +0.034 ns, since the rerouted nets pass near it, and
``runs/margins.rst`` gives every mode and corner.

Spare cells. 540 spares are left free in the ECO revision: 53 of the step
bound pool by the register bank and the estimator, and the 487 of the
general pool over every unit, with 18 spare flip-flops on ``clk`` and 4 on
``reg_clk``. :doc:`integration` lists them and tells how the next fix should
use them.

125 MHz grade
-------------

The 125 MHz grade (``pfu_125``) is the base's RTL and outline with ``clk`` at
8.0 ns, built by ``make grade-final`` in ``build/pfu_125``. Its layout of
release 1.6 is ``ports-125-3``, signed off in ``signoff-125-ports``
(``runs/blend_reset.rst``). The plan, the class of every path
that failed release 1.3's base at 8.0 ns, and the layouts of release 1.4 are
in ``runs/speed_125.rst``.

How it was closed
~~~~~~~~~~~~~~~~~

Release 1.3's base failed 8.0 ns at 99 endpoints, worst -0.482 ns, on a leaf
gate enable, the point buffer's write control, the estimator's determinant,
the fusion blend, memory reads, a calibration product and the resampler's
fraction. Synthesis at 8.0 ns and repair at 8.0 ns closed every class with no
RTL change. Repair and power recovery keep 0.45 ns of setup slack on the
flow's estimate (``flow/config_125.mk``), because sign-off's slow corner
scales wire capacitance by 1.12 and read the grade's second layout 0.30 ns
under the flow's last figure. Slews are kept 20% under each pin's limit,
because routing took three pins of the first layout over theirs. The memory
clock stays 0.5 ns ahead of its registers, as in the base, and the reads
close in the data path.

The grade keeps the base's spare pools, with the step bound pool in the same
places, and the flow's bound of 5.5 ns on the paths from the X step register
keeps the correction update's reserve for the step bound: 2.915 ns at
sign-off against 2.5 ns in release 1.4 (``make grade-checks``), and 2.839 ns
on the grade's layout of ``ports-125-3``.

Margins
~~~~~~~

The grade's layout is that of ``ports-125-3`` (``runs/blend_reset.rst``,
Port buffers and the grade's clock tree), signed off in
``signoff-125-ports``. Its flow differs from the base's in three settings of
``flow/config_125.mk``: each port buffer stands at its port, the clock nets
under the tree's non-default rule are routed at twice the minimum width, and
the root clock gates' buffers are drive 16. Setup keeps +0.029 ns at the slow
corner, from ``u_buffer_a.pair_high_word[2]`` to ``back_end_enable``, and
hold +0.072 ns at the fast corner. Clock insertion is 2.005 ns at the slow
corner, and the worst clock-pin slew 132.7 ps, against the limit of 150 ps.
``runs/margins.rst`` gives every mode and corner. The grade's exceptions are
the base's, with the bounds of one core period at 8.0 ns.

125 MHz grade, ECO revision
---------------------------

The grade's ECO revision (``pfu_125_eco``) wires the step bound into the
grade's routed base exactly as the ECO revision does into the base's, with
the same patch netlist, in metal and vias alone. ``make grade-eco`` wires
the patch into 185 free spares, routes the touched nets again (302 on
``ports-125-3``) and runs
the repair stage, which needed no delay cell and found no antenna violation.
Its layout on the grade's base of ``ports-125-3`` is signed off in
``signoff-125-eco-ports``. The plan and its reading are in
``runs/eco.rst``.

The repair stage reads +0.563 ns of setup and +0.123 ns of hold through the
patch; the sign-off report of the patch paths was not made for these
layouts. The revision's worst setup path is the grade's own, at +0.027 ns,
and hold keeps +0.072 ns. ``runs/margins.rst`` gives every mode
and corner.
The repair stage keeps 0.25 ns of setup through the patch, where the ECO
revision keeps 0.1 ns, because sign-off read release 1.3's patch path
0.133 ns worse than the stage did.

Spare cells. 539 spares are left free in release 1.6 (185 of 724 used).

Outlier column ECO revision
---------------------------

``pfu_outlier`` is not closed. Its layouts (``runs/eco.rst``, The outlier
column ECO on release 1.5's base), made at commit 90ab023,
add 283 cells to the routed base in free sites, and its best, ``outlier-6``,
misses setup at the slow corner by 0.718 ns at sign-off, from camera B's
bank register through the count's take-back multiplexer and the late
decision to bit 10 of L (86 endpoints). Hold passes (+0.021 ns). Camera B's
write stage keeps +0.028 to +0.097 ns in the base, and the patch's own late
path, its heavy nets and the coupling of its wires to the write stage's long
nets each take more than that. Three attempts followed the first layout,
and the miss stands with that figure.

What was not run or is estimated
--------------------------------

- The kit's extra DRC rules are left out of every sign-off run, as at a
  release of this size. Their runs are recorded in ``runs/full_drc.rst``.
  On release 1.3's base every part but the latch-up rules ``LU.c`` and
  ``LU.c1`` found no marker (``fdrc-7``). On the grade's base and its ECO
  revision every extra rule found no marker (``fdrc-9``): ``LU.c``, the
  front-end rules and ``LU.d1`` run alone in the deck's deep mode, and
  ``LU.c1``, which did not finish in deep mode after 4 h 50 min, flat in
  tiles of 200 um with 20 um borders on 12 threads. Both latch-up rules
  ran the same way on release 1.3's base with no marker. The front-end
  rules and ``LU.d1`` then ran on the 117.5 MHz ECO revision's GDS with no
  marker (``fdrc-10``), and every extra rule ran clean on the outlier
  revision's best layout (``fdrc-11``).
- The ECO's own equivalence proof, ``make eco-equiv``, gave no answer within its budget of 30 minutes (exit 2), also
  with the spare bound registers under the names that synthesis gave them:
  229 clock gates of the ECO netlist and 27 registers of the reference found
  no partner through the patched synthesis's hints. Sign-off's equiv check
  (against the patched synthesis) and rtl check (against the patched RTL,
  440 of 17,898 points on random cycles) pass on the ECO.
- The repair stage of the ECO judges the paths through the patch with the
  router's extraction and a setup margin of 0.1 ns, and sign-off judged the
  result. It times with the flow's SDC of the base, which cuts the paths
  from bit 9 of camera B's column index (N7 of the design review); the
  outlier revision's layouts are therefore also timed under the modes' own
  SDCs (``make outlier-check-paths``), and the other ECO revisions rest on
  sign-off for those paths, which they pass. Its delay-cell insertion was exercised only in a scratch run with a
  forced hold margin.
- The 125 MHz grade's own checks, views and read-back are those of the
  base, run on its layout with its constraints, and so are those of its ECO
  revision. The grade's ECO has the same gap in its own proof as the ECO
  revision: ``make grade-eco-equiv`` gave no answer within 30 minutes
  (exit 2), with 229 clock gates of the ECO netlist and 25 other registers,
  unused spare flip-flops among them, finding no partner. Sign-off's equiv and rtl checks pass on it,
  the rtl check with 440 of 17,904 compare points on random cycles.
- Density rules and metal fill were not run on the block (see
  :doc:`integration`).
- The memories have slow, typical and fast Liberty views from the kit, so
  their timing is not an estimate. Their internal layout is a black box to
  DRC and LVS, which check only their pins and the metal around them.
- Power comes from a run without cell delays, so glitch power is left out.
- The hand-off Liberty views hold the block's derate and are calibrated at
  the specification's port drive and loads, where ``make check-views`` and
  ``make check-views-eco`` find every port's slack in a chip harness within
  1 ps of the block's own, in both modes and at every corner (runs
  ``views-2``, ``release-3``, ``release-6`` and ``release-7``,
  ``runs/views.rst``, and ``ports-base-eco-4`` for release 1.6). With
  ``sg13g2_buf_1`` or ``sg13g2_buf_16`` driving the inputs, the views of
  release 1.6 read at most 1.3 ps optimistic on ``ports-base-eco-4`` and
  1.5 ps on the grade's ``ports-125-3``, since each port's buffer stands
  at or near its port, and :doc:`integration` gives the margin of 25 ps.

Open items
----------

- The setup margin at the slow corner is +0.034 ns (ECO revision
  +0.026 ns), on the back end's clock enable ``back_end_enable``, and the
  hold margin at the fast corner +0.075 ns, on a memory's data input in
  buffer B. Release 1.2 kept +0.509 and +0.077 ns.
- J3 of the design review: forward jumps of B's X correction cost one skip
  for each grid pitch, so a very large correction can push a profile past
  1,100 cycles. The ECO revision's step bound limits each jump.
- J4 of the design review: one outlier column far above its neighbours makes
  about 68 grid points invalid on that camera. The revision ``pfu_outlier``
  carries the fix but misses setup (above).
- K2 and K12 of the review of the spare-cell plan: a later fix should be
  synthesized into both pools' types, since the general pool holds drive-1
  types only; and no spare antenna diode exists, so an antenna fault on a
  rewired net can only be mended by a change of layer.
- Mutants 2, 29 and 93 survive. Each was run beside the unchanged design over
  every bench run and changed no output in any cycle, so no test can catch
  them (``runs/mutants.rst``).
- The block is about 14,000 cells over the estimate of 32,000 as placed
  (46,013 in the final layout, 724 of them spares).
