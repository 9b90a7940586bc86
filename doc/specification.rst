Specification of the profile fusion unit
========================================

The profile fusion unit (``pfu``) sits between the peak detectors of a
two-camera laser-line profiler and its profile formatter. Each camera sends one
profile of 1,024 columns, each with a sub-pixel peak row, an intensity and a
peak width. The unit maps every column to X and Z with per-column calibration,
stores the calibrated points, resamples both cameras onto one grid of 1,024 X
points, estimates how far camera B has drifted against camera A, steers camera
B's resampler to cancel that drift, and blends the two into one fused profile.
It sustains one fused point per cycle at 117.5 MHz, so a profile takes at most
1,100 cycles.

Ports, word formats, registers and resets are given in :doc:`interface`. This
page gives the data path, the arithmetic and the cycle timing that fix every
output word and its cycle. The reference model (``model/pfu_model.py``)
implements this page, and the testbench compares the RTL with it cycle for
cycle.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_input_a``, ``u_input_b``
     - ``profile_input``
     - Two-word input buffer, column count, framing checks, profile admission,
       profile number
   * - ``u_calibration_a``, ``u_calibration_b``
     - ``calibration``
     - Coefficient read from two 512x64 memories, X offset quadratic, Z
       polynomial of order ``Z_ORDER``, confidence
   * - ``u_buffer_a``, ``u_buffer_b``
     - ``point_buffer``
     - Column X, column selection and packing, two banks of two 512x32
       memories (even and odd entries), bank states, read capture
   * - ``u_resampler_a``, ``u_resampler_b``
     - ``resampler``
     - Pair fetch and X sum, re-read of a window's last pair, one-cycle
       bracket step, pitch reciprocal, fraction, Z and slope
   * - ``u_estimator``
     - ``alignment_estimator``
     - Point pairing, window sums, least-squares solution, correction update
   * - ``u_fusion``
     - ``fusion``
     - Masks and confidence-weighted blend
   * - ``u_output``
     - ``output_stage``
     - 16-word output buffer and its count of points in flight
   * - ``u_register_port``
     - ``register_port``
     - ``reg_clk`` side of the register port
   * - ``u_register_bank``
     - ``register_bank``
     - Core side of the register port, settings, counts, calibration access

``Z_ORDER`` (1 to 3) is a parameter of the package ``pfu_pkg``. The memories,
clock gates and synchronizers stand behind the wrappers ``sram_512x64``,
``sram_512x32``, ``clock_gate``, ``synchronizer`` and ``reset_synchronizer``.

Cycle notation
~~~~~~~~~~~~~~

Edges of ``clk`` are numbered. "At edge n" means that a register takes its new
value at edge n. "In cycle n" means the period that ends with edge n, in which
combinational logic sees the register values from edge n-1. A stream word is
transferred at edge n when valid and ready are high in cycle n.

Input stage
-----------

Each camera's input stage has a two-word buffer. ``cam_x_ready`` is high in a
cycle when the buffer held fewer than two words after the previous edge and the
core is out of reset. The buffer's first word (the head) is handled in each
cycle by this rule, which looks only at register values:

.. list-table::
   :header-rows: 1

   * - State
     - Head
     - Action in the cycle
   * - Idle
     - Start of profile 0
     - Remove the head, count a word outside a profile
   * - Idle
     - Start of profile 1, write bank free
     - Remove the head, admit a profile in the write bank, send column 0,
       go to Active
   * - Idle
     - Start of profile 1, write bank not free
     - Keep the head
   * - Active, column k expected
     - Start of profile 0
     - Remove the head, send column k; after column 1,023 go to Idle and
       move the write bank on
   * - Active
     - Start of profile 1
     - Keep the head, count a framing error, abandon the profile, go to Idle

A column removed from the buffer in cycle n enters calibration at edge n.
The write bank moves on at the edge at which column 1,023 is sent, and that
bank becomes complete when its last write is sampled (see Point buffer). A
word that arrives in cycle n can be removed in cycle n+1 at the earliest, so an
empty buffer adds one cycle. The profile number is gathered from bit 39 of
columns 0 to 7 and kept with the bank. The camera's ``PITCH`` setting, as held
after the previous edge, is copied when a profile is admitted. Each column
carries that copy through calibration, so every column of a profile uses the
copy of its own admission, even after the next profile is admitted. An
abandoned profile leaves its bank free; the next admitted profile rewrites it
from column 0.

Calibration
-----------

Calibration maps the peak row ``r`` (16 bits, unsigned, 11.5) to an X offset
and a Z with per-column coefficients, and forms a confidence. The coefficient
word of column c is at address c/2 (rounded down) of ``u_coeff_even`` for even
c and ``u_coeff_odd`` for odd c.

.. list-table:: Coefficient word
   :header-rows: 1

   * - Bits
     - Coefficient
     - Format
     - Scale s
   * - 10:0
     - x0
     - signed
     - 0
   * - 19:11
     - x1
     - signed
     - 3
   * - 25:20
     - x2
     - signed
     - 5
   * - 41:26
     - z0
     - unsigned
     - 0
   * - 51:42
     - z1
     - signed
     - 7
   * - 58:52
     - z2
     - signed
     - 9
   * - 63:59
     - z3
     - signed
     - 11

Both polynomials are evaluated by Horner's rule on integers, where ``>>>`` is
an arithmetic shift right, which rounds toward minus infinity:

.. code-block:: text

   acc = a[N] << s[N]
   for k = N-1 down to 0:
       acc = ((acc * r) >>> 16) + (a[k] << s[k])

