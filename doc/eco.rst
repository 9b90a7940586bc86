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
``STEP_BOUND`` at 0 each window parity keeps its X correction, and a rejected
window still passes on the other parity's. At 255 the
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

Outlier column ECO
==================

The revision ``pfu_outlier`` of ``pfu`` changes how a camera's point buffer
treats a column that jumps above the profile for one column. In the base
revision such a column is stored and raises L, the X of the last stored
column, so every later column below it counts as a fall and is dropped. One
column at an X offset of +2,047 leaves about 68 grid points of that camera
invalid (J4 in :doc:`design_review`). In ``pfu_outlier`` the write stage
discards that column when the next column falls back below it. The base
revision ships without the change, which needs the customer's approval, and
``pfu_outlier`` is delivered beside it. Registers and ports are those of
:doc:`interface`.

Rule
----

The write stage of :doc:`specification` (Column X and selection, Entries)
keeps L, the entry count N and the gap mark. The revision adds H_L and H_N,
the values of L and N from before the latest column, and a take-back flag U,
which reset clears. In a cycle in which U is set, the write stage uses H_L
and H_N in place of L and N, for the column in that cycle and for the
bank's entry count if the bank completes at the end of that cycle. The
values that the stage uses are called L' and N' below.

For each column c other than column 0 of its profile:

1. Column c-1 is the held column when N' differs from H_N, which is the
   case exactly when column c-1 was stored.
