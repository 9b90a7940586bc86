Step bound ECO
==============

Run ``eco-1`` applied the step bound of :doc:`../doc/eco` to the routed base
of ``make final``, the layout that sign-off run ``signoff-3`` passed, with
``make eco``, and signed it off with ``signoff/pfu_eco.toml``. The patched RTL passed the model tests and all 12
bench runs in the copy (``make eco-source``) before the layout was touched.

Patch
-----

The first attempt synthesized the patch logic for area, with no timing. The
clamp came out as a ripple comparison, and the final report of the flow
showed the X update path 2.69 ns short:

.. code-block:: text

   Startpoint: u_estimator.step_x[1]$_DFFE_PP_
   Endpoint: u_resampler_b.pending_x[1][9]$_SDFFE_PP0P_
   ...
   u_eco_step_bound.146/Y (sg13g2_nor4_1)     0.60    6.30 ^
   ...
                                             -2.69   slack (VIOLATED)

The patch is now synthesized against a virtual clock of 1.6 ns, which gives
137 cells and about 1.8 ns from input to output, against 115 cells and 5.4 ns
before. With the eight registers and one tie cell, the ECO adds 146 cells and
moves none.

A second fault showed at sign-off. The eight new registers had been named
``step_bound[N]`` with plain brackets, while every base name escapes them, so
extraction could not match their pins and 41 nets (the new registers' clock
leaves, scan enables, chain links and data) had partial parasitics. The script
now names them as the base does, and the parasitics check passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Cells added, moved, removed (logic)
     -
     - 146, 0, 0
   * - Fill cells removed under new cells, added in gaps
     -
     - 508, 53
   * - Nets routed again (sign-off figure)
     -
     - 255
   * - Detailed route violations after iterations 1 to 4
     -
     - 63, 6, 0, 0
   * - Setup WNS, slow corner, sign-off (ns)
     - 0.811
     - 0.287
   * - Hold WNS, fast corner, sign-off (ns)
     - 0.091
     - 0.091
   * - Design area, cells and macros (um²)
     - 1,988,294
     - 1,990,020
   * - Flip-flops on the scan chains
     - 5,368
     - 5,376

The new worst setup path starts at ``u_register_bank.step_bound[4]`` and ends
at ``u_resampler_b.pending_x[1][9]``. The registers sit beside the register
bank flip-flops whose clock leaves they share, so the bound crosses from the
register bank to the clamp beside the estimator in the same cycle as the
step.

Sign-off
--------

The whole run of ``signoff run signoff/pfu_eco.toml`` took 36 minutes. Every
check passed but record, which has no row for ``pfu_eco`` in
``runs/signoff.csv`` yet and is listed in ``signoff/pending``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 621 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  lvs          11 of 11 items passed, 1850 s
   PASS  drc          3 of 3 items passed, 2106 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pfu_eco: run once with --record, and commit it
   SIGNOFF FAIL pfu_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Run ``eco-2`` repeated the whole run with ``--record``. It wrote the 20 main
figures of ``pfu_eco`` to ``runs/signoff.csv`` and passed the same 30 checks,
and its record check then failed only because the pending row for the missing
figures no longer covered a failure:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row pfu_eco:record: remove the row
   SIGNOFF FAIL pfu_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

With the row removed, run ``eco-3`` repeated the whole run and ended in
SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 404 s
   PASS  drc          3 of 3 items passed, 1474 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pfu_eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check counted 146 cells added and none moved, removed or resized,
and 255 nets routed again. Only the eight new registers are exceptions, to
the clock tree. The ECO's own goal of at most 300 added or moved cells reads
146, and failed as it must when the bound was set to 100 in a scratch copy of
the configuration. Power on the workload rose from 6.27 to 6.33 mW.

The ECO's final netlist is also proved equal to the patched RTL by
``make eco-equiv`` in about one minute. The base's netlist against the
patched RTL fails there (the equivalence check exits with 1), as it must. ``make eco-scan-shift``
shifts through all eight chains of the ECO netlist and catches a cut link.

Not checked
-----------

The kit's extra DRC rules and density were left out, as in the base's runs.
The ECO uses the base's feed points, because the power grid is unchanged.
Runs of ``make eco`` from a clean checkout have not been timed as part of
``make signoff``.

The ECO on the packed-buffer base
---------------------------------

The base was rebuilt with the packed point buffer (``layout-7``, run
``signoff-7``), so the ECO was applied again. The patches applied with small
offsets; the bench's own ``cases_dir`` plusarg replaced the patch's
``case_root``, and the bound's reset value became 6, 1/8 column at camera B's
reset pitch (see :doc:`../doc/eco`). In the patched copy the model tests
passed (46, with 9 workload steps bounded to 6) and all twelve bench runs
passed.

