Cells that the layout adds
==========================

The requirement estimates about 32,000 standard cells as placed. Synthesis of
the RTL with the packed point buffer gives 42,326 (of them 12 memories), and
the layout adds about 7,300 more. ``make report-cell-classes`` sorts the cells
of the placed and the final layout by class, from their names and masters
(``scripts/cell_classes.py``). Each class was traced to its cause in the
flow's logs and scripts, and two classes turned out to have none.

Classes without a cause
-----------------------

Tie cells on memory pins. The floorplan's tie repair gives every tied pin its
own tie cell, and the twelve memories have 1,716 constant pins (bit masks,
test and delay inputs). Placement repair merges the ties of neighbouring
registers up to eight pins a cell, but it split any merged memory ties again.
``flow/share_ties.tcl`` now gives each group of eight neighbouring pins of one
value a single tie cell and keeps those nets whole: 228 cells instead of
1,716.

Inverter pairs in the clock tree. With the new RTL the tree builder chose
pairs of inverters for ``clk``: 3,172 cells, a fifth of them driving one pin,
against 1,722 buffers with ``CTS_BUF_LIST`` set to the buffer family. The
buffer tree has a longer latency (2.0 to 2.1 ns at the tree builder's
estimate, against 1.6 to 1.7), which the timing does not need, and it needed
413 hold buffers instead of 602.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tie cells, placed
     - Clock tree buffers
     - Hold buffers
     - Cells, final
     - Starting utilization
   * - ``layout-5``
     - new RTL
     - 2,574
     - 3,196
     - 602
     - 51,371
     - 54.18%
   * - ``layout-6``
     - shared memory ties
     - 1,086
     - 3,196
     - 602
     - not counted
     - 53.89%
   * - ``layout-7``
     - buffer-only clock tree
     - 1,086
     - 1,744
     - 413
     - 49,668
     - 53.89%

Classes of ``layout-7``
-----------------------

.. code-block:: text

   After synthesis (1_synth.v)
     registers                                5701     279285.1
     clock gates                               878      27081.7
     logic                                   35735     332354.5
     macros                                     12    1238168.8
   Added in layout, final (6_final.def)
     tie cells                                1086       7881.8
     clock tree buffers                       1744      23681.5
     clock gate buffers                        191       2772.4
     SRAM clock taps and repeaters              17        401.0
     hold buffers                              413       3329.4
     timing and repair buffers                5480      42032.4
     logic rebuilt by timing repair            284       2821.4
     scan chain buffers                         16        116.1
     input port buffers                        112        872.7
     output port buffers                        65        528.0
     antenna diodes                             28        152.4
     total                                    9436      84589.1
   standard cells 42314 + added 9436 -2082 removed = 49668

Removed cells are the synthesis buffers and inverters that the floorplan's
repair takes out, logic that repair rebuilt, and 32 registers that the layout
found constant. The 5,669 scan flip-flops replace plain ones and are not
counted as added.

Classes with a cause
--------------------

- Tie cells, 1,086: 855 serve the reset pins of registers without a reset,
  since every flip-flop of the kit has one, merged up to eight pins a cell;
  228 serve the memories; 3 drive constant outputs.
- Timing and repair buffers, 5,480: the library limits every pin to a fanout
  of 8, and 1,230 of them carry ``scan_en`` and 210 ``test_mode`` to the
  5,669 scan flip-flops and 878 clock gates. The rest repair
  fanout, slew and setup.
- Clock tree and gate buffers, 1,952: leaves of at most 8 sinks within 60 um,
  the buffers behind the weak gates of the root and wide leaf gates, and the
  memories' clock taps.
- Hold buffers, 413: 130 sit on the memories' address and data inputs, whose
  hold time at the slow corner is 0.9 to 1.04 ns, 166 on the scan data and
  data inputs of chained flip-flops, and the rest in logic.
- Port buffers, 177: they fix each pin's load and drive for the chip. Leaving
  them out would save 177 cells and 1,400 um².
- Antenna diodes, 28.

What was not tried
------------------

The ``scan_en`` and ``test_mode`` trees were not built by hand. A clean tree
of eight-way buffers would need about 880 cells instead of 1,440, an estimate
that no run checked. A hold margin applied only at the memories would save
about 40 hold buffers.

Size against the estimate
-------------------------

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
     - Against 32,000
   * - After synthesis, memories included
     - 42,326
     - +32%
   * - Placed (``3_place.def``), before the clock tree
     - 47,176
     - +47%
   * - Final (``6_final.def``), fill aside
     - 49,668
     - +55%

Synthesis alone is over the estimate: the estimator, the resamplers and now
the write stages and re-read logic are larger than planned, and no layout
setting can bring the count near 32,000.

Release 1.2
-----------

Release 1.2 changed most of these classes. ``runs/recovery.rst`` gives them
for its base layout ``recovery-7``, beside those of ``layout-7``.
