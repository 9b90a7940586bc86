Clock slew at the slow corner
=============================

Run ``clock-1`` rebuilt the clock tree on the placement that the project's
clock tree check (``make check-clock-tree``) had failed on, which is the flow
of ``layout-1`` with the fixed outline of commit 359e004, and took it to GDS.
That layout had 22 clock pins over the constraints' 150 ps at the slow
corner. On ``clock-1`` the check passes in both modes at all three corners,
with 40 ps to spare at the worst pin.

Cause
-----

The check listed three kinds of pin over the limit:

.. code-block:: text

   mode   corner   pins  worst ps  limit ps  over  worst pin
   func   slow    10014     302.6       150    22  u_buffer_a.u_bank1_even.u_sram/A_CLK
     func slow 302.6 ps u_buffer_a.u_bank1_even.u_sram/A_CLK
     func slow 252.3 ps clkbuf_0__00516_/A
     func slow 252.2 ps u_gate_front_b.u_cg/GCLK

Each SRAM hangs on the register tree at a tap about 0.5 ns ahead of its
registers, and the tap lies high in the tree, far from the SRAM. One
``sg13g2_buf_8`` at the tap drove the whole wire, up to 1,430 um routed
(0.18 pF), and seven SRAM clock pins were over the limit.

The five root gates are ``sg13g2_slgcp_1`` and drove the first buffer of
their tree. The two front-end gates also drove the tap buffers of their
coefficient SRAMs, and their outputs read 195 and 252 ps. The resampler and
back-end gates read 131 to 139 ps.

The tree builder also split the flip-flops of 60 leaf gates into two or three
clusters and drove each cluster from the gate, which broke the rule that a
gate drives four flip-flops at most or one buffer. Two of these gates read
161 and 169 ps. Beyond those, the tree's upper nets were sized close to the
limit on the placement estimate, extraction read them up to 1.32 times
slower, and the worst such pin read 149 ps.

Fix
---

Before the tree (``flow/pre_cts.tcl``), each root gate and each leaf gate
whose flip-flops span more than 48 um gets an ``sg13g2_buf_4`` beside it,
kept from the builder, and the tree is built from that buffer. Those are 5
root gates and 161 leaf gates. The tree is built to 0.11 ns
(``CTS_CLOCK_SLEW`` in ``flow/config.mk``), which leaves room for the
estimate's error, and the constraints' 0.15 ns is read again after it.

After the tree (``flow/post_cts.tcl``), a check confirms that every gate
drives one cell or four flip-flops at most, and none needed a late buffer.
Each SRAM's tap buffer now drives a chain of ``sg13g2_buf_8`` repeaters laid
along the shortest way around the macros, with no segment over 350 um. The
tap search counts these repeaters, and the chain is laid again at every
move. The search also starts from the leaf of the SRAM's own clock, so that
the coefficient SRAMs are no longer held at the root:

.. code-block:: text

   sram clock: u_buffer_a.u_bank1_even.u_sram clocked at 1.596 ns, 0.462 ns ahead of its registers, tap 5 of 8, 2 repeaters over 1030 um
   sram clock: u_calibration_b.u_coeff_even.u_sram clocked at 1.546 ns, 0.511 ns ahead of its registers, tap 6 of 7, 3 repeaters over 1140 um

Thirteen repeaters were laid in all, and every SRAM still takes its clock
from its own front-end gate, behind no register enable gate.

Results
-------

Slews, insertion delay and SRAM leads come from ``make check-clock-tree`` and
its extracted parasitics. Slacks and area are the flow's own, at its final
report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - ``clock-1``
   * - Clock pins over 150 ps (slow, typical, fast)
     - 22, 6, 1
     - 0, 0, 0
   * - Worst clock-pin slew, slow (ps)
     - 302.6
     - 110.2
   * - Worst clock-pin slew, typical (ps)
     - 212.5
     - 74.6
   * - Worst clock-pin slew, fast (ps)
     - 152.9
     - 51.5
   * - Worst on an SRAM clock chain, slow (ps)
     - 302.6
     - 104.2
   * - Worst root gate output, slow (ps)
     - 252.2
     - 53.4
   * - Gates over four flip-flops or one buffer
     - 65
     - 0
   * - Insertion delay, ``clk`` and ``reg_clk``, slow (ns)
     - 2.073, 0.765
     - 2.160, 0.789
   * - SRAM lead over its registers, slow (ns)
     - 0.51 to 0.85
     - 0.50 to 0.66
   * - Setup WNS at global route and final (ns)
     - 0.59, 0.63
     - 0.81, 0.78
   * - Hold WNS at global route and final (ns)
     - 0.100, 0.069
     - 0.101, 0.088
   * - Hold buffers after the tree
     - 273
     - 113
   * - Area, cells and macros (um²)
     - 1,981,760
     - 1,988,290
   * - Cell power idle and busy, typical (mW)
     - 3.10, 45.13
     - 3.32, 47.42

Placement is unchanged, so its slack is as before. The tap search works on
the placement estimate, which put the SRAM leads at 0.44 to 0.57 ns. Once
extracted they come out 0.03 to 0.15 ns longer, most where the chain is
longest. The routed netlist is
proved equal to the RTL by ``make equiv EQUIV_STAGE=5_route``, global routing
ends without overflow, and detailed routing has no violations. The new clock
cells cost about 5% of cell power. ``make check-idle-power`` passes at 7.0%
(6.9% before), and ``make check-scan-shift`` passes. Sign-off's slack,
electrical and clock checks pass on ``clock-1``, with 0.811 ns of setup at the
slow corner and 0.091 ns of hold at the fast corner.

Not checked
-----------

The full sign-off run was not made on ``clock-1``, so DRC, LVS, antennas,
supply drop and the register check are open on this layout. Sign-off's three
checks were not run on the layout before, so they have no figures to compare
with.

The tree builder's result moves a lot with its slew aim. At 0.12 ns it placed
twice the buffers and added inverters, so ``CTS_CLOCK_SLEW`` was not varied
further. Rerun the clock tree check after any change to the tree's settings.