The first ECO layouts (``eco-4``) missed setup on the X update path, from a
bound register through the clamp into the correction adder:

.. code-block:: text

   Startpoint: u_register_bank.step_bound[2]$_SDFFE_PP1P_
   Endpoint: u_estimator.history_x[0][8]$_SDFFE_PP0P_
      2.08 ^ u_register_bank.step_bound[2]$_SDFFE_PP1P_/CLK
      2.62 ^ u_register_bank.step_bound[2]$_SDFFE_PP1P_/Q
      5.67 ^ u_eco_step_bound.cell229/Y (sg13g2_o21ai_1)
     10.51   data arrival time
     -0.79   slack (VIOLATED)

The base keeps 2.38 ns on that path from the X step register, a little less
than the 2.5 ns planned. The clamp took 3.05 ns once placed, because the bound
registers sat on register bank leaves in the north band, 440 um from the
estimator, the patch's drive-1 cells drove long wires, and those leaves'
clock arrived 0.3 ns after the capture register's. Repair of the new cells
alone, with every base cell held, was tried and gained nothing by its own
estimate. The changes that were kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Setup, flow's report
     - Setup, sign-off
   * - First ECO on the new base
     - -0.79 ns
     - not run
   * - Patch without drive-1 cells, mapped for 1.2 ns
     - +0.07 ns
     - -0.136 ns (``eco-6``, whole run)
   * - Bound registers on ungated leaves nearest the estimator, drive-2
     - +0.21 ns
     - +0.005 ns (slack only)
   * - Patch mapped for 1.0 ns
     - +0.50 ns
     - +0.392 ns (slack only)
   * - No more bound registers on a leaf than its buffer drives
     - +0.48 ns
     - +0.386 ns (slack only)

Mapped for 1.0 ns, the synthesis of the patch missed its own clock by more
and gave a smaller and faster netlist, 185 cells, than for 1.2 ns. The ECO
now adds 194 cells and moves none. With three bound registers on one
drive-2 leaf buffer the own clock-tree check found 151.2 ps of slew at the
slow corner (limit 150), and with two on a drive-1 leaf 221.4 ps, so a leaf
now takes none behind drive 1, two behind drive 2 and four behind drive 4 or
more. The eight registers share three clock leaves beside the estimator
(``clknet_leaf_64_clk``, ``clknet_leaf_62_clk``, ``clknet_leaf_53_clk``),
entering the chains of ``u_register_bank.profile_count[13]``,
``back_end_enable`` and ``u_register_bank.profile_count[12]``, and the
worst clock-pin slew is 133.9 ps. ``make eco-equiv`` proved the final
netlist equal to the patched RTL. The correction update's reserve in the
base, 2.38 ns against 2.5 ns, stays a near miss; the ECO closed with it.

Release 1.2
-----------

On the base of release 1.2 (layout ``recovery-7``) the script needed four
changes before the ECO layout passed its checks again. The fewer ungated
leaves near the estimator now lie by the register bank and both cameras'
input stages.

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Change
   * - The layout database refused to connect a new register's scan
       enable
     - The leaves of the new scan enable tree are kept from repair
     - A kept net is opened for the moment of the connection
   * - Sign-off's fanout check: 9 loads on the core reset's root
     - The nearest net of the reset tree was its root, with 8 loads
     - The reset comes from the nearest net with room for the patch's pins
   * - Own clock tree check: 212 ps, then 176 ps at the slow corner
     - One more sink on a drive-2 leaf, then a register that the
       legalizer set 398 um off its drive-4 leaf
     - No new register behind drive 2; each register is set on a free run
       of sites beside its neighbour, one to a neighbour
   * - Own scan shift check: chains traced from the ECO layout held 1,498
       flip-flops
     - Repair had put pairs of inverters on chain links, and on the X step
       registers' outputs, so the trace and the split of those registers
       lost the scan path
     - Both follow buffers and pairs of inverters, and the trace goes on
       from copies that repair made of a flip-flop

On ``recovery-7`` the ECO adds 194 cells and moves none. Its worst clock-pin
slew is 129.2 ps, and all 5,623 flip-flops are on the eight chains.

The second round of recovery took registers out of the RTL, and the base of
release 1.2 became ``recovery-15``. Two more changes to the script followed:

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Change
   * - Only two places for the eight bound registers (``recovery-11``)
     - The ungated leaves of drive 4 and more now drive clock gates, not
       flip-flops
     - A drive-2 leaf of up to three sinks takes one register, since the
       tree itself builds drive-2 leaves of four; leaves of drive 4 and more
       are still taken first. Each candidate's run of sites is reserved as it
       is chosen, because a place chosen without that was later found
       without room
   * - Own scan shift check: chain 4 gave neither its pattern nor a shifted
       copy of it (``recovery-14``)
     - An X step register ends chain 4, and the split of the step registers
       left the chain's output buffer on the clamp's result
     - The chain's output buffer moves to the register's own output with the
       next scan inputs