The X offset uses x0 to x2 (N = 2) and is clamped to -2048..2047, in 1/32 grid
pitch. Z uses z0 to z\ ``Z_ORDER`` (N = ``Z_ORDER``) and is clamped to
0..65535, in Z units. Coefficients above ``Z_ORDER`` are ignored. Every
intermediate value fits 21 bits signed.

The confidence is 0 when the peak is not valid or is saturated. Otherwise it is
``(intensity >> 7) - (width >> 4)``, clamped to 1..15. A confidence of 0 marks
the column as invalid.

The calibrated point (Z, X offset and confidence) goes to the point buffer's
write stage, which forms the column's X and decides what is stored.

Calibration timing
~~~~~~~~~~~~~~~~~~

A column that enters calibration at edge n has its coefficient address in the
memory's input registers at edge n. The memory samples it at edge n+1, and the
word is registered beside the memory at edge n+2. Each Horner step takes two
cycles, a multiply and an add, and both polynomials and the confidence finish
together at edge n+2+2*max(2, ``Z_ORDER``). The write stage loads the point
buffer's write registers one edge later, and the buffer memory samples the
write one edge after that. With ``Z_ORDER`` = 2 the write is sampled at edge
n+8, and in general at edge n+W+1 with W = 3+2*max(2, ``Z_ORDER``).

A register-port access to a coefficient memory loads that memory's input
registers at the first edge at which the stream does not load them. The stream
loads ``u_coeff_even`` for even columns and ``u_coeff_odd`` for odd columns,
one column a cycle at most, so an access waits at most one cycle.

Point buffer
------------

Each camera has two banks, and each bank has an even and an odd 512x32 memory.
The write stage stores only the columns that the resampler needs, packed into
entries 0, 1, 2 and so on, with entry j at address j/2 (rounded down) of the
even memory for even j and of the odd memory for odd j. The two entries of a
pair, j and j+1, are then read in one cycle. The write side fills bank 0, then
bank 1, then bank 0 again; the read side reads them in the same order. A bank
is free, being written, complete, or being read.

Column X and selection
~~~~~~~~~~~~~~~~~~~~~~

The X of column c is ``X(c) = ((c * P) >> 3) + xoff(c)``, where P is the
profile's copy of ``PITCH`` (unsigned 4.8) and xoff the calibrated X offset, in
1/32 grid pitch. X is signed and fits 21 bits. The write stage keeps L, the X
of the last stored column. At column 0 of a profile it sets L to -1,056, clears
its entry count and clears its gap mark. For each column, in column order:

- the column is stored when its confidence is above 0 and X >= L + 32, and the
  entries that it needs fit in the bank's 1,024,
- a column with confidence 0, or with X < L (a fall), sets the gap mark,
- a valid column with L <= X < L + 32 is dropped without a mark,
- once a column does not fit, no later column of the profile is stored.

Every stored pair is thus at least one grid pitch wide, so it holds at least one
grid point and none is skipped on the way up. A fall drops columns until X
climbs above the last stored column, and columns denser than the grid (a steep
flank) keep about one a grid pitch. Columns below X = -1,024 are never stored,
which bounds the pairs that lie below grid point 0 to 32.

Entries
~~~~~~~

A stored column's rise is ``r = X - L``. With r <= 2,047 the column takes one
point entry. With a longer rise it takes a filler entry with the rise r - 32,
which places the filler at X - 32, followed by a point entry with the rise 32,
and both are written at the same
edge (one to each memory). L becomes X, and a point entry takes the gap mark,
which is then cleared.

.. list-table:: Point buffer entry
   :header-rows: 1

   * - Field
     - Point entry
     - Filler entry
   * - Z
     - 15:0
     -
   * - Rise
     - 26:16 (32 to 2,047)
     - 20:0
   * - Gap mark
     - 27
     -
   * - Confidence
     - 31:28 (1 to 15)
     - 31:28 (0)

Unused bits are 0. The X of entry j is the X of entry j-1 plus its rise, and the X of entry 0 is
kept with the bank. A filler carries no point: a pair that contains one has
confidence 0, so a span of more than 2,047 without a stored column gives only
invalid points. The gap mark says that an invalid column or a fall lies between
the entry and the one before, so the points of that pair are invalid too.

Bank complete and free
~~~~~~~~~~~~~~~~~~~~~~

A profile's bank becomes complete at the edge at which the memory samples the
write of column 1,023, or would sample it if the column is not stored. The
entry count and the X of entry 0 are kept with the bank at that edge. The bank
is free again at the edge at which the resampler emits that profile's grid point
1,023.

Profile start
~~~~~~~~~~~~~

Both resamplers start a profile at the same edge. In cycle n, if both
resamplers are idle and both cameras' read banks are complete:

- if the two profile numbers are equal, both resamplers start at edge n,
- otherwise the older profile's bank is freed at edge n and counted in
  ``PAIR_DROP_COUNT``. Camera A's profile is the older when (number of B minus
  number of A) modulo 256 lies in 1 to 127, and camera B's otherwise.

At the start, the resamplers, the estimator's window count and the settings
copies (``MAX_GAP``, ``MAX_SLOPE``, ``MIN_POINTS``, ``DET_MIN``) are loaded,
and ``PROFILE_COUNT`` counts.

Resampler
---------

Each resampler walks its bank onto the grid. Grid point i lies at X = i grid
pitches, which is 32*i in the X unit of 1/32 grid pitch.

Pairs and fetches
~~~~~~~~~~~~~~~~~

