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
1,595.16 um). ``make final`` builds it in about two minutes of layout after
synthesis, and the run that signed it off is ``signoff-7`` on ``layout-7``.

How it was closed
~~~~~~~~~~~~~~~~~

Setup. The slow corner binds. The memories' read data leaves them 6.4 to
6.7 ns after their clock, so every read goes straight into a register beside
the memory, and the memories are hung on the clock tree about 0.5 ns ahead of
those registers (``flow/post_cts.tcl``). The worst path is still a read into
its capture register (+0.530 ns). The estimator's correction update is the
deepest logic path; it keeps 2.38 ns from the X step register, against the
2.5 ns planned as a reserve for the ECO (see below).

Hold into the memories. The memories need 0.9 to 1.04 ns of hold on address,
data and mask pins at the slow corner. The 0.5 ns advance of their clock
covers most of it, and the flow repairs the rest with a hold margin of
0.1 ns. 130 hold buffers sit on memory pins.

Clock tree. Leaves carry at most 8 sinks within 60 um, built from buffers only
and aimed at 0.11 ns of slew so that the routed tree stays under the 0.15 ns
limit. Root and wide leaf gates, which have drive strength 1, get a buffer
behind them (``flow/pre_cts.tcl``). Insertion is 2.27 ns at the slow corner
and the worst clock-pin slew 118.8 ps (``checks-7``).

Power grid. The rails reach vertical TopMetal1 straps through via stacks, and
Metal5 straps tie each memory's Metal4 supply pins to them. The static drop is
judged at full load, over the workload's busy window (68.3 mW at the slow
corner), with the chip's feed points every 200 um on each strap.

Routing. Signals use Metal2 to Metal5. The router ended with no violation,
and sign-off's DRC (without the kit's extra rules) found no marker.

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
     - +0.530 ns
     - +2.096 ns
     - +2.768 ns
     - +4.880 ns (slow)
   * - Hold
     - +0.229 ns
     - +0.129 ns
     - +0.067 ns
     - +0.090 ns (fast)
   * - Output setup
     - +0.829 ns
     - +2.118 ns
     - +2.829 ns
     - +18.09 ns (slow)
   * - Recovery, removal
     - +5.98, +1.01 ns
     - +6.94, +0.59 ns
     - +7.46, +0.36 ns
     - +1.69 ns removal (slow)

All from ``signoff-7``, and the same in ``release-1`` to ``release-3``, whose
base layout is byte for byte the same. Port skew at the port registers is
0.091 ns on ``clk`` at the slow corner (limit 0.5 ns), the worst pin slew is
0.334 ns (limit 0.595 ns) and the static drop 0.12% on VDD and 0.13% on VSS (limit
3%). The hold margin at the fast corner is small, 0.067 ns on a memory
address pin, and any change near the memories needs the hold repair again.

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

The ECO revision adds ``STEP_BOUND`` and the X step clamp (:doc:`eco`) as a
script on the routed base: ``make eco``. It adds 194 cells and moves none,
and the eight new registers take clock leaves and chain places of flip-flops
on ungated ``clk`` leaves beside the estimator, as many to a leaf as its
buffer can drive within the slew limit.

The clamp sits between the X step register and the correction adder, so it
lives on the 2.38 ns that the base keeps there. Placed as in the first ECO,
with the bound registers on register bank leaves 440 um away and the patch
mapped for 1.6 ns, the path missed by 0.79 ns. It closed with the registers
beside the estimator as drive-2 flip-flops and the patch mapped for 1.0 ns
without drive-1 cells (``runs/eco.rst``). Timing, clock tree, grid and
routing are otherwise the base's. The bound registers' leaves now carry up to
5 sinks, and the worst clock-pin slew of the ECO layout, 133.9 ps at the slow
corner, is on one of them.

.. list-table::
   :header-rows: 1

   * - Check
     - Slow, func
     - Typical, func
     - Fast, func
     - Worst, shift
   * - Setup
     - +0.386 ns
     - +2.099 ns
     - +2.770 ns
     - +4.805 ns (slow)
   * - Hold
     - +0.229 ns
     - +0.129 ns
     - +0.067 ns
     - +0.091 ns (fast)
   * - Output setup
     - +0.826 ns
     - +2.116 ns
     - +2.828 ns
     - +17.68 ns (slow)

All from the ECO's sign-off in ``release-1``. ``release-2`` and
``release-3`` gave the same recorded figures. The worst setup path is the new
one, from a bound register through the clamp into the X history.

What was not run or is estimated
--------------------------------

- The kit's extra DRC rules are left out of every sign-off run, as at a
  release of this size. One run with them on the previous base layout is
  recorded in ``runs/full_drc.rst``.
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
  ``views-2`` and ``release-3``, ``runs/views.rst``). With another input
  driver they read up to 17 ps optimistic at the register port and scan
  inputs, at the typical corner (run ``views-drivers-1``), and
  :doc:`integration` gives the margin of 20 ps.

Open items
----------

- J3 of the design review: forward jumps of B's X correction cost one skip
  for each grid pitch, so a very large correction can push a profile past
  1,100 cycles. The ECO revision's step bound limits each jump.
- J4 of the design review: one outlier column far above its neighbours makes
  about 68 grid points invalid on that camera.
- The correction update keeps 2.38 ns in the base against the 2.5 ns planned
  for the ECO, a near miss. The ECO closed anyway (see above).
- The block is about 15,200 cells over the estimate of 32,000 as placed
  (47,176 placed, 49,668 in the final layout, ``runs/cell_classes.rst``).
