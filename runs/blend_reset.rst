Exact blend and the minimum core reset
======================================

Release 1.6 mends two defects of release 1.5 in all four configurations.
The fusion stage blended two usable points with a 16-bit reciprocal of the
weight total, whose gain is off by -0.017% to +0.021%, so two equal points
moved by up to 14 Z units with the total. The minimum ``rst_n`` of 8 ``clk``
cycles could end while the register port still held a finished read's
request, so the core took the read again and loaded its read data as the port
loaded ``reg_rdata``. The RTL change is in ``rtl/fusion.sv`` and
``rtl/alignment_estimator.sv``. The reset needed no RTL change: the minimum is
now 16 ``clk`` cycles at 8.51 ns or 8.0 ns, which covers two ``reg_clk``
periods and three ``clk`` cycles: 15 ``clk`` cycles at 8.51 ns and 16 at
8.0 ns (interface, Resets). Release 1.6's interface first gave the minimum as
that sum rounded up, "16 at either period", which is 15 at 8.51 ns; the
documents now state 16 cycles as the minimum and the sum as what it covers.

The divide
----------

The blend is now ``floor((wA*zA + wB*zB) / (wA+wB))``. The block had
1,769 um² left under its area goal, so the divide was chosen by synthesizing
the fusion unit alone at 8.51 ns with the block's library and options:

.. list-table::
   :header-rows: 1

   * - Fusion unit
     - Cells
     - Registers
     - Area (um²)
   * - Release 1.5, 16-bit reciprocal, rounded and clamped
     - 2,493
     - 88
     - 27,567
   * - One exact product, 25 x 26 bits
     - 3,419
     - 64
     - 35,550
   * - Two exact digits of 10 bits, both after the register
     - 3,125
     - 64
     - 32,604
   * - Upper digit allowed one short, lower digit exact from the remainder
     - 2,854
     - 65
     - 29,759
   * - The same with the weighted sum in the estimator's pair register
       (pair stage and fusion together, against 30,633 um² and 149
       registers in release 1.5)
     - 2,777
     - 108
     - 30,946

The last row was built. Its upper quotient digit comes from bits 24:8 of the
weighted sum and has 12 bits (Z bits 19:8); the lower digit comes from the
remainder and bits 7:0 of the sum and has 8 bits and a carry into the upper
digit. Release 1.6's specification and README first called these two digits of
10 bits, which is the row above, not built. ``tests/test_fusion_divide.py``
reads the tables of ``rtl/fusion.sv`` and checks the divide against floor
division for every sum below total x 2**20 at every total from 1 to 30 (30 s),
and it catches one reciprocal one short. Synthesis of the block then gives
40,097 cells and 5,131 registers against 39,810 and 5,172, and 239 um² more.

Layouts
-------

Every stage of the flow takes about a minute on 8 threads, so each change
below is a whole layout. Figures are sign-off's at the slow and fast corners
unless marked as the flow's.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold (ns)
     - Standard cells (um²)
     - Result
   * - ``divide-1``
     - New RTL, release 1.5's flow
     - +0.337, +0.068
     -
     - electrical fails: 4 pins at 2.757 ns against 2.507 ns
   * - ``divide-2``
     - Slew held 20% under each limit, as the grade already did
     - +0.250, +0.075
     - 724,250
     - electrical fails on 2 pins (2.515 ns), goals fail on area
   * - ``divide-3``
     - Post-route stage: slew repaired on extracted wires against 2.2 ns
     - +0.250, +0.075
     - 724,268 (flow)
     - slack and electrical pass, 2 buffers added
   * - ``divide-4``
     - The same stage gives setup slack above 0.3 ns back as area
     - +0.043, +0.075
     - 718,722
     - SIGNOFF PASS (``signoff-16-base``)
   * - ``divide-125-1``
     - The grade, with the same flow; the post-route stages change nothing
     - +0.224, +0.033
     - 734,320
     - SIGNOFF PASS (``signoff-16-125``)

The slew faults of ``divide-1`` and ``divide-2`` sat on one net each from a
drive-1 gate of camera A's calibration, in the channel below buffer A's bank
0, to a register above it. The nets cross the bank through the 5 um gap
between its two memories on the global routes, and detailed routing took
them round the bank: 1,169 um and 1,251 um of wire for spans of 250 and
390 um. The global routes and the flow's own extraction read them under the
limit, so the repair now also runs on the extracted wires of the detailed
route (``flow/post_route.tcl``).