Pair p holds entries p and p+1: X, Z, confidence and the upper entry's rise and
gap mark. With N entries in the bank, the last pair is N-2. A fetch of pair p
loads the memories' input registers at edge f (read address p/2 rounded up for
the even memory and p/2 rounded down for the odd memory). The memories sample
them at edge f+1, and the data is registered beside the memories at edge f+2.
That register is the tail of the resampler's queue, so the pair can be used by
the bracket step in cycle f+3. The queue holds up to three pairs.

Pairs arrive in index order, and the resampler keeps a running X, the X of the
lower entry of the next pair to arrive. At the start it is the X of entry 0. A
pair that arrives takes the running X as its lower X, adds the upper entry's
rise for its upper X, and moves the running X on to that sum.

The resampler has a current pair. Its state is the grid index i, the next pair
to fetch q, the current pair and the queue. The number of outstanding fetches,
O, counts pairs fetched but not yet in the queue plus pairs in the queue.

The target of grid point i is ``t = 32*i + Cx``. ``Cx`` is 0 for camera A. For
camera B it is the X correction of i's window (see Correction hand-over).

A bank with fewer than two entries has no pair. The resampler then makes no
fetch and no re-read, sets no refetch flag, and each step emits point i as an
invalid point, if allowed. This rule comes before the bracket step below.

Bracket step
~~~~~~~~~~~~

In each cycle while the resampler runs and i < 1,024, one of these happens,
decided from register values only. ``hi(p)`` is the X of the upper entry of
pair p.

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - No current pair, queue not empty
     - Load: the queue head becomes the current pair
   * - No current pair, queue empty
     - Wait
   * - ``t < hi(current)``, or the current pair is the last
     - Emit point i from the current pair, if allowed
   * - Otherwise, queue empty
     - Wait
   * - Otherwise, ``t < hi(head)`` or the head is the last pair
     - Advance: emit point i from the head, if allowed, and the head becomes
       the current pair
   * - Otherwise
     - Skip: the head becomes the current pair; no point

An emit is allowed when the camera leads the other by fewer than two points
(``i < i_other + 2``, with ``i_other`` the other resampler's grid index, or
1,024 if it is idle), when the camera has fewer than 16 points emitted and not
yet sent at ``out_data`` (see Output stage), and, for camera B at the first
point of a window, when the correction for that window has arrived. When an
emit is not allowed, nothing happens in that cycle (a stop). A blocked emit
while the count of points in flight is 16 is a backpressure stop, even if the
lead also blocks it. Camera B at the first point of a window whose correction
has not arrived may load a pair, but stops instead of emitting, advancing or
skipping. An allowed emit
increments i; the resampler stops running after point 1,023. A stop for want of
output space is a backpressure stop.

Fetch pacing
~~~~~~~~~~~~

In each cycle while the resampler runs, with C = 1 if the step takes the queue
head in that cycle (load, advance or skip) and 0 otherwise, the resampler
fetches pair q and increments q when q is at most the last pair and O - C < 3.
Three
outstanding fetches keep the step supplied at one pair a cycle, and no more
are made, because a pair that waits longer would break the correction's
latency bound.

After a backpressure stop, the fetched pairs are not trusted to the
correction's latency bound, so they are read again. A backpressure stop in
cycle n sets a flag at edge n. In a cycle where the flag is set and the
camera's count of points in flight is below 16, the resampler discards its
current pair, its queue, its outstanding fetches and any re-read, sets q to the
current pair's index and the running X to the current pair's lower X, clears
the flag, and does nothing else (a refetch). Its next fetch is in the following
cycle.

A resampler starts with no current pair, an empty queue and q = 0, and makes its
first fetch in the cycle after its start. A start discards fetches and re-reads
still in flight from the previous profile.

Re-read of a window's last pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One pair can serve many grid points, above all after a gap, and while it does
the pairs in the queue wait. The pair that serves a window's last point could
then be far older than the correction's latency bound allows. The resampler
therefore reads that pair again shortly before it is needed, in cycles in which
the memories would be idle, so the step never stops for it.

In a cycle in which the resampler runs, has a bank with two or more entries,
makes no fetch and no refetch, and its grid index i lies at position 8 to 15
of its window, it finds the due pair. This is the first of the current pair and
the queue, in queue order, for which ``tL < hi`` or which is the last pair,
where ``tL = 32*(i | 15) + Cx`` is the target of the window's last point. When
none of them is, the due pair is the pair after the last one held, if it has
been fetched and is still on its way from the memories. The resampler then
re-reads the due pair: the memories' input registers are loaded with its
addresses at edge D, exactly as for a fetch, and the data is registered beside
the memories at edge D+2, where no fetched pair can be in that cycle, but does
not enter the queue. A step in cycle D+3 that emits from that pair takes its
Z, confidences and gap mark from the re-read data, and at edge D+3 the current
pair or queue entry that holds the pair after the step takes them too. From
cycle D+3 on, the pair counts as read at edge D+1. Its X stays as summed. A
re-read does not count in O.


Fraction, Z and slope
~~~~~~~~~~~~~~~~~~~~~

An emitted point uses its pair (lo, hi) and its target t. With
``p = X(hi) - X(lo)`` and ``d = t - X(lo)``:

- If p > 0, e is the position of p's leading one (p >= 2**e), and
  ``m = ((p << 6) >> e) - 64`` (0 to 63). ``R = floor(65536 / (64 + m))``.
