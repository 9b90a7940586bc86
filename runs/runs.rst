Runs
====

Each run that decided something has a record beside this table. Slacks are
in ns, setup at the slow corner and hold at the fast corner. Figures before
the clock tree rest on ideal clocks, and all figures before sign-off on the
flow's own parasitic estimate. Area counts cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow (gcell edges)
     - DRC
     - Area (um²)
   * - ``synth-z1``
     - Synthesis at each Z polynomial order
     - synthesis
     - 0.20 (estimate)
     -
     -
     -
     -
     - 1,840,901
   * - ``place-0``
     - First layout of the full RTL
     - placement
     - -2.97
     - -6.41
     - -0.43
     - 0
     -
     - 1,974,857
   * - ``layout-1``
     - First layout of the full RTL
     - GDS
     - 0.67
     - 0
     - met
     - 0
     - 0
     - 1,987,012
   * - ``signoff-1``
     - First whole sign-off
     - sign-off, DRC not finished
     - met
     - 0
     - met
     - 0
     - not finished
     - 1,987,012
   * - ``layout-2``
     - First whole sign-off (the reset bypass fix), outline frozen
     - GDS
     - 0.63
     - 0
     - met
     - 0
     - 0
     - 1,981,760
   * - ``clock-1``
     - Clock slew at the slow corner
     - GDS
     - 0.78
     - 0
     - met
     - 0
     - 0
     - 1,988,290
   * - ``mutants-1``
     - Tests for the surviving mutants
     - RTL, bench and mutants
     -
     -
     -
     -
     -
     -
   * - ``layout-3``
     - Sign-off of the frozen layout
     - GDS
     - 0.78
     - 0
     - met
     - 0
     - 0
     - 1,988,294
   * - ``signoff-2``
     - Sign-off of the frozen layout
     - sign-off, all checks but record
     - 0.811
     - 0
     - 0.091
     - 0
     - 0
     - 1,988,294
   * - ``checks-3``
     - Sign-off of the frozen layout
     - own checks on layout-3
     -
     -
     -
     -
     -
     -
   * - ``eco-1``
     - Step bound ECO on the frozen layout
     - sign-off of the ECO revision
     - 0.287
     - 0
     - 0.091
     - not reported
     - 0
     - 1,990,020
   * - ``signoff-3``
     - Sign-off of the frozen layout
     - SIGNOFF PASS, figures recorded in ``signoff.csv``
     - 0.811
     - 0
     - 0.091
     - 0
     - 0
     - 1,988,294
   * - ``place-z1``
     - Channel densities at Z orders 1 and 3
     - placement (layout-3)
     - 0.364
     - 0
     -
     - 0
     -
     -
   * - ``place-z3``
     - Channel densities at Z orders 1 and 3
     - placement, ``Z_ORDER`` = 3
     - 0.373
     - 0
     -
     - 0
     -
     -
   * - ``signoff-4``
     - Sign-off of the frozen layout
     - ``make signoff`` from a clean clone: SIGNOFF PASS, own checks pass
     - 0.811
     - 0
     - 0.091
     - 0
     - 0
     - 1,988,294
   * - ``eco-2``
     - Step bound ECO on the frozen layout
     - sign-off of the ECO revision with ``--record``; record failed on a stale pending row
     - 0.287
     - 0
     - 0.091
     -
     - 0
     - 1,990,020
   * - ``eco-3``
     - Step bound ECO on the frozen layout
     - SIGNOFF PASS of the ECO revision
     - 0.287
     - 0
     - 0.091
     -
     - 0
     - 1,990,020
   * - ``synth-h``
     - Height steps: packed point buffer
     - synthesis of the RTL with the packed point buffer, 42,326 cells
     - 0.14 (estimate)
     -
     -
     -
     -
     - 1,876,703
   * - ``layout-5``
     - Cells that the layout adds
     - GDS of the new RTL in the frozen outline; utilization 54.18% over the band
     - 0.71
     - 0
     - met
     - 0
     - 0
     -
   * - ``signoff-5``
     - Cells that the layout adds
     - whole sign-off of ``layout-5``, stopped before DRC and LVS with every other check passed
     - met
     - 0
     - met
     - 0
     - not run
     -
   * - ``layout-6``
     - Cells that the layout adds
     - GDS with shared memory tie cells; slack and electrical checks of sign-off passed
     - 0.700
     - 0
     - 0.077
     - 0
     - 0
     -
   * - ``layout-7``
     - Cells that the layout adds
     - GDS with a buffer-only clock tree
     - 0.58
     - 0
     - met
     - 0
     - 0
     -
   * - ``signoff-7``
     - Sign-off of the packed point buffer
     - SIGNOFF PASS of the base with ``--record``
     - 0.530
     - 0
     - 0.067
     - 0
     - 0
     - 2,025,129
   * - ``checks-7``
     - Sign-off of the packed point buffer
     - the project's own checks on ``layout-7``: all pass; ``make check-views`` fails on 30 figures
     -
     -
     -
     -
     -
     -
   * - ``mut-1``
     - Tests for the surviving mutants
     - ``--only mutants`` with the new ``overflow`` case: 28 of 30, 20 of 20
     -
     -
     -
     -
     -
     -
   * - ``eco-4``
     - Step bound ECO on the packed-buffer base
     - four ECO layouts on ``layout-7`` that missed setup on the X update path
     - -0.53
     - -22.3
     - met
     -
     - 0
     -
   * - ``eco-5``
     - Step bound ECO on the packed-buffer base
     - ECO layout with the bound registers near the estimator and a faster patch, 256 cells added
     - 0.07
     - 0
     - met
     -
     - 0
     -
   * - ``eco-6``
     - Step bound ECO on the packed-buffer base
     - whole sign-off of the ECO with the patch mapped for 1.2 ns; failed on setup
     - -0.136
     - -1.256
     - 0.067
     -
     - 0
     -
   * - ``fdrc-1``, ``fdrc-2``
     - The kit's full DRC deck
     - ``--only drc`` with the extra rules on the previous base and on ``layout-7``; stopped with two parts unfinished
     -
     -
     -
     -
     - 0 in finished parts
     -
   * - ``release-1``
     - Releases
     - ``make signoff`` in a clean clone: SIGNOFF PASS on both revisions, own checks pass but the views' read-back
     - 0.530 (ECO 0.386)
     - 0
     - 0.067
     - 0
     - 0
     - 2,025,129
   * - ``release-base``, ``release-eco``
     - Releases
     - ``signoff run --release`` on both configurations: SIGNOFF PASS
     - 0.530 (ECO 0.386)
     - 0
     - 0.067
     - 0
     - 0
     -
   * - ``views-1``, ``views-eco-1``
     - Liberty views that hold the block's timing
     - views of both modes written, derated and calibrated with the kit's newer cell libraries; the read-back passed, but against sign-off's libraries the views were up to 170 ps pessimistic
     -
     -
     -
     -
     -
     -
   * - ``views-2``
     - Liberty views that hold the block's timing
     - views written and read back with sign-off's cell libraries: ``make check-views`` passes, all 4,593 slacks within 1 ps; ``make check-views-damaged`` fails the damaged view as it should
     -
     -
     -
     -
     -
     -
   * - ``views-1.0-check``, ``views-derated-check``
     - Liberty views that hold the block's timing
     - the new read-back on the release 1.0 views (up to 640 ps optimistic) and on views derated at ideal edges (up to 32 ps optimistic, 61 ps pessimistic)
     -
     -
     -
     -
     -
     -
   * - ``views-drive-buf_1``, ``views-drive-buf_16``
     - Liberty views that hold the block's timing
     - block and harness with other input drivers, slow corner, functional mode: at most 14 ps optimistic
     -
     -
     -
     -
     -
     -
   * - ``fdrc-3``
     - The kit's full DRC deck
     - ``--only drc`` with the extra rules on the released base, two cores; main deck finished, extra rules stopped after 5 h 17 min
     -
     -
     -
     -
     - 0 in the main deck
     -
   * - ``release-2``
     - Releases
     - release candidate at f7b1c81, ``make signoff`` in a clean clone beside the locked limits: SIGNOFF PASS on both revisions, own checks and views' read-back pass, exit status 0; superseded, since its views used the kit's newer cell libraries
     - 0.530 (ECO 0.386)
     - 0
     - 0.067
     - 0
     - 0
     - 2,025,129
   * - ``release-base-2``, ``release-eco-2``
     - Releases
     - ``signoff run --release`` on both configurations at f7b1c81: SIGNOFF PASS
     - 0.530 (ECO 0.386)
     - 0
     - 0.067
     - 0
     - 0
     -
   * - ``release-3``
     - Releases
     - release 1.1 at 7db534e, ``make signoff`` in a clean clone beside the locked limits: SIGNOFF PASS on both revisions, own checks and views' read-back pass, exit status 0
     - 0.530 (ECO 0.386)
     - 0
     - 0.067
     - 0
     - 0
     - 2,025,129
   * - ``release-base-3``, ``release-eco-3``
     - Releases
     - ``signoff run --release`` on both configurations at 7db534e: SIGNOFF PASS
     - 0.530 (ECO 0.386)
     - 0
     - 0.067
     - 0
     - 0
     -
   * - ``views-drivers-1``
     - Liberty views that hold the block's timing
     - release 1.1 views read back with ``sg13g2_buf_1`` and ``sg13g2_buf_16`` on every data input, both modes, slow, typical and fast corners: at most 16.6 ps optimistic, fails at a margin of 15 ps and passes at 20 ps
     -
     -
     -
     -
     -
     -
   * - ``synth-trials``
     - Power and area recovery
     - synthesis of the release 1.1 RTL: highest effort -990 um², area goal 0, clock of 9.0 ns -3,183 um², 9.5 ns -5,457 um², registers not kept -18,305 um² (54 registers fewer, 52 of them constant bits in calibration)
     -
     -
     -
     -
     -
     - 1,876,703 before
   * - ``recovery-1``
     - Power and area recovery
     - GDS; placement leaves the netlist alone, hold margin at the memories only: no area gained (786,339 um² of cells)
     - 0.807 (flow, global route)
     - 0
     -
     - 0
     -
     - 2,024,508
   * - ``recovery-2``
     - Power and area recovery
     - GDS; Z lead step, clock gates of up to eight bits, scan enable trees, area recovery after the tree, clock tree at 0.12 ns in 90 um: 759,283 um² of cells, 42.87 mW in the busy window (typical)
     - 0.300
     - 0
     - 0.070
     - 0
     -
     - 1,997,452
   * - ``recovery-3``
     - Power and area recovery
     - GDS; memories clocked 0.7 ns ahead, scan port buffers kept from repair: 751,606 um², 42.91 mW
     - 0.318
     - 0
     - 0.074
     - 0
     -
     - 1,989,775
   * - ``recovery-4``
     - Power and area recovery
     - GDS; clock tree leaves of up to 200 um and a gate on the register bank's counts: 750,871 um², 43.17 mW, the wider leaves took 0.26 mW more in the tree
     - 0.407
     - 0
     - 0.088
     - 0
     -
     - 1,989,040
   * - ``recovery-5``
     - Power and area recovery
     - GDS; leaves back at 90 um, gates on the correction registers: 749,775 um², 40.95 mW; release 1.2's base
     - 0.221
     - 0
     - 0.089
     - 0
     -
     - 1,987,944
   * - ``recovery-6``
     - Power and area recovery
     - GDS; memories clocked 0.5 ns ahead again: 747,170 um², own clock tree check 151.1 ps on a root gate's net
     - 0.233
     - 0
     - 0.050
     - 0
     -
     - 1,985,339
   * - ``recovery-7``
     - Power and area recovery
     - GDS; root gates buffered at drive 8: 746,560 um², 40.49 mW, worst clock-pin slew 129.1 ps; release 1.2's base
     - 0.134
     - 0
     - 0.048
     - 0
     -
     - 1,984,729
   * - ``signoff-8``
     - Power and area recovery
     - sign-off of recovery-7 and its ECO with ``--record``, checks whose figures are recorded: OPEN on the area goal, the ECO's checks pass
     - 0.134
     - 0
     - 0.048
     - 0
     -
     - 1,984,729
   * - ``checks-8``
     - Power and area recovery
     - own checks on recovery-7: utilization 52.87%, clock tree 2.103 ns and 129.1 ps, scan shift through 8 chains of 5,615 flip-flops, busy power 40.49 mW, idle 6.0%, ECO reserve 2.931 ns
     -
     -
     -
     -
     -
     -
   * - ``release-4``
     - Releases
     - release 1.2 at 1687f96, ``make signoff`` in a clean clone beside the locked limits and bench: base SIGNOFF OPEN on the area goal, ECO SIGNOFF PASS, own checks and views' read-back pass, read-back with other drivers 24.0 ps against a 20 ps margin, exit status 2
     - 0.134 (ECO 0.134)
     - 0
     - 0.048
     - 0
     - 0
     - 1,984,729
   * - ``release-base-4``, ``release-eco-4``
     - Releases
     - ``signoff run --release`` at 1687f96: base FAIL on the open area goal alone, ECO SIGNOFF PASS
     - 0.134 (ECO 0.134)
     - 0
     - 0.048
     - 0
     - 0
     -
   * - ``release-4b``
     - Releases
     - ``make check-views-drivers`` at a margin of 25 ps in the clone of ``release-4``, on its views and inputs: worst +24.0 ps, PASS
     -
     -
     -
     -
     -
     -
   * - ``fdrc-4``
     - The kit's full DRC deck
     - ``--only drc`` with the extra rules on ``recovery-7``, stopped by hand after 1 h 53 min once ``recovery-15`` replaced it: main deck and extra1, 2, 3, 5 without a marker, extra0 and extra4 unfinished
     -
     -
     -
     -
     - 0 in finished parts
     -
   * - ``recovery-8``
     - Power and area recovery
     - GDS; coefficient word into the register bank, estimator's solve registers shared: about 728,700 um² by the cell list, not signed off
     -
     -
     -
     -
     -
     -
   * - ``recovery-9``
     - Power and area recovery
     - GDS; blend factor after its register, one entry register per bank: 727,560 um²
     - 0.141
     - 0
     - 0.053
     - 0
     -
     - 1,965,729
   * - ``recovery-10``
     - Power and area recovery
     - GDS; reset ties regrouped after placement: 724,290 um²
     - 0.261
     - 0
     - 0.064
     - 0
     -
     - 1,962,459
   * - ``recovery-11``
     - Power and area recovery
     - GDS; pair products after the pair register: 717,270 um², own clock tree check failed at 190.7 ps; two tree repairs tried on it
     - 0.235
     - 0
     - 0.069
     - 0
     -
     - 1,955,439
   * - ``recovery-12``
     - Power and area recovery
     - GDS; resampler queue without index and lower X, leaf gates moved to their flip-flops: 708,521 um², worst clock-pin slew 128.2 ps; its ECO missed setup by 0.337 ns
     - 0.289
     - 0
     - 0.072
     - 0
     -
     - 1,946,690
   * - ``recovery-13``
     - Power and area recovery
     - GDS; coefficient word beside the memories again: about 706,800 um² by the cell list, own clock tree check failed at 179.4 ps
     -
     -
     -
     -
     -
     -
   * - ``recovery-14``
     - Power and area recovery
     - GDS; tree buffers that drive memory taps at drive 8: 141.1 ps, sign-off setup -0.607 ns on a register access's select; its ECO broke scan chain 4
     - -0.607
     -
     -
     - 0
     -
     -
   * - ``recovery-15``
     - Power and area recovery
     - GDS; parity of a register access kept in calibration: 714,944 um², 39.27 mW, worst clock-pin slew 136.2 ps; release 1.2's base
     - 0.509
     - 0
     - 0.077
     - 0
     -
     - 1,953,113
   * - ``signoff-9``
     - Power and area recovery
     - sign-off of recovery-15 and its ECO, the checks whose figures are recorded and the bench: all pass, area goal met, figures recorded
     - 0.509
     - 0
     - 0.077
     - 0
     -
     - 1,953,113
   * - ``checks-9``
     - Power and area recovery
     - own checks on recovery-15 and its ECO: utilization 51.92% after placement (final 52.75%), clock tree 2.105 ns and 136.2 ps, scan shift through 8 chains of 5,140 (ECO 5,148) flip-flops, busy power 39.27 mW, idle 6.4%, ECO reserve 3.331 ns
     -
     -
     -
     -
     -
     -
   * - ``release-5``
     - Releases
     - release 1.2 at 201595a on recovery-7, ``make signoff`` in a clean clone beside the locked limits and bench: base SIGNOFF OPEN on the area goal, ECO SIGNOFF PASS, own checks and views' read-back pass, other drivers +24.0 ps against 25 ps, exit status 0
     - 0.134 (ECO 0.134)
     - 0
     - 0.048
     - 0
     - 0
     - 1,984,729
   * - ``release-6``
     - Releases
     - release 1.2 at 3886def on recovery-15, ``make signoff`` in a clean clone beside the locked limits and bench: base and ECO SIGNOFF PASS, own checks and views' read-back pass, other drivers +19.4 ps against 25 ps, exit status 0
     - 0.509 (ECO 0.509)
     - 0
     - 0.077
     - 0
     - 0
     - 1,953,113
   * - ``release-base-6``, ``release-eco-6``
     - Releases
     - ``signoff run --release`` at 3886def: SIGNOFF PASS on both
     - 0.509 (ECO 0.509)
     - 0
     - 0.077
     - 0
     - 0
     -
   * - ``spares-1``
     - Spare cells in the base
     - final layout, 467 spares; ``signoff-10`` stopped after its first 23 checks, all passed
     - 0.32 (flow)
     - 0
     -
     - 0
     - 0
     - 1,954,855
   * - ``spares-2``
     - Spare cells in the base
     - final layout, step bound pool sized from the restricted patch synthesis
     - 0.19 (flow)
     - 0
     -
     - 0
     - 0
     - 1,953,399
   * - ``spares-3``
     - Spare cells in the base
     - final layout, reserve bound on data inputs; ``signoff-11`` setup -0.0019, stopped
     - -0.002
     - -0.002
     -
     - 0
     - 0
     - 1,954,886
   * - ``spares-4``
     - Spare cells in the base
     - final layout, 721 spares; ``signoff-12`` FAIL on a memory output's capacitance
     - 0.24 (flow)
     - 0
     -
     - 0
     - 0
     - 1,957,836
   * - ``spares-5``
     - Spare cells in the base
     - final layout, 724 spares, loads 20% under capacitance limits; ``signoff-13`` SIGNOFF PASS
     - 0.028
     - 0
     - 0.058
     - 0
     - 0
     - 1,960,400
   * - ``spare-eco-1`` to ``spare-eco-4``
     - Step bound ECO
     - metal-only ECO on spares-1 to spares-4: FLW-307, chain trace, fanout, base capacitance in turn
     -
     -
     -
     -
     -
     -
   * - ``spare-eco-5``
     - Step bound ECO
     - metal-only ECO on spares-5, 184 spares used, none added, moved or resized; ``signoff-eco-13`` SIGNOFF PASS
     - 0.028
     - 0
     - 0.058
     - 0
     - 0
     - 1,960,400
   * - ``proof-1``
     - Proof of the resampler's queue change
     - RTL, ``make check-resampler-proof``: both configurations PASS by 1-induction, the planted change caught
     -
     -
     -
     -
     -
     -
   * - ``release-7``
     - Releases
     - release 1.3 at d578613 on spares-5, ``make signoff`` in a clean clone beside the locked limits: base and ECO SIGNOFF PASS, own checks and views' read-back pass, other drivers +16.5 ps against 25 ps, exit status 0
     - 0.028 (ECO 0.028)
     - 0
     - 0.058
     - 0
     - 0
     - 1,960,400
   * - ``release-base-7``, ``release-eco-7``
     - Releases
     - ``signoff run --release`` at d578613: SIGNOFF PASS on both
     - 0.028 (ECO 0.028)
     - 0
     - 0.058
     - 0
     - 0
     -
   * - ``fdrc-6``
     - The kit's full DRC deck
     - ``--only drc`` with the extra rules on spares-5: every finished part 0 markers
     -
     -
     -
     -
     - 0
     -
   * - ``speed-0``
     - 125 MHz speed grade
     - release 1.3's base (``release-7``) timed at 8.0 ns: 99 endpoints fail, by class in the record
     - -0.482
     - -17.34
     - 0.058
     -
     -
     - 1,960,400
   * - ``grade-1``
     - 125 MHz speed grade
     - final, synthesis and layout at 8.0 ns; sign-off slack, electrical, clocks: 3 pins over their slew limit
     - 0.058
     - 0
     - 0.075
     -
     -
     - 1,970,142
   * - ``grade-2``
     - 125 MHz speed grade
     - final, slews 20% under their limits; whole sign-off ``signoff-125-2``: every check but record passed
     - 0.032
     - 0
     - 0.069
     - 16
     - 0
     - 1,967,692
   * - ``grade-3``
     - 125 MHz speed grade
     - final, repair margin 0.45 ns; whole sign-off ``signoff-125-3``
     - 0.344
     - 0
     - 0.066
     - 2
     - 0
     - 1,968,029
   * - ``views-125-3``
     - Hand-off views
     - the grade's views from ``grade-3`` read back: 4,593 slacks within 1 ps, damaged view caught, other drivers at most +12.2 ps
     - 0.344
     - 0
     - 0.066
     -
     -
     -
   * - ``fdrc-7``
     - The kit's full DRC deck
     - ``--only drc`` with the extra rules on release 1.3's base at a patience of 30
     -
     -
     -
     -
     - 0
     -
   * - ``release-8``
     - Releases
     - release 1.4 at f5158e6, ``make signoff`` in a clean clone beside the locked limits: base, ECO and 125 MHz grade SIGNOFF PASS, base and ECO layouts byte for byte release 1.3's, own checks and views' read-back pass, exit status 0 after 112 minutes
     - 0.028 (ECO 0.028, grade 0.344)
     - 0
     - 0.058 (grade 0.066)
     -
     - 0
     - 1,960,400 (grade 1,968,030)
   * - ``release-base-8``, ``release-eco-8``, ``release-125-8``
     - Releases
     - ``signoff run --release`` at f5158e6: SIGNOFF PASS on all three
     - 0.028 (ECO 0.028, grade 0.344)
     - 0
     - 0.058 (grade 0.066)
     -
     - 0
     -
   * - ``fdrc-8``
     - The kit's full DRC deck
     - ``--only drc`` with the extra rules on the grade's base (``grade-3``): every finished part 0 markers, the longest parts unfinished
     -
     -
     -
     -
     - 0
     -
   * - ``fdrc-9``
     - The kit's full DRC deck
     - ``LU.c``, ``LU.c1``, the front-end extra rules and ``LU.d1`` alone in the deck's deep mode on the grade's base: ``LU.c`` 0 markers in 12 min, front-end rules and ``LU.d1`` 0 markers in 2 h 4 min (2 h 13 min on the ECO's GDS), ``LU.c1`` unfinished after 4 h 50 min in deep mode and 0 markers in 12 min flat in tiles on 12 threads; both latch-up rules 0 markers in tiles on release 1.3's base
     -
     -
     -
     -
     - 0
     -
   * - ``grade-eco-1``
     - Step bound ECO
     - the step bound wired into 184 spares of the grade's routed base (``grade-3``), metal and vias only; repair's own figures
     - 0.669 (through the patch)
     -
     - 0.172 (through the patch)
     - 0
     - 0
     - 1,968,030
   * - ``signoff-125-eco-1``
     - Step bound ECO
     - sign-off of ``grade-eco-1`` with ``--record``: SIGNOFF PASS, 30 checks
     - 0.344 (0.531 through the patch)
     - 0
     - 0.066 (0.177 through the patch)
     -
     - 0
     - 1,968,030
   * - ``views-125-eco-1``
     - Hand-off views
     - views of ``grade-eco-1`` read back: 4,593 slacks within 1 ps, damaged view caught, other drivers at most 12.2 ps optimistic
     -
     -
     -
     -
     -
     -
   * - ``release-9``
     - Releases
     - release 1.5 at e83a294, ``make signoff`` in a clean clone beside the locked limits: base, ECO, grade and grade ECO SIGNOFF PASS, the first three layouts byte for byte release 1.4's, own checks and views' read-back pass, exit status 0 after 152 minutes
     - 0.028 (ECO 0.028, grade 0.344, grade ECO 0.344)
     - 0
     - 0.058 (grade 0.066, grade ECO 0.066)
     -
     - 0
     - 1,960,400 (grade and grade ECO 1,968,030)
   * - ``release-base-9``, ``release-eco-9``, ``release-125-9``, ``release-125-eco-9``
     - Releases
     - ``signoff run --release`` at e83a294: SIGNOFF PASS on all four
     - 0.028 (ECO 0.028, grade 0.344, grade ECO 0.344)
     - 0
     - 0.058 (grade 0.066, grade ECO 0.066)
     -
     - 0
     -
   * - ``fdrc-10``
     - The kit's full DRC deck
     - the front-end extra rules and ``LU.d1`` in deep mode on the 117.5 MHz ECO revision's GDS (release 1.5): 195 rule checks, 0 markers, 1 h 41 min
     -
     -
     -
     -
     - 0
     -
   * - ``outlier-1``, ``outlier-2``
     - Outlier column ECO
     - patch stage and repair on the 117.5 MHz base, from working trees that were not kept; stopped at the repair stage's margin
     - 0.028 and -0.082 (through the patch, repair's extraction)
     -
     - 0.031 and 0.032 (through the patch)
     -
     -
     -
   * - ``outlier-3``
     - Outlier column ECO
     - N1 to N6 mended, 289 cells added, margins set below any slack to complete the layout; sign-off could not read its netlist (N8)
     - -0.651 (sign-off)
     -
     - -0.141 (sign-off, 56 nets without parasitics)
     -
     - 0
     -
   * - ``outlier-4``, ``outlier-5``
     - Outlier column ECO
     - column 0 from the base's bank load, leaves by slack, the path check under the modes' SDCs, 283 cells added; ``outlier-5`` mends the names, and its sign-off found N9
     - -0.276 (path check); -0.729 (sign-off of ``outlier-5``)
     - -29.05 (sign-off)
     - 0.031 (path check); 0.021 (sign-off)
     -
     - 0
     - 1,968,432
   * - ``outlier-6``, ``signoff-outlier-6``
     - Outlier column ECO
     - ``point_valid`` in the late decision (N9); sign-off with ``--record``: SIGNOFF FAIL, 28 checks passed, slack failed, equiv left 19 fusion registers undecided; 283 cells added, 0 moved or resized
     - -0.718 (sign-off)
     - -29.71
     - 0.022
     -
     - 0
     - 1,968,436
   * - ``fdrc-11``
     - The kit's full DRC deck
     - extra rules on the outlier revision's GDS: ``LU.c`` and ``LU.c1`` in tiles 0 markers on ``outlier-4`` (16 and 20 min) and on ``outlier-6`` (15 and 19 min); front-end rules and ``LU.d1`` on ``outlier-6`` 0 markers (195 rule checks) in 1 h 48 min
     -
     -
     -
     -
     - 0
     -
   * - ``divide-1``
     - Exact blend and the minimum core reset
     - GDS; sign-off slack passes, electrical fails (4 pins at 2.757 ns)
     - +0.337 (sign-off)
     - 0
     - +0.068 (sign-off)
     - 0
     - 0
     - -
   * - ``divide-2``
     - Exact blend and the minimum core reset
     - slew 20% under limits; whole sign-off fails electrical (2 pins at 2.515 ns), area goal and record
     - +0.250 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0
     - 1,962,423
   * - ``divide-3``
     - Exact blend and the minimum core reset
     - post-route slew repair on extracted wires, 2 buffers; slack and electrical pass
     - +0.250 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0
     - 1,962,441
   * - ``divide-4``, ``signoff-16-base``
     - Exact blend and the minimum core reset
     - post-route area recovery to 0.3 ns; sign-off with ``--record``: SIGNOFF PASS
     - +0.043 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0
     - 1,956,891
   * - ``signoff-16-eco``
     - Exact blend and the minimum core reset
     - step bound wired into ``divide-4``'s spares, 184 used; sign-off with ``--record``: SIGNOFF PASS
     - +0.031 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0
     - 1,956,891
   * - ``divide-125-1``, ``signoff-16-125``
     - Exact blend and the minimum core reset
     - the grade; sign-off with ``--record``: SIGNOFF PASS
     - +0.224 (sign-off)
     - 0
     - +0.033 (sign-off)
     - 0
     - 0
     - 1,972,489
   * - ``signoff-16-125-eco``
     - Exact blend and the minimum core reset
     - step bound wired into the grade's spares, 185 used; sign-off with ``--record``: SIGNOFF PASS (the first run ended for memory)
     - +0.230 (sign-off)
     - 0
     - +0.033 (sign-off)
     - 0
     - 0
     - 1,972,489
   * - ``release-10``
     - Releases
     - ``make signoff`` in a clean clone: SIGNOFF PASS on all four configurations (ECO revisions in its completion); own checks fail on the grade's clock slew, the views' other drivers and a stale ECO utilization band
     - +0.043 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0
     - 1,956,891
   * - ``ports-base-1``
     - Exact blend and the minimum core reset
     - base, port buffers at their ports; no area recovery after routing (slack under its start)
     - 0.369 (routed, flow)
     - 0
     - 0.032 (routed, flow)
     - -
     - 0
     - 1,963,517
   * - ``ports-base-2``
     - Exact blend and the minimum core reset
     - the same, area recovery to 0.27 ns; not signed off
     - 0.338 (routed, flow)
     - 0
     - 0.047 (routed, flow)
     - -
     - 0
     - 1,957,584
   * - ``ports-125-1``
     - Exact blend and the minimum core reset
     - grade, port buffers at their ports
     - 0.219 (routed, flow)
     - 0
     - 0.039 (routed, flow)
     - -
     - 0
     - 1,974,481
   * - ``ports-125-2``
     - Exact blend and the minimum core reset
     - and clock nets under the tree's rule at twice the width; own clock tree check 157.6 ps
     - 0.228 (routed, flow)
     - 0
     - 0.031 (routed, flow)
     - -
     - 0
     - 1,974,940
   * - ``ports-125-3``, ``signoff-125-ports``
     - Exact blend and the minimum core reset
     - and root gate buffers at drive 16; own clock tree check 132.7 ps; sign-off with ``--record``: SIGNOFF PASS
     - +0.029 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 0
     - 0
     - 1,973,627
   * - ``signoff-125-eco-ports``
     - Exact blend and the minimum core reset
     - step bound wired into ``ports-125-3``'s spares, 185 used; sign-off with ``--record``: SIGNOFF PASS
     - +0.027 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 0
     - 0
     - 1,973,627
   * - ``ports-base-eco-1``
     - Exact blend and the minimum core reset
     - base, four port buffers moved on the routes; sign-off SIGNOFF PASS (ECO revision +0.028 ns), views' read-back behind ``sg13g2_buf_16`` 27.0 ps on ``reg_wdata[18]``: fails
     - +0.040 (sign-off)
     - 0
     - +0.075 (sign-off)
     - -
     - 0
     - 1,956,891
   * - ``ports-base-eco-2``
     - Exact blend and the minimum core reset
     - the same at drive 4; sign-off's extraction only; read-back 22.3 ps on ``reg_wdata[18]``, whose antenna diode stayed behind
     - 0.398 (routed, flow)
     - 0
     - 0.033 (routed, flow)
     - -
     - 0
     - 1,956,920
   * - ``ports-base-eco-3``
     - Exact blend and the minimum core reset
     - 39 buffers of the register port and scan inputs and 12 diodes moved on the routes; sign-off's extraction only; read-back at most 1.3 ps
     - 0.398 (routed, flow)
     - 0
     - 0.033 (routed, flow)
     - -
     - 0
     - 1,956,891
   * - ``ports-base-eco-4``, ``signoff-ports-base``
     - Exact blend and the minimum core reset
     - 39 buffers and 12 diodes moved on the routes, as ``ports-base-eco-3`` (same DEF); sign-off with ``--record``: SIGNOFF PASS; own checks, views and read-back pass (at most 1.3 ps behind other drivers)
     - +0.034 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0
     - 1,956,891
   * - ``signoff-eco-ports-base``
     - Exact blend and the minimum core reset
     - step bound wired into ``ports-base-eco-4``'s spares, 184 used; sign-off with ``--record``: SIGNOFF PASS; own checks, layer check, views and read-back pass
     - +0.026 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0
     - 1,956,891
   * - ``eco-equiv-16``
     - Releases
     - the project's own equivalence proof of the 117.5 MHz ECO revision on ``ports-base-eco-4``: no answer in 30 minutes (exit 2, 10,346 compare points undecided)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``release-11``
     - Releases
     - ``make signoff`` with ``--release`` on every sign-off run in a clean clone of dccfdb4: SIGNOFF PASS on all four configurations, the same DEF files, every own check, view and read-back passes, exit status 0
     - +0.034 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0
     - 1,956,891
   * - ``regfield-0``
     - Tests for the surviving mutants
     - ``make sim`` at 81b056a, whose bench reads all 32 bits of the registers with narrower fields: 12 of 12 runs pass
     -
     -
     -
     -
     -
     -
   * - ``regfield-1``
     - Tests for the surviving mutants
     - ``make sim`` on a copy of 81b056a with bit 16 of the ``PAIR_DROP_COUNT`` read value stuck at 1: 10 of 12 runs fail, ``regport`` and ``calreset`` pass
     -
     -
     -
     -
     -
     -
   * - ``ci-regfield``
     - Tests for the surviving mutants
     - CI's test command in a clean clone of 81b056a with an empty ``HOME``: 12 of 12 checks pass; mutants 28 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
   * - ``release-12``
     - Releases
     - ``make signoff`` with ``--release`` on every sign-off run in a clean clone of 81b056a: SIGNOFF PASS on all four configurations, every own check, view and read-back passes, exit status 0 after 102 min
     - +0.034 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0
     - 1,956,891
   * - ``lock-12``
     - Releases
     - ``--only lock`` on the four configurations at 81b056a: passes on all four
     -
     -
     -
     -
     -
     -