``divide-2`` missed the area goal of 724,000 um² by 250 um², although
synthesis grew by only 239 um². Against release 1.5's layout, built again with
this flow, the cells that layout adds differ by class (``scripts/cell_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.5
     - ``divide-3``
   * - Clock tree buffers
     - 1,006 cells, 14,836 um²
     - 1,307 cells, 16,780 um²
   * - Logic rebuilt by timing repair
     - 206 cells, 2,045 um²
     - 567 cells, 5,329 um²
   * - Timing and repair buffers
     - 2,867 cells, 22,225 um²
     - 2,765 cells, 22,150 um²
   * - ``scan_en`` and ``test_mode`` trees
     - 804 cells, 9,627 um²
     - 798 cells, 8,074 um²

The repair after global routing left 0.45 ns of setup on the flow's
extraction, more than sign-off needs, so ``divide-4`` gives the slack above
0.3 ns back as area on the routed wires. Sign-off then read setup 0.354 ns
under the flow's figure (+0.043 ns against +0.397 ns). The grade keeps its
slack, since it lies 15,680 um² inside its own goal.

ECO revisions
-------------

``make eco`` and ``make grade-eco`` wired the step bound into the new bases'
spares with the scripts of release 1.5. They use 184 and 185 spares and add,
move or resize no cell. On the base the flow's repair reads +0.492 ns of setup
and +0.162 ns of hold through the patch. Sign-off: ``pfu_eco`` setup
+0.031 ns and hold +0.075 ns (``signoff-16-eco``), ``pfu_125_eco`` +0.230 ns
and +0.033 ns (``signoff-16-125-eco``), both SIGNOFF PASS.

The outlier column ECO (``mk/outlier.mk``, ``flow/eco/outlier*``,
``eco/outlier/``) finds its nets in release 1.5's base, so it is not run on
these layouts. It runs at commit 90ab023.

Sign-off records
----------------

``signoff-16-base``, ``signoff-16-eco``, ``signoff-16-125`` and
``signoff-16-125-eco`` ran with ``--record`` in a clone of commit 29f3d96,
four at a time. The first run of the grade's ECO revision was ended by the
kernel for memory beside a testbench build, and the second passed alone.

.. code-block:: text

   SIGNOFF PASS pfu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pfu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS pfu_125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pfu_125_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfu``
     - ``pfu_eco``
     - ``pfu_125``
     - ``pfu_125_eco``
   * - Setup, hold (ns)
     - +0.043, +0.075
     - +0.031, +0.075
     - +0.224, +0.033
     - +0.230, +0.033
   * - Standard-cell area (um²)
     - 718,722
     - 718,722
     - 734,320
     - 734,320
   * - Standard-cell power, busy window, typical corner (mW)
     - 39.48
     -
     - 41.79
     - 41.80
   * - Wire length (m)
     - 2.700
     - 2.713
     - 2.701
     - 2.716

Coverage of ``signoff-16-base`` (bench of commit 29f3d96) was 96.5% of lines
and 93.5% of branches, and 28 of 30 mutants and 19 of 20 in control logic
were caught. The survivors are 2, 29 and 93, as before.

The minimum core reset
----------------------

The bench's core resets are now 16 ``clk`` cycles, and a sweep resets the core
0 to 5 ``clk`` cycles after a read's acknowledge at 50 ``reg_clk`` phases
(300 reads). The register port monitor, which the project's own simulation
binds into the RTL, fails a load of ``reg_rdata`` within one ``clk`` period of
a change of the core's read data. It reports the nearest distances:

.. list-table::
   :header-rows: 1

   * - ``rst_n``
     - 8.51 ns
     - 8.0 ns
   * - 16 cycles, ``regport`` run
     - 102.85 ns, 175.53 ns
     - 100.30 ns, 174.50 ns
   * - 8 cycles, the sweep alone (``make sim-reset-short``)
     - 0.28 ns, 0.19 ns: fails
     - 0.50 ns, 0.50 ns: fails

In zero-delay simulation the port takes one whole word, so only the monitor
sees the 8-cycle defect. At 8.51 ns every read of the sweep returned the value
written, so the read performed again after the reset is reached only at
8.0 ns (12 of 300). No reset before the acknowledge's rise is swept.
Sign-off's bench runs the sweep without the monitor, which it cannot bind into
a netlist. With the monitor, Verilator's build of the bench takes about 12 CPU
minutes against about 2 without it, so CI leaves it out and ``make sim`` and
``make sim-reset-short`` run it.

Port buffers and the grade's clock tree
---------------------------------------

Release 1.6's grade failed two of its own checks: 165.0 ps of clock slew
against 150 ps, and 27.0 ps of optimism in its views behind
``sg13g2_buf_16`` on ``reg_wdata[31]`` against the 25 ps margin. The base's
views read 53.5 ps optimistic on ``scan_in[0]``. These runs were made in a
clone of commit 5dc2284 with the changes of commit eed92c5, from release
1.6's floorplans.

The views' optimism came from the wire between a port and its buffer. The
flow buffers each port before global placement, which puts the buffer
anywhere on the way to its logic: in release 1.6, 47 ports of the base and
67 of the grade reached their buffer over more than 200 um of wire, and
``scan_in[0]`` over 636 um (0.29 pF at the slow corner), with the buffer's
input slew at 307 ps behind ``sg13g2_buf_16``. A view holds one capacitance
for the pin, so it cannot follow that wire. ``flow/port_buffers.tcl`` moves
each port buffer to its port after global placement, and the repair after
placement buffers the wire inside.

The clock slew had two causes on camera B's front clock. A tree buffer in
the 31 um channel between camera B's odd coefficient memory and buffer B's
bank 0 drove two loads across them, over 661 um of wire with 1,349 ohm, and
its far load saw 165.0 ps. The root gate's buffer, at drive 8, also drove
four memory clock taps, and its output was at 123 ps. ``flow/post_cts.tcl``
now widens the tree's non-default rule (double spacing, until now at
minimum width) to twice the minimum width where CLOCK_NDR_WIDTH_SCALE is
set, and ``flow/pre_cts.tcl`` takes the root gates' buffer from
ROOT_GATE_BUFFER.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed setup in the flow (ns)
     - Result
   * - ``ports-base-1``
     - base, port buffers at their ports
     - 0.369, against 0.450 in release 1.6
     - under the level at which the area recovery after routing starts
       (0.385 ns), so 6,626 um² over release 1.6's design area
   * - ``ports-base-2``
     - the same, area recovery to 0.27 ns
     - 0.338
     - 693 um² over release 1.6; not signed off, since release 1.6's base
       came out 0.354 ns under the flow's figure at sign-off
   * - ``ports-125-1``
     - grade, port buffers at their ports
     - 0.219, against 0.459 in release 1.6
     - not carried on
   * - ``ports-125-2``
     - and clock nets under the tree's rule at twice the width
     - 0.228
     - own clock tree check 157.6 ps, on a root net of camera A's front clock
       whose drive-8 buffer's output was at 122 ps
   * - ``ports-125-3``
     - and root gate buffers at drive 16
     - 0.348
     - own clock tree check 132.7 ps; sign-off passes every check but the
       record of the old layout, with setup +0.029 ns

