Layout checks on faulty inputs
==============================

The two layout checks of CI were run on copies of the placed design and of
the constraints with faults put in by hand, to show that each fails as it
should. The copies lie in ``build/flow/badinput`` and are made afresh by the
commands below.

Floorplan check
---------------

One SRAM was turned over in a copy of ``3_place.def``:

.. code-block:: text

   sed 's/\(u_buffer_a.u_bank1_odd.u_sram .* FIXED ( 431240 1058400 )\) N ;/\1 FS ;/' \
       build/flow/results/pfu/base/3_place.def > build/flow/badinput/3_place_flipped.def
   openroad -python -exit flow/check_floorplan.py build/flow/badinput/3_place_flipped.def

.. code-block:: text

   floorplan check: MISS macro u_buffer_a.u_bank1_odd.u_sram (MX) faces north, expected south
   floorplan check: 1 misses

The script exited with 1. On the unchanged DEF it reports 0 misses and exits
with 0.

Constraints and supplies
------------------------

A copy of ``constraints/pfu.sdc`` lost the output delays of the ``clk`` scan
outputs and named a port ``cam_c_ready`` that the design lacks. The layout
check read it through a copy of ``pfu_flow.sdc``:

.. code-block:: text

   check: constraints: [WARNING STA-0366] port 'cam_c_ready' not found. Near it: cam_a_ready cam_a_valid cam_b_ready.
   check: check_setup: Warning: There are 7 unconstrained endpoints. scan_out[0] scan_out[1] ...
   check: CHECK FAIL: check_setup found unconstrained or unclocked logic
   check: 5 problems in build/flow/badinput/layout.log

The same check found a fault of the flow itself while it was built: the
buffers that the chain stitch adds at ``scan_in`` and ``scan_out`` had no
supply connection (``CHECK FAIL: supply pin scan_chain0_in_buffer/VDD is not
connected``). The stitch now runs ``global_connect`` after adding them.

Not checked on a faulty input: an overlapping or off-grid macro, which would
need a damaged database, and a supply net cut from its grid.

Busy power at the slow corner
-----------------------------

The slow-corner busy power check of the 125 MHz grade was run on ``grade-3``
with its limit lowered from 43.9 to 30 mW, by hand:

.. code-block:: text

   make check-busy-power-slow <the variables of GRADE_CHECKS in mk/grade.mk> BUSY_POWER_SLOW_LIMIT=30

.. code-block:: text

   PASS check-idle-power: idle 2.375 mW over busy 34.252 mW = 6.9% (limit 15%)
   FAIL check-busy-power-slow: busy 34.252 mW (limit 30.0 mW)

make stopped with exit status 2. Without a limit the check stops before any
run (``FAIL check-busy-power-slow: BUSY_POWER_SLOW_LIMIT is not set``), and
at 43.9 mW it passes.