- The fraction is ``f = 0`` if d < 0 or p <= 0, else
  ``f = min(255, (d * R) >> (e + 2))``, in 1/256.
- ``dz = Z(hi) - Z(lo)``. The interpolated Z is
  ``zi = (Z(lo) << 4) + ((dz * f) >>> 4)``, in 1/16 Z unit.
- The slope is ``g = 0`` if p <= 0, else ``(dz * R) >>> (e + 1)``, clamped to
  -2047..2047, in 1/16 Z unit a grid pitch.

For camera B, the Z correction of the point's window is added:
``zi = clamp(zi + Cz, 0, 2**20 - 1)``.

The point's flags:

- in range: ``X(lo) <= t < X(hi)``,
- valid: in range, p > 0, both confidences above 0 and no gap mark on the
  upper entry,
- occluded: p > ``MAX_GAP``,
- steep: ``|g| > MAX_SLOPE``,
- usable: valid, not occluded and not steep.

Its weight is ``w = min(conf(lo), conf(hi))`` when usable and 0 otherwise.

Resampler timing
~~~~~~~~~~~~~~~~

A point emitted by the step in cycle T (registered at edge T) has its pitch
reciprocal registered at edge T+1, its fraction and slope at edge T+2, and its
Z, flags and weight at edge T+3. Both cameras' points i meet at the
estimator's pairing stage, which holds up to two points of each camera and
lets the later one straight through, so the pair is registered at edge
``max(T_A, T_B) + 4``. Let ``T(i)`` be that later emit edge.

Occlusion is judged with the ``MAX_GAP`` copy held after edge T and steepness
with the ``MAX_SLOPE`` copy held after edge T+2, so a point emitted within two
edges of the next profile start is judged by the next profile's
``MAX_SLOPE``.

Fusion
------

The pair registered at edge T(i)+4 is fused, and the fused word enters the
output buffer at edge T(i)+7. The pair register holds ``wA*zA + wB*zB`` and
``wA+wB``, and the fusion stage divides the sum by the total in a 12-bit upper
digit and an 8-bit lower digit, one in each of its two cycles.

- If both points are usable: ``Z = floor((wA*zA + wB*zB) / (wA+wB))``, their
  weighted mean, so two equal points give that same Z. The confidence is
  wA+wB, and both source flags are set.
- If only one is usable, its zi and weight are sent, with its source flag.
- If neither is, Z, confidence and both source flags are 0.

Valid is 1 when either source flag is set. Start of profile is 1 for i = 0.

Output stage
------------

The output buffer holds 16 words. ``out_valid`` is high in a cycle when the
buffer held a word after the previous edge, and ``out_data`` is its oldest
word, so a word that enters at edge n can be sent at edge n+1 at the earliest.
For each camera, the unit counts points emitted by that camera's resampler and
not yet sent at ``out_data``. A camera may emit only when its count is below
16 after the previous edge. The count covers every point in flight, so the
output buffer never overflows, and ``out_ready`` stops only the grid counters.

Alignment estimator
-------------------

The estimator works on windows of 16 grid points, window k holding points 16k
to 16k+15 of its profile. Windows are numbered on from profile to profile and
from reset (64 a profile), so the parity of a window is that of its index in
its profile.

Window sums
~~~~~~~~~~~

A pair whose two points are both usable is included. For an included pair, the
residual is ``r = clamp(zA - zB, -2048, 2047)`` (zB with its Z correction) and
the slope is camera B's g. The pair is registered with its residual at edge
T(i)+4, and the products ``g*g`` and ``g*r`` formed from it are in the sums at
edge T(i)+5. The sums of
window k (n, Sg, Sr, Sgg, Sgr over included pairs) are complete at edge
T(16k+15)+5, which is the sum register's value used for the solution.

Solution
~~~~~~~~

.. code-block:: text

   det   = n*Sgg - Sg*Sg                (never negative)
   numx  = n*Sgr - Sg*Sr
   numz  = Sgg*Sr - Sg*Sgr

The window is rejected when ``n < MIN_POINTS``, ``det < DET_MIN`` or
``det = 0``, or when ``EST_ENABLE`` is 0. Otherwise, with e the position of det's leading one,
``m = ((det << 6) >> e) - 64`` and ``R = floor(65536 / (64 + m))``, the step
is

.. code-block:: text

   step_x = clamp((numx * R + 2**(e+4)) >>> (e + 5), -2048, 2047)    in 1/32 grid pitch
   step_z = clamp((numz * R + 2**(e+9)) >>> (e + 10), -32768, 32767)  in 1/16 Z unit

The steps are rounded to nearest, because a step rounded down would leave the
settled correction half a unit low.

Correction update
~~~~~~~~~~~~~~~~~

Window k's residuals measure the error under the correction C(k) that steered
camera B in window k. The estimator keeps a history H[0], H[1] of the newest
correction of each window parity. At reset both are 0.

.. code-block:: text

   C(k+2) = H[k%2] + step(k)     if window k was solved
   C(k+2) = H[(k+1)%2]           if window k was rejected, the newest correction
   H[k%2] = C(k+2)

Cx is clamped to -32768..32767 and Cz to -2**19..2**19-1. Without the rejection
rule, a window that is rejected between two solved ones would leave windows of
one parity with a different correction from the other, and the fused surface
would ripple with a period of two windows.

Correction timing
~~~~~~~~~~~~~~~~~

Window k's sums are complete at edge T(16k+15)+5. The determinant and
numerators take edges +6 and +7, and the quotient +8 and +9. The new
correction is formed from the step and the history and loaded into camera B's
pending register for its parity, and into the history, at edge +10.

