First layout of the full RTL
============================

Run ``layout-1`` took the full RTL at ``Z_ORDER`` = 1 through ``make final``:
synthesis, floorplan from the netlist, scan swap, power grid, placement with
the chains stitched, clock tree, routing and the GDS merge. Run ``place-0``
before it stopped at placement and decided two changes to the flow.

Outline
-------

``flow/floorplan.py`` derived the core from the synthesized netlist:

.. code-block:: text

   floorplan: 39926 cells of 604320 um2, 5403 of them flip-flops
   floorplan: scan flip-flops add 78426 um2, so cells take 682746 um2
   floorplan: core = (682746 + 1238169) / 0.52 = 3694067 um2, 1.5:1 gives 2354.40 x 1572.48 um
   floorplan: centre column 677.84 um wide, north band 334.08 um tall

The core is 2,354.4 by 1,572.5 um, 3 % above the plan's first estimate,
because the design holds 39,900 cells against the planned 32,000. The
calibration and buffer channels keep their planned 300 and 110 um, and the
centre column and the north band take the extra width and height.

Test mode in the flow
---------------------

In ``place-0`` the flow's constraints left both ``scan_en`` and ``test_mode``
free. The worst paths then ran from ``test_mode`` through the reset bypass to
``out_valid``, ``cam_a_ready`` and ``cam_b_ready``, port to port:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: out_valid (output port clocked by clk)
      4.250    4.274 ^ input external delay
      0.841    6.425 ^ _37974_/X (sg13g2_and3_1)
     -2.969   slack (VIOLATED)

Such a path exists in no mode, since ``test_mode`` is constant in both, and
repair had strung long buffer chains on it. The flow now holds ``test_mode``
low and leaves only ``scan_en`` free, which still gives hold repair the shift
paths. The same run showed that ``rst_n`` and ``reg_rst_n`` went untimed
(``u_core_reset.first_stage`` was an unconstrained endpoint), because a bound
from a port without a clock starts no path. They now have a zero input delay
on their own clock, in func mode only, and sign-off's early run passes the
constraints with the note ``timed by set_max_delay alone, with no port
budget: reg_rst_n, rst_n``.

SRAM clocks
-----------

The first version of the tap search walked up from the leaf of the SRAM's
registers and could stop on the output of a register enable gate. It hung the
bank SRAMs on such gates (``u_buffer_a.u_bank0_even.u_sram`` behind
``clockgate$_739``, for one), which would stop an SRAM whenever that
register's enable is low. The search now keeps to the nets that the SRAM's
own clock reaches through buffers. On the same placement:

.. list-table::
   :header-rows: 1

   * - Taps
     - Bank SRAMs, lead over their registers (ns)
     - Coefficient SRAMs, lead over their registers (ns)
   * - Walk through enable gates
     - -0.33 to -0.03
     - 0.46 to 0.55
   * - SRAM's own clock nets
     - 0.50 to 0.67
     - 0.36 to 0.47

In ``layout-1`` the leads came out at 0.46 to 0.59 ns for the bank SRAMs and
0.54 to 0.70 ns for the coefficient SRAMs. The routed netlist of
``layout-1`` is proved equal to the RTL by ``make equiv EQUIV_STAGE=5_route``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 39,938 cells, 5,403 registers, 1,842,305 um² with the macros
   * - Placement (ideal clocks)
     - setup +0.30 ns at the slow corner, TNS 0, hold -0.39 ns at the fast corner before repair
   * - Cell density
     - calibration channels 32 %, buffer channels 22 %, centre column 39 %, north band 25 %
   * - Clock tree
     - ``clk`` 1.62 to 1.80 ns, skew 177 ps, slew at a register 123 ps; 393 hold buffers
   * - Global route
     - 3 gcell edges over the adjusted capacity, all with free tracks
   * - Detailed route
     - 0 violations, 2.58 m of wire
   * - Final
     - setup +0.67 ns, TNS 0, no hold violation, 1,987,012 um² (54 %)

The slacks are the flow's own, from its estimate of the parasitics and two
corners; sign-off extracts them again. The flow removed 32 registers that
nothing reads (``u_resampler_a.stored_age`` and ``current_age``, the same in
``u_resampler_b``), which synthesis had kept by name. The equivalence check
passes without them, and the register check of sign-off was not run.