The base keeps release 1.6's layout, byte for byte (``6_final.def`` MD5
2ea7fff4...), since it does not set PORT_BUFFERS_AT_PORTS, CLOCK_NDR_WIDTH_SCALE
or ROOT_GATE_BUFFER, and its views' 53.5 ps stand. On ``ports-125-3``, 192
port buffers moved, 82 of them from over 200 um away, and the rule covers 32
nets. The grade's setup margin fell from +0.224 to +0.029 ns on the same
path, from ``u_buffer_a.pair_high_word[2]`` through 31 gates to
``back_end_enable``, whose launch clock comes through camera A's front clock
gate and two more levels of gating.

``signoff-125-ports`` and ``signoff-125-eco-ports`` ran with ``--record`` on
``ports-125-3`` and its ECO revision, beside the grade's own checks
(``make grade-checks``' targets, ``make grade-eco-checks``), views and
read-back, which all passed:

.. code-block:: text

   SIGNOFF PASS pfu_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pfu_125_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS check-clock-tree: insertion 2.005 ns, worst clock slew 132.7 ps
   PASS check-utilization: 52.30% (placed); ECO revision 53.31% (final)
   PASS check-idle-power: idle 3.040 mW over busy 42.475 mW = 7.2% (limit 15%)
   PASS check-eco-reserve: 2.839 ns of setup slack from the X step register (reserve 2.50 ns)
   view drivers: worst optimistic +1.5 ps (sg13g2_buf_16 func slow out_ready max rise)
   PASS grade-view-checks, grade-eco-views, grade-eco-view-checks

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfu_125``
     - ``pfu_125_eco``
   * - Setup, hold (ns)
     - +0.029, +0.072
     - +0.027, +0.072
   * - Standard-cell area (um²)
     - 735,458
     - 735,458
   * - Standard-cell power, busy window, typical corner (mW)
     - 41.78
     - 41.78
   * - Wire length (m)
     - 2.702
     - 2.716

The first sign-off runs of the two layouts failed only the record check,
which held release 1.6's setup of +0.224 and +0.230 ns. ``make signoff`` was
not run in a clean clone on these layouts, and the grade's extra DRC rules,
``signoff run --release`` and the patch-path reports were not run.

Port buffers of the base, moved on the routes
---------------------------------------------

The base's layout of release 1.6 kept its port buffers where placement had
put them, and its views read 53.5 ps optimistic on ``scan_in[0]`` behind
``sg13g2_buf_16`` (26.9 ps behind ``sg13g2_buf_1``), against the 25 ps
margin, and up to 24.9 ps on the register port's data inputs. Moving every
port buffer before placement cost the base its routed setup slack
(``ports-base-1`` and ``-2`` above), so ``flow/port_eco.tcl`` moves chosen
port buffers on the detailed routes instead, before fill: it legalizes the
moved cells, routes their nets again incrementally and stops on a slew or
load fault or a setup or hold miss. The route rule of the Makefile now ends
at ``5_2_route.odb``, so that this stage reruns alone. These runs started
from release 1.6's routed base, which the new rule rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Views read back behind other drivers (worst optimistic)
     - Result
   * - ``ports-base-eco-1``
     - the buffers of ``scan_in[0]``, ``reg_wdata[18]``, ``[29]`` and
       ``[26]``, the four ports over 20 ps in release 1.6
     - ``scan_in[0]`` and ``reg_wdata[26]`` 0.0 ps; ``reg_wdata[18]``
       27.0 ps and ``reg_wdata[29]`` 21.0 ps, at the fast corner
     - SIGNOFF PASS for the base (+0.040 ns) and the ECO revision
       (+0.028 ns); read-back fails
   * - ``ports-base-eco-2``
     - the same, with the four buffers at drive 4 (``PORT_ECO_BUFFER``);
       sign-off's extraction alone (``--only parasitics``)
     - ``reg_wdata[26]`` 0.1 ps; ``reg_wdata[18]`` 22.3 ps,
       ``reg_wdata[29]`` 21.9 ps
     - the drive was not the cause: the nets of ``reg_wdata[18]`` and
       ``[29]`` also hold an antenna diode, which stayed by the old buffer
       and kept the port's wire over 1,000 um
   * - ``ports-base-eco-3``
     - diodes move with their buffer; every input of the register port and
       of scan whose buffer lies over 400 um from its port; drive 1 kept
     - 1.3 ps (``sg13g2_buf_16``), 1.1 ps (``sg13g2_buf_1``)
     - 39 buffers and 12 diodes moved, every other cell within 1.4 um
       (17.3 um in all), 78 nets routed again with no violation; the flow's
       setup and hold unchanged at 0.398 and 0.033 ns
   * - ``ports-base-eco-4``
     - the settings of ``ports-base-eco-3``, committed in
       ``flow/config.mk``
     - 1.3 ps (``sg13g2_buf_16``, ``out_ready`` at the slow corner) on
       both revisions
     - the same layout (``6_final.def`` MD5 354f4f89...), signed off with
       ``--record``: SIGNOFF PASS in ``signoff-ports-base`` (setup
       +0.034 ns, hold +0.075 ns) and ``signoff-eco-ports-base`` (+0.026,
       +0.075 ns); own checks, views and read-back pass

The camera and output streams' ports keep their buffers, since their paths
are the block's tight ones. The base's setup at sign-off fell from +0.043 to
+0.034 ns on the same path, from ``u_resampler_b.grid_index[4]`` to
``back_end_enable``, which the moved cells do not touch, and the area stayed
at 718,722 um², since no cell was added or resized. The records of
``ports-base-eco-1``'s two ``--record`` runs were replaced by those of
``ports-base-eco-4``.

.. code-block:: text

   SIGNOFF PASS pfu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pfu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS check-clock-tree: insertion 2.065 ns, worst clock slew 122.6 ps
   PASS check-idle-power: idle 2.846 mW over busy 40.142 mW = 7.1% (limit 15%)
   PASS check-eco-reserve: 2.975 ns of setup slack from the X step register (reserve 2.50 ns)
   PASS eco-checks: utilization 52.85%, insertion 2.066 ns, idle 7.1%, busy 40.145 mW, 184 spares
   PASS layer_diff: only Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4 changed
   check views: PASS, 0 failures (both revisions, both modes, three corners)
   view drivers: worst optimistic +1.3 ps (sg13g2_buf_16 func slow out_ready max rise)
   view drivers: PASS, 0 failures, margin 25 ps optimistic
The ECO revision is wired into this base by the same scripts, with 184 spares
as before, and the layer check finds only Metal1 to Metal5 and Via1 to Via4
changed between the two.