The estimator reads ``EST_ENABLE`` at the edge at which a window's sums are
complete. It copies ``MIN_POINTS`` and ``DET_MIN`` at each profile start.
Window k's solution uses the ``MIN_POINTS`` and ``DET_MIN`` copies held after
edge T(16k+15)+5, so a window whose sums are complete at or after the next
start uses the next profile's.

Correction hand-over
~~~~~~~~~~~~~~~~~~~~

Camera B has two pending registers, one for each window parity, each with a
loaded flag. At reset both hold 0 and are loaded. At B's first point of window
k (i = 16k), the target uses Cx from the pending register of k's parity in
every cycle, and at the edge at which point 16k is emitted the step makes that
register the active correction for the rest of the window and clears its
flag. A load, skip or stop at i = 16k takes nothing. A correction for window k+2 therefore never overwrites the one that
window k+1 is waiting for, including between profiles. B's resampler would
stop at the start of a window whose correction has not arrived; an RTL
assertion shows that this never happens in any test.

Latency bound
~~~~~~~~~~~~~

The correction from window k must reach B's pending register within 16 cycles
of the edge at which the later camera's buffer memory sampled the read address
of the pair used by window k's last point. From that edge (cycle 0 below), the
pair is in the queue at 1, the step uses it at 2+h, where h counts the cycles
it waits in the queue or as the current pair, and the load is at 12+h.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - Buffer memory samples the read address
   * - 1
     - Read data registered beside the memory, the queue's tail
   * - 2+h
     - Bracket step of the window's last point
   * - 3+h
     - Pitch reciprocal
   * - 4+h
     - Fraction and slope
   * - 5+h
     - Interpolated Z, flags, weight
   * - 6+h
     - Pair registered with its residual
   * - 7+h
     - Window sums complete
   * - 8+h, 9+h
     - Determinant and numerators
   * - 10+h, 11+h
     - Quotient
   * - 12+h
     - New correction in the pending register and the history

The bound holds for h <= 4. While each pair serves one or two points, three
outstanding fetches keep h at most 4. While one pair serves more, no pair is
taken from the queue, the queue stays full and the memories are idle, so the
due pair of the window's last point is read again in each idle cycle from
position 8 of the window on. The last point's step U then has a read of its
pair at an edge D with U-7 <= D <= U-3: before U-7 the pair waits behind at most
two others and the current pair, so at most three of the five cycles from U-7
to U-3 take a pair from the queue and fetch, and in the two or more idle ones
the pair is found, in the queue or on its way. That read gives h <= 4 (the
reference model measures the latency over every testbench case, see
``runs/``). A backpressure stop would let fetched pairs
age, so the resampler fetches again after one. A point emitted without a pair,
from a bank with fewer than two entries, counts as h = 0. An RTL assertion in
the estimator checks the bound on every window of every test.

B reaches its first point of window k+2 at least 16 emits after the later
camera's step of window k's last point, at 2+h, so the correction, loaded at
12+h, has arrived.

Profile time
~~~~~~~~~~~~

The unit sends a profile every 1,100 cycles or less, counted between the first
fused words of consecutive profiles, while both cameras offer each next word
as soon as it can be taken and ``out_ready`` stays high. Pauses of either
stream or of ``out_ready`` add their own length.

No rule binds the camera data. Every stored pair is at least one grid pitch
wide, so a pair is skipped only below grid point 0 (at most 32 pairs) or when
B's X correction jumps forward at a window start. A profile takes 1,024
emitting cycles, one cycle for each skip and each stop, and a turnaround of 7
to 9 cycles, which must fit 1,100 cycles. Height steps, gaps and dense flanks
change what is stored, not the time.

Two things still cost time and are left to the correction's size. A forward
jump of B's X correction at a window start skips one pair for each grid pitch
of the jump, and a steady positive Cx skips pairs at each profile start, so the
forward travel of Cx and the pairs below grid point 0 together must stay under
about 60 skips a profile. The step bound of the ECO revision limits each jump
to its setting. A backward jump makes B's first points of the window fall
before their pair, which gives invalid points. A profile whose stored columns
and fillers would exceed 1,024 entries keeps its first columns only (one filler
at column 0 is enough for a profile of 1,024 valid columns one grid pitch
apart).

Clocks, resets and modes
------------------------

``clk`` runs at 8.51 ns and ``reg_clk`` at 50 ns, with no phase relation. The
crossing between them is the register port's four-phase handshake. The
``reg_clk`` side raises a request level with the address, data and write flag
held in registers. The core synchronizes the level in two flip-flops, copies
the held fields when the synchronized level is high and its acknowledge level
is low, performs the access and raises its acknowledge level with the read
data held in a register. It lowers the acknowledge level when the synchronized
request level is low. The ``reg_clk`` side synchronizes the acknowledge level,
gives ``reg_ack`` for one cycle when it rises, lowers the request level, and
raises a new one only when both synchronized levels are low. Only the levels
and their synchronizers are reset; the held fields and the read data are not,
so a reset of one side never changes data that the other side is about to
take. For a core reset this needs ``rst_n`` held for its minimum length
(:doc:`interface`, Resets), which lets the register port finish a transfer
and drop its request before the core leaves reset.