On ``recovery-14`` all eight registers went to drive-2 leaves of two or
three sinks, by the register bank, the input stages and the output stage, and
with the output buffer moved every chain shifted. On ``recovery-15`` all
eight went to drive-4 leaves by the register bank and camera B's front end.

.. code-block:: text

   ECO: step_bound[0] on clknet_leaf_55_clk (5 sinks), ahead of u_register_bank.max_slope\[7\]$_SDFFE_PP1P_
   ECO: done, 194 cells added, 784 fill cells removed, 261 nets routed again

The ECO's own utilization band follows the new base's final 52.75%.

Release 1.3: the ECO in metal alone
-----------------------------------

Release 1.3 makes the step bound ECO again on the spare cells of its base
(``runs/spares.rst``), so that the ECO revision reuses every base-layer mask.
``make eco`` synthesizes the patch into the types of the step bound pool,
maps it onto free spares, rewires them on the routed base, routes the
touched nets again and runs the repair stage (:doc:`../doc/eco`). The ECO
layouts, each on the base of the same number:

.. list-table::
   :header-rows: 1

   * - ECO layout
     - Seen
     - Change that followed
   * - ``spare-eco-1``
     - Stopped at FLW-307: the patch, kept to the pool's types, took 5
       ``mux2_2`` and the pool had 2 (K1)
     - The pool is sized from the patch synthesized into its types too
   * - ``spare-eco-2``
     - All 183 patch cells mapped. The ECO's chain trace found 665
       flip-flops on chain 1 (K4), and its report showed -1.21 ns against
       the reserve bound that the patch spends (K5)
     - Trace to a depth of 12; the ECO's report drops the bound
   * - ``spare-eco-3``
     - Sign-off FAIL: ``spare_bound_232/Q`` drove 9 loads (K3), and the base
       missed setup by 2 ps (K11)
     - Nets over 8 loads are split by a spare buffer
   * - ``spare-eco-4``
     - Sign-off FAIL only on the base's memory output at 72.02 fF (K10)
     - The base keeps loads 20% under the capacitance limits
   * - ``spare-eco-5``
     - Sign-off PASS
     -

The patch was synthesized with every type outside the pool barred. Against
release 1.2's patch it has 175 cells in place of 185, with five ``mux2_2``
in place of one and no ``nor3_2``. With the eight bound registers that is
183 spares, and one more buffer splits the bound register that drives nine
loads: 184 spares used of 724, all from the step bound pool.

.. list-table::
   :header-rows: 1

   * - Type
     - Used
     - In the pool
   * - ``a21o_2``
     - 25
     - 29
   * - ``a21oi_2``
     - 20
     - 27
   * - ``and2_2``
     - 21
     - 28
   * - ``and3_2``
     - 10
     - 11
   * - ``buf_2``
     - 3
     - 4
   * - ``buf_4``
     - 1 (fanout split)
     - 2
   * - ``inv_2``
     - 21
     - 25
   * - ``inv_4``
     - 1
     - 5
   * - ``mux2_2``
     - 5
     - 6
   * - ``nand2_2``
     - 25
     - 28
   * - ``nand2b_2``
     - 5
     - 10
   * - ``nor2_2``
     - 19
     - 21
   * - ``nor2b_2``
     - 7
     - 10
   * - ``or2_2``
     - 9
     - 10
   * - ``or3_2``
     - 2
     - 5
   * - ``or4_2``
     - 2
     - 3
   * - ``sdfrbpq_2`` (bound registers)
     - 8
     - 9

The weighted wire length of the patch's nets fell from 49,088 um after the
first match to 39,921 um after the swaps. The repair stage inserted no delay
cell. Its own timing, with extracted wires, gave 1.189 ns of setup through
the patch at the slow corner and 0.173 ns of hold at the fast corner. A
scratch run of the stage with a hold margin of 0.25 ns put spare delay cells
in front of seven endpoints and routed them, which shows the repair path.

