Step bound ECO
==============

The ECO revision of ``pfu`` limits how far one window can move camera B's X
correction. A glossy part can give a window a large, wrong X step, and the
base revision adds that step to the history in full, so the tracking loop
jumps. In the ECO revision the estimator clamps each solved window's X step to
a programmable bound before it is added. The Z step is not bounded. The base
revision ships without the change and both revisions are delivered, because
the changed response needs the customer's approval.

Register
--------

``STEP_BOUND`` takes the address that the base revision reserves for it. All
other registers are as in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0038
     - ``STEP_BOUND``
     - RW
     - 6
     - Bits 7:0 largest X step magnitude that one window may add, unsigned, in
       1/32 grid pitch. Bits 31:8 read 0 and ignore writes

The reset value of 6 is 1/8 column. A column here is camera B's nominal column
pitch at the reset value of ``PITCH_B`` (1.5 grid pitches, 48 units), because
the correction steers camera B and a step is a shift of B's columns. The bound
is held in grid units rather than derived from ``PITCH_B``, so a different
pitch needs a matching write (1/8 of its column is ``PITCH_B`` / 64, rounded).
``rst_n`` returns the register to 6, as it does every other setting. In the
base revision the address reads 0 and ignores writes.

Response
--------

The correction update of :doc:`specification` becomes:

.. code-block:: text

   C(k+2) = H[k%2] + bound(step(k))     if window k was solved
   C(k+2) = H[(k+1)%2]                  if window k was rejected
   bound(s) = min(max(s.x, -B), B), s.z  with B = STEP_BOUND

The clamp acts on the X step after its own saturation to 12 bits and before
the 16-bit saturation of the sum. A rejected window is unchanged. With
``STEP_BOUND`` at 0 the X correction holds its value, and at 255 the
response equals the base for every step of up to 255.

Note that the estimator reads ``STEP_BOUND`` at edge +10 of each window,
when the new correction is formed, rather than copying it at the profile
start as it copies ``MIN_POINTS`` and ``DET_MIN``. A write therefore acts on
the next window to be solved. The latency of the correction does not change.

With the default bound, a constant shift of camera B takes more windows to
settle. A shift of S units needs at least S/B solved windows of each parity,
so a shift of 0.3 grid pitch (about 10 units) needs two. You can write 255
to ``STEP_BOUND`` where a part is known to be matte and fast settling matters
more.

Verification
------------

The RTL and test changes are kept as patches, ``eco/rtl.patch`` and
``eco/tests.patch``, which make applies to a copy of the committed base under
``build/eco/src``. The base sources are never edited. The patches change:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/register_bank.sv``
     - ``STEP_BOUND`` register, its write, reset and read
   * - ``rtl/alignment_estimator.sv``
     - ``step_bound`` input and the X step clamp ahead of the correction adder
   * - ``rtl/pfu.sv``
     - ``step_bound`` from the register bank to the estimator
   * - ``model/pfu_model.py``
     - ``STEP_BOUND`` setting and the clamp in ``Estimator.update``, which
       forms the correction at edge +10, where the RTL reads the bound
   * - ``tests/gen_cases.py``
     - The degenerate case sets ``STEP_BOUND`` to 255, so that its large
       jumps still saturate the resampler's fraction. Two cases of the bound
       are added (below)
   * - ``tests/test_model.py``
     - ``test_step_bound``, which checks that no solved window moves X by more
       than the bound and that an unbounded update is caught, and
       ``test_step_bound_cases``, which refuses an unbounded update and a
       write taken one edge late in the two cases
   * - ``tb/pfu_tb.sv``
     - ``STEP_BOUND`` joins the settings that the register map test writes,
       reads and resets. The settings run replays the two cases of the bound,
       and fails a case in which the model clamps no window
   * - ``tests/cases/README.rst``
     - Describes the two cases

The two cases of the bound run inside the settings run, since the bench
keeps to twelve runs. Each can also be run alone (``+test=step_bound``,
``+test=step_bound_write``).

.. list-table::
   :header-rows: 1

   * - Case
     - Bound
     - Windows clamped
   * - ``step_bound``
     - The reset value of 6 (1/8 column). Camera B shifts by +1.0, -1.0,
       +0.6 and -0.4 grid pitch over four profiles.
     - 56 of 256 solved, of both signs
   * - ``step_bound_write``
     - 2, written over the register port before the profiles, then 12,
       written so that it lands at edge +9 of window 72, which is the
       first window to take it
     - 30 of 192 (22 at 2, 8 at 12)

The test cases are generated in the copy from the patched model, so the
expected outputs of every case follow the clamp.