The core resets synchronously. ``rst_n`` passes through the two-flop
``reset_synchronizer``: when ``rst_n`` is first sampled low at edge n, every
core register that has a reset takes its reset value at edges n+2 onward, and
when ``rst_n`` is first sampled high again at edge m, the last reset edge is
m+1. Calibration's and the buffers' memory contents, ``COEFF_INDEX`` and the
staged halves have no reset. Columns calibrated from coefficients that were
never written give undefined points, and with them an undefined choice of
stored columns, so the calibration must be loaded before profiles are sent. Registers that drive memory pins have no reset, and memory
enables are cleared by the synchronous reset, so every path into a memory pin
is timed and a reset never changes a memory input inside its setup and hold
window. The register port side uses ``reg_rst_n``, asserted asynchronously and
released by ``reset_synchronizer``.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are low. In
``shift``, both are high, and the tester drives ``clk`` and ``reg_clk`` at
40 ns. ``test_mode`` takes both resets straight from their ports, opens every
clock gate through its test enable and holds every memory enable low.

Clock gating
~~~~~~~~~~~~

Root clock gates near the clock root stop each camera's front end (calibration
and buffer write side), each resampler, and the back end (pairing, estimator,
fusion, output buffer write side) when they have no work. Their enables come
straight from registers that are computed one cycle ahead, because the gate
has only the part of the cycle that the insertion delay leaves. Register-enable
gates at the leaves are inferred by synthesis, one for every four to eight
bits of an enable. Synthesis left the 381 registers with a synchronous reset
and an enable ungated, so three groups of them that hold for most of a
profile have a gate of their own in the RTL: the register bank's event counts (``u_gate_counts``), camera
B's pending and active corrections (``u_gate_correction``) and the
estimator's correction history (``u_gate_history``). Each gate opens in
reset and whenever its registers may change, and the registers' own
conditions still decide each write. Logic that answers a port in the same
cycle stays on ungated leaves: the input buffers, the output buffer's read
side with ``out_valid`` and ``out_data``, and the register bank with its
synchronizers, access slots and settings. A front end's enable also covers a
pending calibration access, and camera B's resampler and the back end stay
enabled while a correction is in flight. With both streams quiet and nothing
in flight, only the ungated leaves and the clock trunk toggle, and every memory
enable is low.

Scan
~~~~

Every flip-flop is a scan flip-flop after the floorplan, stitched by placement
into eight chains. Chains 0 to 6 are in ``clk`` and chain 7 in ``reg_clk``, so
no chain crosses clocks, and no chain ends on a synchronizer's first stage. The
scan ports are in the RTL, with ``scan_out`` tied low until stitching.

Floorplan
---------

The block is a rectangle 1.5 times as wide as it is tall. Its size follows
from the starting utilization of 52%, which counts the standard cells after
scan insertion and the macros over the core area. The floorplan script
(``flow/floorplan.py``) derives it from the synthesized netlist and prints the
derivation. The outline was fixed at RTL freeze, and the script now takes it
as given and reports the utilization that it leaves. For the frozen netlist of
``Z_ORDER`` = 1 (run ``layout-2``):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis
     - 39,713 of 601,149 um² (5,400 flip-flops)
   * - Scan flip-flops in place of plain ones
     - 78,382 um² more, so 679,531 um² of cells
   * - Twelve macros
     - 1,238,169 um²
   * - Core area at 52%
     - (679,531 + 1,238,169) / 0.52 = 3,687,884 um², 2,352.00 x 1,568.70 um
       at 1.5:1
   * - Core as frozen, snapped to rows and sites
     - 2,354.40 x 1,572.48 um (3,702,207 um²), 51.8% starting utilization
   * - Die, with a margin of 20 sites and 3 rows
     - 2,373.60 x 1,595.16 um (3,786,272 um²)

Each camera's six macros lie flush with its own edge, camera A west and camera
B east, with their signal pins facing a channel. The rows from the south are
given below, with the y of each macro's lower edge.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros
     - Orientation
     - y (um)
   * - 1
     - ``u_coeff_even``
     - MX, pins north
     - 11.34
   * - Calibration channel, 300 um
     - input stage and calibration
     -
     -
   * - 2
     - ``u_coeff_odd``
     - R0, pins south
     - 502.74
   * - Gap, 62 um
     -
     -
     -
   * - 3
     - ``u_bank0_even``, ``u_bank0_odd``
     - MX, pins north
     - 756.00
   * - Buffer channel, 111 um
     - buffer control and read capture
     -
     -
   * - 4
     - ``u_bank1_even``, ``u_bank1_odd``
     - R0, pins south
     - 1,058.40

A calibration channel of 300 um holds the input stage, the coefficient capture
and the Horner stages at about 60% density, and the later stages may spill into
the south of the centre column. The centre column between the two cameras'
buffer rows is 678 um wide and holds both resamplers at the mouths of their
buffer channels, the estimator between them and the fusion stage above. The
north band above row 4 is 334 um tall and holds the output stage and the
register logic. Each macro has a keep-out of 10 um.

Camera A's pins are on the west edge and camera B's on the east edge, on
Metal3, at the height of their calibration channel. ``out_*`` and ``reg_*``
are in the middle of the north edge, and ``clk``, ``rst_n`` and the scan ports
in the middle of the south edge. Signals route on Metal2 to Metal5.

Power grid
~~~~~~~~~~

Metal1 rails follow the cell rows. Vertical TopMetal1 straps, 6 um wide at a
pitch of 60 um, are the block's supply pins, and the rails reach them through
via stacks. Metal5 straps run across each macro at a pitch of 30.24 um and join
its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins to the TopMetal1 straps.
Metal5 straps over the cell rows, as first planned, would run parallel to the
rails and join none of them, so the rails go straight up to TopMetal1 instead.
Nothing is drawn on TopMetal2, which belongs to the chip. The static drop is
judged with the chip's feed points, where its TopMetal2 straps will cross the
block's TopMetal1 pins (see :doc:`integration`).