2. The held column jumps when it took a filler entry (N' - H_N = 2) or when
   the rise of its point entry is above ``MAX_GAP``. ``MAX_GAP`` is read
   from the register in the cycle of column c. The resamplers' copies are
   not used.
3. Column c discards the held column when the held column jumps, column c
   is valid (confidence above 0) and column c falls (X < L').

Column c itself is always handled by the base rules against L' and N'. A
column that discards is therefore dropped as a fall and sets the gap mark.
At the edge that ends the cycle of column c:

- U takes the discard decision, 1 or 0.
- Unless column c discards, H_L and H_N take the values L' and N' that column
  c used, which are -1,056 and 0 for column 0. A column that discards leaves
  them holding the values from before the held column.

In the cycle after a discard, whether the next column arrives then or later,
L' and N' are the values from before the discarded column, so the discarded
entries lie at and above N' and the next stored column overwrites them. A
discard takes nothing else back. The gap mark set by the discarding column
stays, so the next stored entry carries it, and the X of entry 0 kept with
the bank is written again by the next store into entry 0. Column 0 of a
profile discards nothing, since the stage starts over there.

.. list-table::
   :header-rows: 1

   * - Case
     - What happens
   * - The held column took a filler entry
     - It jumps, whatever ``MAX_GAP`` holds, and a discard takes both of its
       entries back (N' falls by 2).
   * - The held column is column 0
     - H_L is -1,056 and H_N is 0, so a discard starts the profile's entries
       over, as at column 0. Column 1 is dropped as a fall, and the next
       stored column becomes entry 0.
   * - The profile's last column
     - Column 1,023 is never held, since no later column of its profile
       follows, and it stays when it jumps. Column 1,023 can discard column
       1,022, and the bank's entry count kept at completion is then H_N.
   * - The held column is the bank's last entry
     - A held column stored as entry 1,023 (N' = 1,024) is discarded like
       any other, and entry 1,023 takes the next stored column.
   * - A column that does not fit
     - It is not stored, so it is never held, and it closes the bank for the
       rest of the profile as in the base revision.
   * - Gap mark
     - The discarding column sets it, so the pair from the last column kept
       to the next stored one gives invalid points. A gap mark that the
       discarded entry carried is not lost, since the mark is set again.
   * - The column after a stored one is invalid, stored, or too close (L'
       <= X < L' + 32)
     - The held column stays. Only the column that directly follows a stored
       column can discard it.

Cost of one outlier
-------------------

Take an outlier at column c of camera K, in a profile that would otherwise
store columns c-1, c and c+2 at X(c-1), X(c) and X(c+2), with X(c+2) >=
X(c-1) + 32. Under the rule, column c is discarded, column c+1 is dropped as
a fall, column c+2 is stored with the gap mark, and the pair from column c-1
to column c+2 gives invalid points. The cost is counted as grid points of
camera K that are usable without the outlier and not usable with it, and it
is at most B:

.. list-table::
   :header-rows: 1

   * - Outlier at
     - B counts the grid points with targets in
   * - Column 0
     - X(0) to X(2)
   * - Columns 1 to 1,021
     - X(c-1) to X(c+2)
   * - Column 1,022
     - X(1,021) up to the end of the grid, since no column follows column
       1,023
   * - Column 1,023
     - X(1,022) to X(1,023). The column is not discarded, and the base
       revision loses the same points.

Each range includes its lower end and excludes its upper end, so a range of
width W holds at most floor((W - 1) / 32) + 1 targets. The targets are 32i
for camera A and 32i + Cx for camera B, with the X correction of the point's
window. At the reset pitch of 1.5 grid pitches a column (48 units), B is 5
for a column inside the profile. Without the rule the same outlier costs
every grid point from X(c-1) up to the first column above the outlier's X.

The jump is judged against ``MAX_GAP`` as the register holds it when the
columns are written, while occlusion is judged against the resamplers' copy
taken when the profile is read. If ``MAX_GAP`` rises in between, the rule can
cost more points than the base revision, because a discarded column's pair
would then have been usable.

A genuine fold, where X rises by more than ``MAX_GAP`` for one column and
then falls back, looks the same as an outlier. Its top column is discarded,
at the cost B against the same profile without that column. The base
revision cannot use that column either, because its pairs are occluded or
carry the gap mark. A fold whose top is two or more columns wide, or whose
top column rises by ``MAX_GAP`` or less, is handled as in the base revision.

Layout
------

``pfu_outlier`` is made from the 117.5 MHz base's routed database under the
requirements' ECO rule: at most 300 cells added, moved or resized together,
macros, the clock tree and the base placement kept, new cells in free
sites, and new flip-flops on existing clock leaves and scan chains
(``signoff/pfu_outlier.toml``). Each camera's patch is 122 cells mapped by
hand (``flow/eco/outlier_cells.py``, proved equal to
``flow/eco/outlier_patch.sv``) and 24 flip-flops. It takes a valid column 0
from the base's own logic and puts L back on its data input, with L's clock
gates opened, at a discard, and the count through a multiplexer on the
count's output in the next cycle.

.. code-block:: text

   make outlier-source        model tests and the bench on the patched RTL
   make outlier-bench-base    the outlier cases on the base RTL, which must fail
   make outlier-patch-equiv   the patch netlist against its module (and -fault)
   make outlier               the layout: patch stage, repair, path check, GDS
   make outlier-signoff       sign-off of the layout

These targets run at commit 90ab023, on release 1.5's base, and take no part
in ``make signoff`` or CI. The revision is not signed off: its layouts miss
setup at the slow corner on camera B's write stage, where that base keeps
+0.028 to +0.097 ns. The layouts and their figures are in ``runs/eco.rst``
(The outlier column ECO on release 1.5's base).

Combining with the step bound
-----------------------------

The two changes touch different units: the step bound the estimator's
correction update and the register bank, the outlier rule the point
buffers' write stages. Their RTL and test patches apply one after the
other, and the model would carry both. A combined revision would start from
the routed base, wire the step bound into its spare pool in metal and vias
as ``pfu_eco`` does, and then add the outlier patch in free sites under the
ECO rule, with the step bound's spares barred from the outlier script's
search: ``outlier-6`` took 25 spares, and four of them (the buffers
``spare_bound_095``, ``spare_bound_096``, ``spare_bound_098`` and
``spare_bound_234``, which drive ``MAX_GAP``'s loads) carry the step bound
in ``pfu_eco``. Both patches' paths would then be timed together; the
outlier rule's miss on camera B's write stage would remain. The combination
has not been built.
