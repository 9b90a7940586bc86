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
of the RTL (``runs/recovery.rst``). ``make final`` builds it in about four
minutes after synthesis, and the layout of release 1.2 is ``recovery-15``,
signed off in ``signoff-9`` and ``release-6``.

How it was closed
~~~~~~~~~~~~~~~~~

Setup. The slow corner binds. The memories' read data leaves them 6.4 to
6.7 ns after their clock, so every read goes straight into a register beside
the memory, and the memories are hung on the clock tree about 0.5 ns ahead of
those registers (``flow/post_cts.tcl``). After the tree the flow gives the
spare setup slack back as area (``repair_timing -recover_power``), and the
worst path keeps +0.509 ns at the slow corner. The estimator's correction
update is the deepest logic path. A bound of 6.01 ns in the layout's
constraints (``constraints/pfu_flow.sdc``) keeps 2.5 ns of it for the ECO's
clamp, and ``make check-eco-reserve`` reads 3.331 ns on the signed-off base.
The bound also covers the X step register that ends scan chain 4, so the
flow's own last report shows a miss on the path to ``scan_out[4]``, which
sign-off, with scan outputs timed in shift mode, does not have.

Hold into the memories. The memories need 0.9 to 1.04 ns of hold on address,
data and mask pins at the slow corner. The 0.5 ns advance of their clock
covers most of it, and the flow repairs the rest with a hold margin of 0.1 ns
at the memories' pins and 0.05 ns elsewhere.

Clock tree. Leaves carry at most 8 sinks within 90 um, built from buffers only
and aimed at 0.12 ns of slew so that the routed tree stays under the 0.15 ns
limit. Leaf gates of five to eight flip-flops, or of flip-flops far apart, get
a drive-4 buffer behind them, and the five root gates a drive-8 buffer
(``flow/pre_cts.tcl``). A leaf gate over 150 um from the centre of its
flip-flops is first moved there, since a gate left by its enable logic, across
a memory, took the tree's wire to 191 ps. Each tree buffer that drives a
memory's clock tap gets drive 8 (``flow/post_cts.tcl``). Insertion is
2.105 ns at the slow corner and the worst clock-pin slew 136.2 ps
(``checks-9``).

Power grid. The rails reach vertical TopMetal1 straps through via stacks, and
Metal5 straps tie each memory's Metal4 supply pins to them. The static drop is
judged at full load, over the workload's busy window (61.1 mW at the slow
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
     - +0.509 ns (1.1: +0.530)
     - +2.180 ns (+2.096)
     - +2.815 ns (+2.768)
     - +5.953 ns, slow (+4.880)
   * - Hold
     - +0.245 ns (+0.229)
     - +0.146 ns (+0.129)
     - +0.077 ns (+0.067)
     - +0.077 ns, fast (+0.090)
   * - Output setup
     - +1.164 ns (+0.829)
     - +2.322 ns (+2.118)
     - +2.941 ns (+2.829)
     - +16.44 ns, slow (+18.09)
   * - Recovery, removal
     - +6.46, +0.84 ns (+5.98, +1.01)
     - +7.24, +0.49 ns (+6.94, +0.59)
     - +7.66, +0.30 ns (+7.46, +0.36)
     - +1.26 ns removal, slow (+1.69)

Release 1.2's figures are from ``signoff-9`` and ``release-6``, and
release 1.1's, in brackets, from ``signoff-7``. The first round of recovery
spent 0.4 ns of setup slack at the slow corner, and the second gave most of
it back. Port skew at the port registers is 0.108 ns on ``clk`` at the slow
corner (limit 0.5 ns), the worst pin slew is 0.525 ns on a coefficient
memory's address pin (limit 0.595 ns) and the static drop 0.11% on VDD and 0.11% on VSS (limit
3%). The hold margin at the fast corner is small, 0.077 ns, and any change
near the memories needs the hold repair again.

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
script on the routed base: ``make eco``. On the base of release 1.2 it adds
194 cells and moves none, and the eight new registers take clock leaves and
chain places of flip-flops on ungated ``clk`` leaves nearest the estimator,
as many to a leaf as its buffer can drive within the slew limit, each set
on a free run of sites beside a flip-flop of its leaf. Few ungated leaves
are left near the estimator, so the registers sit by the register bank and
camera B's front end (``runs/eco.rst``).

The clamp sits between the X step register and the correction adder, so it
lives on the reserve that the base keeps there, 3.331 ns in release 1.2. In
the ECO layout the paths from the X step register keep 1.196 ns and those
from the bound registers 0.971 ns (``make check-eco-reserve`` on the ECO's
sign-off with the reserve set to 0, the second with the bound registers as
its start points). The first ECO on release 1.0's base,
with 2.38 ns kept, missed by 0.79 ns until the bound registers moved next to
the estimator (``runs/eco.rst``). Timing, clock tree, grid and routing are
otherwise the base's.

.. list-table::
   :header-rows: 1

   * - Check
     - Slow, func
     - Typical, func
     - Fast, func
     - Worst, shift
   * - Setup
     - +0.509 ns (1.1: +0.386)
     - +2.184 ns (+2.099)
     - +2.817 ns (+2.770)
     - +5.952 ns, slow (+4.805)
   * - Hold
     - +0.245 ns (+0.229)
     - +0.146 ns (+0.129)
     - +0.077 ns (+0.067)
     - +0.078 ns, fast (+0.091)
   * - Output setup
     - +1.091 ns (+0.826)
     - +2.292 ns (+2.116)
     - +2.939 ns (+2.828)
     - +16.23 ns, slow (+17.68)

Release 1.2's figures are from the ECO's sign-off in ``signoff-9`` and
``release-6``, release 1.1's from ``release-1`` to ``release-3``. The worst
setup path is the base's.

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
  ``views-2``, ``release-3`` and ``release-6``, ``runs/views.rst``). With
  another input driver the views of release 1.2 read up to 19.4 ps
  optimistic at the register port, at the slow corner (run ``release-6``;
  24 ps on the first round's base in ``release-4``), and :doc:`integration`
  gives the margin of 25 ps.

Open items
----------

- J3 of the design review: forward jumps of B's X correction cost one skip
  for each grid pitch, so a very large correction can push a profile past
  1,100 cycles. The ECO revision's step bound limits each jump.
- J4 of the design review: one outlier column far above its neighbours makes
  about 68 grid points invalid on that camera.
- One mutant of the control draw survives: the resampler's refresh of its
  third queue slot (``stored_matches[2]`` stuck at 0 in camera B). The bench
  is locked for release 1.2, so no case was added for it.
- The resampler's queue change was proved equal to the previous resampler
  by a unit-level miter, with the point buffer's read latency of three edges
  assumed. The miter ran once outside the repository, so only the bench and
  sign-off's netlist proof can be run again from here
  (``runs/recovery.rst``).
- The block is about 13,000 cells over the estimate of 32,000 as placed
  (45,155 in the final layout, ``runs/recovery.rst``).