Clock tree
~~~~~~~~~~

Each clock's tree starts at its port in the middle of the south or north edge.
Leaves carry at most 8 sinks, which is the library's fanout limit, and the
insertion delay must stay within 3.0 ns at the slow corner, counting root
gates, leaf gates and the buffers after them. A root gate and every leaf gate
drive at most four flip-flops directly or one clock buffer, because
``sg13g2_slgcp_1`` has drive strength 1. The memories are taken off the tree
while it is built and hung back on it where they arrive about 0.5 ns ahead of
the registers beside them, never behind a register-enable gate. That advance
covers most of the 0.9 to 1.04 ns of hold on their address, data and mask
pins at the slow corner, and helps the read path, whose data leaves the
memory 6.4 to 6.7 ns after its clock. The constraints limit the slew at every
clock-tree pin to 150 ps, and the tree is built to 120 ps in leaf clusters of
up to 90 um.

Spare cells
~~~~~~~~~~~

The base carries spare cells so that a functional ECO can be made in the
metal and via layers alone, and the ECO revision then reuses every base-layer
mask. The layout script adds them right after global placement, before the
scan chains are stitched (``flow/spares.tcl``). They are not in the RTL,
which is frozen, and synthesis would remove cells that drive nothing. The
netlist proofs compare the final netlist, spares included, with the RTL and
the synthesized netlist. A spare gate drives nothing, and a spare flip-flop
only feeds the next link of its chain, so no output depends on them in
functional mode.

There are two pools:

.. list-table::
   :header-rows: 1

   * - Pool
     - Types
     - Place
   * - Step bound
     - The types of the step bound ECO of release 1.2 (``runs/eco.rst``),
       each with the larger of its count there and its count in the patch
       synthesized into these types alone, plus 10% of that, at least one.
       Two ``buf_4`` and two ``dlygate4sd3_1`` are added for repair, and the
       eight bound registers have nine ``sdfrbpq_2``.
     - Each cell where that ECO placed a cell of its type, beside the
       correction update and the register bank. The generated list
       ``flow/spare_bound_places.csv`` holds the types and places.
   * - General
     - Kits of ``inv_2``, ``inv_4``, ``nand2_1``, ``nor2_1``, ``a21oi_1``,
       ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``xnor2_1``, ``buf_2``, ``buf_4``
       and ``dlygate4sd3_1``. Kits 0, 4, 8 and on add a scan flip-flop with
       reset (``sdfrbpq_1``), kits 2, 6, 10 and on one with set and reset
       (``sdfbbp_1``), and kits 3, 7, 11 and on a ``buf_8``. The register
       port's two kits carry one of each flip-flop on ``reg_clk``.
     - 38 kits over the units' regions, roughly in proportion to their
       registers: four in each resampler, calibration stage, the estimator
       and the output stage, and two in each point buffer, input stage, the
       register bank, the register port and the fusion stage. A unit's placed registers are
       halved along the longer side until there is one part for each kit, and
       the kit goes to the median of its part.

The step bound pool holds 237 cells and the general pool 487, about 1% of
the cells, with 177 tie cells, 11,567 um² in all (run ``spares-5``). The cells are placed where
the lists put them and legalized with the rest.

Every input of a spare gate is tied low, in runs of at most eight pins on one
``tielo``, which keeps the library's fanout limit. A spare gate's output is
left open. A spare flip-flop has its data input tied low, its clock on
``clk``, or ``reg_clk`` in the register port, and its scan enable on
``scan_en``. Its reset is tied high and shares
the regrouped reset ties of the base, and the set flip-flop's set and reset
pins go to their own ``tiehi``. The tree builder hangs each spare flip-flop on
a leaf of its clock near it, and the stitch puts it on a chain of that clock
by its place, so using one changes neither the tree nor the chain order. The
spare cells are kept from repair: the gates and the low tie cells from the
start, and the flip-flops once the tree is built, since the tree builder
stops on a kept sink. The flip-flops' reset ties stay free, so that the base
can regroup them with its own.

A spare register has no reset of its own. A reset value comes from the
patch logic as a synchronous reset, as the step bound's reset value of 6
does. A register that needs an asynchronous reset or set takes the reset or
set pin of a spare, which is rewired from its tie to the reset net.

A metal-only ECO is made in this order (``make eco``):

1. The patch is synthesized into the types of the step bound pool alone, and
   any other type stops the flow.
2. Each patch cell first settles at the mean of the pins it connects to. Each
   type is then matched to its nearest free spares of either pool, and swaps
   that shorten the patch's nets are kept. Nets of the clamp between the X step register
   and the correction adder count three times, since that path holds the
   correction update's reserve, while the decode, the write and the read
   of ``STEP_BOUND`` have a whole cycle.
3. The spares' pins leave their tie nets and join the patch's nets, on the
   routed database.
4. A net that the patch takes over the fanout limit of eight is split by the
   nearest free spare buffer. The touched nets lose their wires and are
   routed again.
5. Paths through the patch are timed with extracted wires. A hold miss takes
   a free spare delay cell, or a buffer, in front of its endpoint. Less than
   0.1 ns of setup stops the flow, since a resize would be a new cell in the
   base layers, and sign-off's maximum wire capacitance is 1.12 times the
   extracted value.