Sign-off of ``spare-eco-5`` (``signoff-eco-13``, with ``--record``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 588 s
   PASS  electrical   19 of 19 items passed, 328 s
   PASS  slack        42 of 42 items passed, 337 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS pfu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (placement ECO)
     - Release 1.3 (spares)
   * - Cells added, moved, resized
     - 194, 0, 0
     - 0, 0, 0
   * - Spares used
     -
     - 184 of 724
   * - Frozen items
     - placement, clock tree (8 new sinks excepted), pins, outline
     - base layers, clock tree, pins, pin order, outline, no exception
   * - Nets routed again (sign-off figure)
     - 310
     - 302
   * - Setup at the slow corner, sign-off (ns)
     - +0.509
     - +0.028 (the base's path)
   * - Hold at the fast corner, sign-off (ns)
     - +0.077
     - +0.058 (the base's path)
   * - Standard-cell area (um²)
     - 717,690
     - 722,231, the base's

The worst setup and hold paths of the ECO are the base's own. Through the
patch, ``make report-patch-paths`` times the signed-off netlist and
parasitics of ``signoff-eco-13`` at the slow corner for setup and at the fast
corner for hold:

.. code-block:: text

   Startpoint: spare_bound_231 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_estimator.history_x[0][10]$_SDFFE_PP0P_
               1.056   slack (MET)
   Startpoint: spare_bound_227 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_estimator.min_points_copy[0]$_DFFE_PP_
               0.158   slack (MET)

The setup path runs from the bound register of bit 0 through 13 spares of
the clamp into the correction adder. The hold path is the chain link from
the bound register of bit 3 to the next flip-flop of its chain (the ECO log
names each bit's register). The correction update kept 3.352 ns in the base
(``make check-eco-reserve``), and from the X step registers the clamp built
from spares in their fixed places left 1.199 ns of it. An earlier version
of this record named bits 6 and 2, and read the 1.056 ns from a bound
register as what the clamp left of the reserve.

The GDS of the
ECO differs from the base's only in metal and vias
(``make report-eco-layers``):

.. code-block:: text

   layer_diff: 901341 and 902245 instances, 0 standard cell or macro instances differ
   layer_diff: 10/0 Metal2     224062 shapes, 961 removed, 1167 added, changed
   layer_diff: 30/0 Metal3     136027 shapes, 339 removed, 772 added, changed
   layer_diff: 50/0 Metal4      34009 shapes, 178 removed, 429 added, changed
   layer_diff: 67/0 Metal5      20128 shapes, 40 removed, 82 added, changed

The via instances that differ draw Via1 to Via4 with their Metal1 to Metal5
pads. No shape of Metal1 routing, TopMetal1 or any front-end layer changed.

Sign-off's equiv check proves the ECO's final netlist equal to the patched
RTL's synthesized netlist, and its rtl check matches it to the patched RTL,
with 440 of 17,898 compare points (multiplier products) resting on 20,000
random cycles. The project's own proof, ``make eco-equiv``, gave no answer
within its budget of 30 minutes (exit 2). The proof pairs registers through
the intermediate netlists of the patched synthesis, and 229 clock gates of
the ECO netlist and 27 registers of the reference (``u_estimator.quotient``
bits among them) found no partner. Giving the spare bound registers the
names that synthesis gave those registers (``flow/eco/name_registers.py``)
did not change that. The placement ECO of release 1.2, whose registers took
the synthesized names, had passed this proof on ``layout-7``, the base of
releases 1.0 and 1.1, and
was not run again on the base of release 1.2, so whether the spares alone
cause the miss was not found out.

Release 1.5: the ECO on the 125 MHz grade
-----------------------------------------

Release 1.5 wires the same step bound into the routed base of the 125 MHz
grade (``grade-3``, release 1.4), as the configuration ``pfu_125_eco``. The
RTL and test patches are the ECO revision's. The ECO uses the grade's own
spares and is signed off at 8.0 ns against the grade's limits.

Plan
~~~~

The plan below was written before any ECO layout of the grade.

*Timing budget.* The grade keeps 2.915 ns of setup on the correction update
from ``u_estimator.step_x`` (``make check-eco-reserve`` on run
``release-8``), on the path from ``step_x[1]`` to
``u_resampler_b.pending_x[1][6]``. On release 1.3's base the reserve was
3.352 ns at 8.51 ns, and the clamp built from spares left 1.199 ns of it
from the X step registers, so the patch took 2.15 ns in place. The worst
path through the patch, with 1.056 ns, started at a bound register instead.

The grade's spares sit where the base's do (the step bound pool's centre is
at (1248, 540) um in both), but the grade's placement moved the estimator's
end of the path. The X step registers lie a median of 164 um from the pool's
cells (152 um in release 1.3), the ``history_x`` registers about 330 um
(268 um) and the ``pending_x`` registers 346 um (307 um). In the grade, each
of ``step_x[0]`` to ``step_x[7]`` first drives a pair of repair inverters
beside the register, which stay in front of the adder, so eight of the
clamp's twelve outputs run back about 200 um east before they rise about
260 um to the adder. The pool's flip-flops are also clocked 0.04 to 0.07 ns
later than in release 1.3. Taken bit by bit, the estimate is about +0.6 ns
from the X step registers and +0.35 to +0.4 ns from the bound registers, at
sign-off's slow corner.

*Mapping.* Finding K2 left open whether the patch should be synthesized
into the types of both pools. The step bound pool holds 237 cells of 18
types, all of drive 2 or more. The general kits hold 38 each of ``inv_2``,
``inv_4``, ``buf_2``, ``buf_4``, ``dlygate4sd3_1`` and seven drive-1 logic
types (``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``,
``xor2_1``, ``xnor2_1``), plus 9 ``buf_8`` and 22 flip-flops, spread as
kits over every unit. The patch was synthesized alone against virtual clocks
of 0.5 to 1.4 ns, into three sets of types. Each mapping's cells were then
given the nearest free spares of their function in the grade's base (any
drive), and their distances measured from the patch's centre at
(1300, 650) um:

.. list-table::
   :header-rows: 1

   * - Types
     - Clock (ns)
     - Cells
     - Estimate (ns)
     - Short of free spares
     - Over 400 um
   * - Step bound pool (release 1.3's patch)
     - 1.0
     - 175
     - 1.68
     - none
     - 0 (farthest 305 um)
   * - Step bound pool
     - 1.2
     - 169
     - 1.69
     - ``mux2_2`` 8 of 6
     - 0
   * - Step bound pool
     - 0.8
     - 186
     - 1.75
     - ``a21o_2`` 32 of 29, ``and3_2`` 12 of 11
     - 0
   * - Step bound pool
     - 0.5 to 1.4 (others)
     - 261 to 269
     - 1.40 to 1.43
     - 9 to 10 types
     - not placed
   * - Both pools, drive 2 and more
     - 0.6 to 1.0
     - 256 to 283
     - 1.40 to 1.46
     - ``a21o``, ``nor2b``, ``nand2``
     - not placed
   * - Both pools with their drive-1 types
     - 1.2
     - 240
     - 1.40
     - none
     - 30 (farthest 1,087 um)
   * - Both pools with their drive-1 types
     - 1.0
     - 244
     - 1.43
     - ``nor3_2`` 5 of 2
     - 37
   * - The step bound pool's types and the drive-1 types of its functions
     - 0.6 to 1.4
     - 261 to 279
     - 1.40 to 1.44
     - ``nand2`` 79 to 92 of 66
     - 36 to 54

The estimates are synthesis's own, with its model of wires and no spares.
Mapped fast, the patch grows to 240 cells or more, and only the both-pool
mapping for 1.2 ns fits the free cells. It needs 28 ``o21ai_1`` and 11
``xor2_1``/``xnor2_1``, which only the general kits hold, one to a kit, so
30 cells land over 400 um from the patch and reach 1.1 mm. A drive-1 cell
on such a wire takes about 1 ns, four times the 0.28 ns that the faster
mapping gains. The compact mapping of release 1.3 fits the step bound pool
alone, with 62 of its 237 cells left free, and keeps every cell within
305 um.

The grade's ECO therefore takes release 1.3's patch netlist, mapped for
1.0 ns into the step bound pool's types (175 cells, and 8 bound registers).
The layout script still looks for free spares of either pool, matched by
type, so a general kit's ``inv_2``, ``inv_4``, ``buf_2`` or ``buf_4`` serves
where it is nearer. The spares are chosen by place. Each patch cell settles
at the mean place of the pins it connects to and takes the nearest free spare
of its type, and swaps that shorten the nets are kept, with the clamp's
nets, which carry the reserve, counted three times. The bound registers are
the eight pool flip-flops (``sdfrbpq_2``, drive 2) nearest their loads.

The figures of this plan were corrected after its reading (findings M3 and
M7 of the design review).

*Equivalence.* Sign-off's equiv check proves the ECO's final netlist equal to
the patched RTL's netlist, synthesized at 8.0 ns (``make grade-eco-synth``),
and its rtl check matches that netlist to the patched RTL. Both must pass.
The project's own proof, ``make grade-eco-equiv``, runs as well; on release
1.3 it gave no answer within its budget, and its result is recorded as it
comes.

*Hold.* The patch's short paths are the bound registers' own chain links
and the write of the bound from the register bank's held write data. In
release 1.3 the worst hold through the patch was +0.158 ns, on a chain link.
The repair stage times every path through the used spares at the fast
corner with extracted wires, stops on less than 0.25 ns of setup through
the patch (0.1 ns in release 1.3, whose patch path read 0.133 ns worse at
sign-off than in the stage), and puts a free spare delay cell
(``dlygate4sd3_1``, 2 in the pool and 38 in the general kits) in front of
each endpoint that misses by the hold margin of 0.03 ns. ``make
report-patch-paths`` then reports the worst hold path through the patch on
sign-off's netlist and parasitics at the fast corner.

*Clock leaves and chains.* The nine pool flip-flops of the grade already sit
on ungated leaves of ``clk`` (four on ``clknet_leaf_31_clk``, three on
``clknet_leaf_29_clk``, two on ``clknet_leaf_39_clk``) and are links of the
clk chains, stitched by place. The eight that become bound registers keep
their clock pins, scan inputs and outputs, so no leaf gains a sink and every
chain keeps its order and length (726 or 727 flip-flops on the seven clk
chains, 89 on the reg_clk chain). The bound is taken from the register's Q,
which stays the chain link, and a Q with more than eight loads is split by a
free spare buffer with the link left on the register (K3). The ECO's scan
check traces every chain of the final netlist from its port and shifts a
pattern through it (``make grade-eco-checks``).

*Antennas.* No spare diode exists (K12). The global router of the ECO
script already bridges a violating net to a higher layer while it routes
the touched nets. The repair stage checks the antennas of the routed patch
and stops on any violation, and sign-off's antenna check passes or fails
each ECO layout. A violation would be mended by a change of layer: the net's wires
are taken off and it is routed again with a bridge to a higher metal next to
the gate, by the router's antenna repair with bridges alone (no diode or
cell), and both checks run again.

*Checks.* ``pfu_125_eco`` freezes the base layers, the clock tree, the pins,
their order and the outline of the grade's signed-off base, with no cell
added, moved or resized. The project's own checks hold the ECO to at most
300 used spares, a GDS that differs from the base in Metal1 to Metal5 and
Via1 to Via4 alone, every flip-flop on a chain, clock insertion of at most
3.0 ns and clock-pin slew of at most 150 ps, IR drop within 3% a rail,
idle power of at most 15% of full load, busy power of at most 44.6 mW
typical and 43.9 mW slow, and 750,000 um2 of cell area.

ECO layouts
~~~~~~~~~~~

``make grade-eco`` took under a minute for each layout: the patch is mapped,
wired, routed and repaired on the grade's routed base, and the flow's final
report and GDS merge follow.

.. list-table::
   :header-rows: 1

   * - ECO layout
     - Change
     - Patch setup, slow (ns)
     - Patch hold, fast (ns)
     - Spares used
     - Layers changed
   * - ``grade-eco-1``
     - The plan's patch and scripts
     - +0.531
     - +0.177
     - 184 of 724
     - Metal1 to Metal5, Via1 to Via4

The patch slacks are sign-off's own netlist and parasitics timed by ``make
grade-eco-report-patch-paths``. The first own checks of ``grade-eco-1``
failed on utilization, 53.15% against a band of 52.25 to 52.29% taken from
the grade's figure after placement (finding M1). The band is now the grade's
final figure, and the layout is unchanged.

The script put the eight bound registers on four flip-flops of
``clknet_leaf_31_clk``, three of ``clknet_leaf_29_clk`` and one of
``clknet_leaf_39_clk``, and split the bound register of bit 5, which took
nine loads, with a buffer of the general kit ``spare_general_24``:

.. code-block:: text

   ECO: 183 cells mapped to spares, weighted patch nets 62532 um after matching, 42764 um after swaps
   ECO: spare_bound_232_q split, 2 loads behind spare_general_24_10
   ECO: done, 184 spares used, 303 nets routed again
   ECO repair: 0 spare delay cells inserted for hold
   ECO repair: worst max slack through the patch at the slow corner 0.669 ns, from spare_bound_230/Q to u_estimator.history_x[0][7]$_SDFFE_PP0P_/D
   ECO repair: worst min slack through the patch at the fast corner 0.172 ns, from spare_bound_224/Q to u_register_bank.profile_count[4]$_SDFFE_PP0P_/SCD
   ECO repair: 0 antenna violations

The worst setup path through the patch starts at the bound register of bit
4 (``spare_bound_230``, on ``clknet_leaf_39_clk`` beside the estimator) and
ends in the correction history. The twelve worst endpoints lie within
0.531 and 0.570 ns, all from that register. From the X step registers the
patch leaves more than 0.57 ns. The repair stage's own figure was 0.138 ns
better than sign-off's, as the 0.133 ns gap of release 1.3 led the plan to
expect (finding M2). The worst hold path through the patch is a bound
register's chain link:

.. code-block:: text

   patch-paths: max slack 0.531 ns from spare_bound_230/Q to u_estimator.history_x[0][7]$_SDFFE_PP0P_/D
   patch-paths: max slack 0.564 ns from spare_bound_230/Q to u_resampler_b.pending_x[1][6]$_SDFFE_PP0P_/D
   patch-paths: min slack 0.177 ns from spare_bound_224/Q to u_register_bank.profile_count[4]$_SDFFE_PP0P_/SCD
   patch-paths: min slack 0.281 ns from u_register_bank.taken_wdata[7]$_DFFE_PP_/Q to spare_bound_225/D

The estimate of the plan was +0.35 to +0.4 ns from the bound registers, so
the layout came out about 0.15 ns better. No second attempt was needed.

Own checks of ``grade-eco-1`` (``make grade-eco-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Grade's base (``grade-3``)
     - ``grade-eco-1``
   * - Spares used
     - at most 300
     - 0
     - 184, 8 of them flip-flops
   * - Layers changed against the base
     - Metal1 to Metal5, Via1 to Via4
     -
     - Metal1 to Metal5, Via1 to Via4 (0 cell instances differ)
   * - Flip-flops on the scan chains
     - all
     - 5,173 on 8 chains
     - 5,173 on 8 chains
   * - Clock insertion, slow corner
     - 3.0 ns
     - 2.065 ns
     - 2.070 ns
   * - Clock-pin slew
     - 150 ps
     - 144.1 ps
     - 144.1 ps
   * - Idle power over full load, typical
     - 15%
     - 7.0%
     - 7.0%
   * - Busy power, typical
     - 44.6 mW
     - 41.81 mW
     - 41.82 mW
   * - Busy power, slow
     - 43.9 mW
     - 34.25 mW
     - 34.26 mW
   * - Utilization of the final layout
     - the base's
     - 53.15%
     - 53.15%

The four-state run of the patched RTL (``XCHECK PASS``), the scan shift
through all eight chains and the cut link caught, and the layer check seen
failing with Metal4 and Metal5 barred, all ran in the same target.

Bench, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the patched copy at 8.0 ns (``make grade-eco-source``) the 54 model tests
and all twelve bench runs passed, the cycle-exact comparison with the model
included. The settings run replays the two cases of the bound:

.. code-block:: text

   step bound: STEP_BOUND 6, the model clamps the X step of 56 of 256 solved windows
   step bound: STEP_BOUND 2 12, the model clamps the X step of 30 of 192 solved windows
   step bound: the write lands at edge 2219, and window 72 is the first to take it

The same runs passed at 8.51 ns. With the clamp taken out of the patched RTL,
in a scratch copy, ``step_bound`` gave 940 mismatches and
``step_bound_write`` 509, and with the bound read one edge late
``step_bound_write`` gave 48. Setting a case's clamp count to 0 failed the
run on the bench's own check.

Writing the second case showed that the patched model read ``STEP_BOUND``
one edge before the RTL, at edge +9 of the window rather than +10, where
the correction is formed. No case had written the bound at that edge, so no
run had shown it. The model now forms the correction at the load edge, and
every earlier case regenerates byte for byte.

Release 1.6: the outlier column ECO
-----------------------------------

Release 1.6 adds the revision ``pfu_outlier``, which discards an outlier
column in each camera's point buffer (:doc:`../doc/eco`, Outlier column ECO),
as an ECO on the 117.5 MHz base's routed database. Its RTL and test changes
are the patches in ``eco/outlier``.

Plan
~~~~

The plan below was written before the first ECO layout that make records
(``outlier-1``). Its placement and timing figures come from trial runs of
the patch stage alone on the base (``flow/eco/outlier.tcl`` on
``build/flow/results/pfu/base/6_final.odb``), each timed after routing
with the repair stage's parasitic estimate. No trial went on to repair,
sign-off or a GDS.

*The change.* The base's write stage decides every column in the cycle in
which it arrives. The rule needs, besides L and the entry count, the value
of L from before the latest column (21 bits), the count's two low bits from
before it and the take-back flag, so 24 flip-flops for each camera. The
entry index of the discarded store is still in the bank's entry register,
and its rise in the write data register, so the count and the jump come
from base registers.

*Patch size.* Synthesis of the patched RTL (``make outlier-synth``) gives
the size in the table. The patch logic of one camera alone
(``flow/eco/outlier_patch.sv``) takes 190 cells when synthesized into the
full library and 227 in the general kits' types. Mapped by hand
(``flow/eco/outlier_cells.py``), it takes 124 cells, buffers and ties
included, and ``make outlier-patch-equiv`` proves the netlist equal to the
module.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
   * - Base, synthesis of release 1.5's RTL
     - 39,810
     - 5,172
   * - Patched RTL, synthesis
     - 40,034
     - 5,222
   * - Patch of one camera, by hand
     - 124
     - 24

*Timing.* The base leaves little on the write stage's own registers. From
sign-off's views of release 1.5 (``views-6``), at the slow corner:

.. list-table::
   :header-rows: 1

   * - Endpoint or startpoint
     - Camera A (ns)
     - Camera B (ns)
   * - Data input of L
     - +0.724
     - +0.666
   * - Data input of the entry count
     - +0.637
     - +0.038
   * - Data input of the write registers
     - +1.010
     - +0.097
   * - Data input of the gap mark
     - +1.230
     - +0.980
   * - Paths from L
     - +1.642
     - +1.008
   * - Paths from the entry count
     - +4.218
     - +1.914

Nothing can be added on the count's or the write registers' data inputs of
camera B, and the jump cannot be judged from the column in hand, whose rise
comes later than those inputs. The patch therefore judges the held column
from registered values, and the only late signal it takes is the gap mark's
next value (``mark_next``), which arrives about 8.8 ns after the clock edge.
It puts L back through a multiplexer on L's data input, where 0.67 ns are
left, and the count in the next cycle through a multiplexer on the count's
output, where 1.9 ns are left. The late decision passes one NAND gate, a
buffer and the multiplexer: about 0.8 ns, which the trials met within 0.1 ns
at the slow corner. The comparator of the rise with ``MAX_GAP`` starts at
registers and has until then.

*Way (a), metal only.* The patch needs 2 x 124 gates, 24 flip-flops a camera
and 76 multiplexers a camera, all within about 100 um of the write stage for
the late ones. The base's 31 spare flip-flops are on the core clock and on
``reg_clk``, none on a camera's front clock, and within 500 um of the write
stages there are 57 and 37 spare gates, five of them multiplexers. Way (a)
cannot be built, so no layout was made under it.

*Way (b), the requirements' ECO rule.* New cells go into free sites, the
base placement, macros and clock tree stay, and new flip-flops join clock
leaves and scan chains. The count is the sum of the patch cells, the
flip-flops, four scan enable buffers a camera (every scan enable leaf near
the write stages already drives eight pins), tie cells where the base's ties
have no room, and buffers for ``MAX_GAP``'s long wires, less the free spares
within 150 um that the script takes for gates off the late paths. The
trials added 292 to 297 cells, under the limit of 300, with 14 to 26 spares.
Way (b) is chosen.

*Clock leaves.* Synthesis gated the clocks of L and the count with clock
gates of seven registers each, which have no room. The new registers join
leaves of their camera's front clock gate with no other gate between, on
buffers of drive 4 (up to six pins) or more (up to eight), and each goes
beside its leaf's buffer. The patch's data inputs hold them between
columns, and the equivalence check proves the base's clock gates as
enables.

*Scan chains.* Each new register joins its chain right behind the register
that it follows (the bit of L, the count bit, the gap mark), so the chains
grow by 48 flip-flops to 5,219, and their lengths change by 3 to 21.

*Hold.* The held values are loaded from L's outputs through two gates on
the same clock; the repair stage inserts free spare delay cells where hold
misses at the fast corner, as for the step bound.

*Antennas.* There is no spare antenna diode (K12). The router's antenna
repair is kept, and the repair stage fails on any violation left.

*Equivalence.* Sign-off's ``equiv`` compares the layout with synthesis of
the patched RTL and ``rtl`` with the patched RTL. The project's own proof
(``make outlier-equiv``) runs on the final netlist.

*Trials.* The trial patch stages settled these choices, in this order:

.. list-table::
   :header-rows: 1

   * - Trial finding
     - Choice
   * - The patch cells settled at the mean of their pins, crowded into the
       write stages' dense rows, and the legalizer moved 150 of them by up
       to 325 um
     - Each net pulls with one weight, the cells are steered to the nearest
       40 um bin with a free gap that fits them, and the late cells go first
       (farthest 97 um)
   * - Leaves of the front clock gate on buffers of drive 1 took the new
       registers with 0.56 ns of slew
     - Only leaves on buffers of drive 4 or more, and the register beside
       the buffer
   * - ``MAX_GAP``'s registers drove 1 mm wires to both write stages
     - A spare buffer beside each setting register drives the patch's loads
   * - The discard decision, through two gates and a loaded AND gate, missed
       by 2.4 ns, and ``mark_next`` slowed with four loads
     - One NAND gate takes ``mark_next``, three buffers of drive 8 share the
       multiplexers by place, and the low bits and the flag need no late
       select (an RTL change that keeps the rule)
   * - New tie cells for the new registers' reset pins
     - Base ties with room within 1,200 um serve first