Layout
------

The ECO is a script on the routed base database that changes only metal and
vias. It wires the change into spare cells that the base carries for it (see
Spare cells in :doc:`specification`), so every cell, the fill and the clock
tree stay where they are and the ECO revision reuses the base's front-end
masks:

1. The patched RTL is synthesized in full. This netlist is the reference for
   the equivalence check and for sign-off.
2. The change itself (``flow/eco/step_bound_patch.sv``) is synthesized alone
   against ``flow/eco/step_bound_patch.sdc``, into the types of the step bound
   spare pool alone. It contains the address decode, the write and reset of
   the bound, an OR into the low eight read data bits and the clamp. It reads
   only registers that exist in the base.
3. ``flow/eco/eco.tcl`` opens the base's ``6_final.odb``, cuts each
   ``u_estimator.step_x`` register from its functional loads so that the
   clamp drives them, and puts the OR in front of
   ``u_register_bank.read_data[7:0]``.
4. The eight bound registers are spare flip-flops of the pool, which already
   sit on ungated leaves of ``clk`` and on the chains. Their data inputs leave
   the tie, and their outputs, the chain links, also carry the bound. The
   reset value of 6 comes from the patch's synchronous reset.
5. Each patch cell settles at the mean place of the pins it connects to and
   is matched to a free spare of its type. Swaps that shorten the patch's
   nets are kept, with the clamp's nets counted three times.
6. A net with more than eight loads is split by a free spare buffer. The
   wires of the touched nets are removed, and the global and detailed router
   route them again around the base wiring.
7. ``flow/eco/repair.tcl`` extracts the wires and times every path through
   the used spares at both corners. A hold miss takes a free spare delay cell
   in front of its endpoint, and a setup miss stops the flow. The stock
   flow's final report and GDS merge follow.

The placement ECO of release 1.2, which added 194 cells in free sites, is
rebuilt from that release's commit (see the README).

An ECO that copies the changed registers' fan-in cones from the new
netlist was not used. The cones of ``history_x``, ``pending_x`` and
``read_data`` take in the whole correction adder and read multiplexer, which
is over the budget of 300 added or moved cells.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make eco-source``
     - Makes the patched copy and runs the model tests and every bench run
       there
   * - ``make eco-synth``
     - Synthesizes the patched RTL into ``build/eco/flow/synth``
   * - ``make eco``
     - Patches the routed base and writes ``build/eco/results/6_final.*``
   * - ``make eco-equiv``
     - Proves the ECO's final netlist equal to the patched RTL
   * - ``make eco-scan-shift``
     - Shifts through every scan chain of the ECO's final netlist, and checks
       that a cut link is caught
   * - ``make eco-signoff``
     - Runs sign-off with ``signoff/pfu_eco.toml``

The base must be built first (``make final``). ``signoff/pfu_eco.toml`` uses
the same limits as the base. Its ``[frozen]`` table holds the base layers
(every cell and fill cell in its place), the clock tree, the pins, their
order and the outline, with no exception, and its goals allow no cell added,
moved or resized. ``make check-spares-eco`` holds the ECO to at most 300
used spares, eight of them flip-flops. The results are in ``runs/eco.rst``.

125 MHz grade
-------------

The grade's ECO revision, ``pfu_125_eco``, wires the same patch into the
routed base of the 125 MHz grade (``make grade-final``). The RTL and test
patches, the patch netlist and the scripts are the ones above. Only the
base, the constraints at 8.0 ns, the layout settings of the grade and the
sign-off configuration differ, and everything is built under
``build/pfu_125_eco``. The patch is mapped for 1.0 ns into the step bound
pool's types, since a faster mapping does not fit the pools' free cells
near the estimator (see the plan in ``runs/eco.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make grade-eco-source``
     - Runs the model tests and every bench run on the patched copy at 8.0 ns
   * - ``make grade-eco``
     - Patches the grade's routed base
   * - ``make grade-eco-signoff``
     - Runs sign-off with ``signoff/pfu_125_eco.toml``
   * - ``make grade-eco-checks``
     - Runs the own checks, the spare count and the layer check
   * - ``make grade-eco-report-patch-paths``
     - Reports the worst setup and hold paths through the patch
   * - ``make grade-eco-views``
     - Writes the hand-off views of the grade's ECO revision
   * - ``make grade-eco-image``
     - Draws the layout with the used spares marked

``make check-eco-layers`` holds either ECO's GDS to changes in Metal1 to
Metal5 and Via1 to Via4, and ``make check-eco-layers-fault`` shows it
failing when only the lower layers are allowed.