``make spare-inventory`` writes each revision's list of spares, with their
type, place, nearest unit, clock leaf, chain input and whether they are used
(``doc/spares/``). ``make check-spares`` holds the base to no used spare,
every spare flip-flop on a clock leaf and a chain, and a spare flip-flop on
each clock. ``make check-spares-eco`` holds the ECO to at most 300 used
spares, of which exactly eight are flip-flops.

RTL freeze
----------

The RTL is frozen with ``Z_ORDER`` = 1, at 39,725 cells after synthesis
(5,400 of them registers), with a core of 2,354.40 x 1,572.48 um and a die of
2,373.60 x 1,595.16 um, 3,786,272 um². Every RTL change after the freeze has a
reason from a report, a review finding or a failing test, recorded in
``runs/``. The largest, the packed point buffer for review case S2
(``runs/height_steps.rst``), raised synthesis to 42,326 cells (5,701
registers) in the same outline, which leaves a starting utilization of
53.89%.

Release 1.2 takes power and area out of the base in the same outline, and
``runs/recovery.rst`` gives the breakdown that justifies each change. Three
RTL changes were made, each checked by the bench cycle for cycle and by the
netlist's proof against the RTL:

- Calibration no longer runs the first Z Horner step at ``Z_ORDER`` = 1.
  That step multiplied a sum that is always zero and kept 19 constant product
  bits and 7 constant sum bits as registers in each camera, which also hid
  the zero low bits of the next multiplier's input from synthesis. The
  leading coefficient now passes on through its delay line, one stage longer
  (1,463 cells and 16,200 um² less after synthesis).
- The register bank's event counts have their own clock gate.
- Camera B's corrections and the estimator's correction history have their
  own clock gates. These change once in a window of 16 points but were
  clocked in every cycle.

The three gates are described under Clock gating above. Synthesis of that
RTL gives 40,228 cells (5,647 registers), and the starting utilization in the
frozen outline is 52.91%.

That left the standard cells 3.1% over the area goal of release 1.2, with
the scan flip-flops at 48% of the area, so registers were then taken out of
the RTL where two of them hold the same value, where one is loaded again
before it is read, or where logic can follow a register instead of feeding
it. Every output keeps its value in every cycle:

- The estimator registers the determinant and the X numerator at the
  window's end in place of the four products, keeps r*gg and then the Z
  numerator in one register and the X and then the Z quotient in another,
  and reads the exponent, the reciprocal and the X numerator where they were
  first registered. Windows end at least 16 cycles apart, so each solve has
  these registers to itself, and an assertion (``solve_apart``) holds the
  spacing. The pair's slope products are formed after the pair register
  (239 registers in all).
- The fusion stage looks up the reciprocals of the weight total after the
  register that holds the total (16 registers).
- Each point buffer bank has one entry register for both memories, since a
  memory that the entry does not enable ignores its address (34 registers).
- Each queued pair of a resampler keeps neither its index nor its lower X.
  Pairs are fetched in index order and queued only behind a valid current
  pair, so the index is the current pair's plus the slot and one, and the
  lower X is the upper X of the pair ahead (186 registers).

Each calibration stage also notes which of its memories a register access
takes, one register, so that the select of the read's word no longer
crosses the block from the register bank. Synthesis of the release 1.2 RTL
gives 39,810 cells (5,172 registers).

125 MHz grade
-------------

The 125 MHz grade (``pfu_125``) runs ``clk`` at 8.0 ns with the RTL, the
outline, the memories, the pin sides and order, the modes and the
cycle-exact behaviour of the 117.5 MHz revisions. ``reg_clk``, scan shift,
the uncertainties and the port budgets keep their values in ns, since the
peak detectors and the formatter do not get faster with the block. The
grade's layout carries the spare pools of Spare cells above, with the step
bound pool where the step bound goes, and keeps the correction update's
reserve, so that the step bound can follow as a metal-only ECO. That ECO is
not part of the grade yet.

The grade is signed off by ``signoff/pfu_125.toml`` with its locked limits.
Its other targets are goals of that configuration or the project's own
checks (``make grade-checks``):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Judged by
   * - Setup at the slow corner with 5% OCV, hold at the fast corner, both
       modes
     - 0.26 ns and 0.05 ns of uncertainty
     - sign-off, ``slack``
   * - Clock insertion delay at the slow corner
     - 3.0 ns
     - own clock tree check
   * - Clock-pin slew, every corner and mode
     - 150 ps
     - own clock tree check
   * - Static IR drop per rail
     - 3%
     - sign-off, ``ir``
   * - Standard-cell power over the busy window, typical corner
     - 44.6 mW
     - goal ``cell_power_mw``, own busy power check
   * - Standard-cell power over the busy window, slow corner
     - 43.9 mW
     - own busy power check (``check-busy-power-slow``)
   * - Idle standard-cell power over full load, from the workload at 8.0 ns
     - 15%
     - own idle power check
   * - Standard-cell area with the spares
     - 750,000 um²
     - goal ``cell_area_um2``
   * - Correction update's reserve
     - 2.5 ns
     - own reserve check
   * - Sustained throughput, bench at 8.0 ns
     - 1,100 cycles a profile
     - goal ``bench_profile_cycles``
   * - Correction latency from the window's last buffer read
     - 16 cycles
     - bench assertion

The power limits are release 1.2's goals scaled by 8.51/8.0, so a profile
takes no more energy than at 117.5 MHz. The outline is fixed, so the placed
utilization is only recorded, and held to the base's band of 50 to 54% by
the own utilization check.
