The kit's full DRC deck
=======================

Sign-off leaves the kit's extra DRC rules out, as its release runs do for a
design of over 10,000 cells. They were run once in the background with
``signoff/pfu_full_drc.toml``, the base configuration with
``extra_rules = true``, as ``signoff run signoff/pfu_full_drc.toml --only drc``
with its own ``--out`` and a patience of 12. Two runs were made: ``fdrc-1``
on the GDS of the previous base (the layout that ``signoff-4`` passed), which
started at the beginning of the work on height steps, and ``fdrc-2`` on the
GDS of ``layout-7``, the base that ``signoff-7`` and ``release-1`` passed.

The deck runs in parts, each in a KLayout process of its own. Every part that
finished found no marker:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - ``fdrc-1``
     - ``fdrc-2``
   * - main deck (front, back, wells)
     - the rules that sign-off always runs
     - 0 markers, 54 min
     - 0 markers, 59 min
   * - extra1, extra2, extra3, extra5
     - the extra rules of the metal, via and slot layers
     - 0 markers, 20 to 42 min
     - 0 markers, 20 to 44 min
   * - extra0
     - 179 extra front-end rules (``NW.a`` and on)
     - 0 markers, 4 h 7 min
     - not finished after 2 h 38 min
   * - extra4
     - the latch-up rules ``LU.c`` and ``LU.c1``
     - not finished after 4 h 12 min
     - not finished after 2 h 38 min

``fdrc-1`` was stopped by hand after 4 h 12 min, with only extra4 left, so
on the previous base every extra rule but the two latch-up rules ran and found
nothing. ``fdrc-2`` was stopped by hand after 2 h 38 min, when the work was
landed; extra0 took 4 h 7 min on the previous base, so it would have needed
about 1.5 h more. On the released base, the front-end and latch-up extra
rules therefore have no result. Each part runs on one core, and the sign-off command's notes give
over an hour with the extra rules for a 3 x 3 mm die. Density rules were
not run. The markers, where any, would be in
``build/signoff/full_drc_7/drc/*.lyrdb``.

Run ``fdrc-3``
--------------

``fdrc-3`` ran the same configuration on the GDS of the released base (taken
from a clean clone's build of release 1.0, whose DEF is byte for byte that of
``layout-7`` and of release 1.1's base) with two cores (``-j 2``), from the
start of the release 1.1 work. With two cores the sign-off command ran the
main deck in three parts one after the other, and the extra rules as the
kit's whole maximal deck in one flat, single-threaded KLayout process, which
writes no progress log.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
     - Time
   * - Wells
     - 0 markers
     - 11 min
   * - Front end
     - 0 markers
     - 10 min
   * - Back end
     - 0 markers
     - 8 min
   * - Extra rules (maximal deck, flat)
     - not finished, stopped by hand
     - 5 h 17 min

The main deck found nothing on the released base. The extra rules were
stopped unfinished when the work was landed, so on the released base they
have no result in any run, and the latch-up rules have never finished on any
layout. In ``fdrc-1`` every extra part but the latch-up rules found no marker
on the previous base. The markers of the finished parts are in
``build/signoff/full_drc_8/drc/*.lyrdb``. Density rules were not run.

Run ``fdrc-4``
--------------

``fdrc-4`` ran the same configuration with six cores on the GDS of
``recovery-7``, then the base of release 1.2, from the start of the work on
the area goal. The main deck and the extra parts extra1, extra2, extra3 and
extra5 found no marker within 1 h 40 min. It was stopped by hand after
1 h 53 min, with extra0 and extra4 unfinished, once ``recovery-15`` had
replaced ``recovery-7`` as the base. On ``recovery-15``, the base of release
1.2, the extra rules have not run.

Run ``fdrc-6``
--------------

``fdrc-6`` ran the same configuration with eight cores (``-j 8``) on the
GDS of ``spares-5``, the base of release 1.3, as soon as that base was built,
as ``signoff run signoff/pfu_full_drc.toml --only drc -j 8 -D
layout=build/fdrc6_input --out build/signoff/full_drc_6``, with the layout's
DEF, GDS and netlist copied to ``build/fdrc6_input`` first. The rebuilt base
of ``release-7`` has the same DEF. The parts started at 01:15 after the GDS
was prepared, each in a KLayout process of its own:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Result
     - Time
   * - Wells, front end, back end
     - the rules that sign-off always runs
     - 0 markers
     - 42, 40 and 29 min
   * - extra1, extra2, extra3, extra5
     - the extra rules of the metal, via and slot layers
     - 0 markers
     - 20, 20, 66 and 30 min
   * - extra0
     - 179 extra front-end rules (``NW.a`` and on)
     - ended by a time-out (SIGTERM) after its first 16 rules, the
       ``NW``, ``PWB``, ``NBL`` and ``NBLB`` rules, with 0 errors each
     - 3 h 11 min
   * - extra4
     - the latch-up rules ``LU.c`` and ``LU.c1``
     - not finished
     - over 3 h

Every part that finished found no marker. extra0 was ended at 04:26 by a
SIGTERM, which its log shows inside the rule after ``NBLB.d``. It was not
ended by hand, and the time-out that the sign-off command gives each part,
scaled by the patience of 12, is the likely cause. extra4 was still running
after 3 h 13 min, when this record was written. On release 1.3's base the
front-end extra rules therefore have a result for their first 16 rules only,
and the latch-up rules none, as on every earlier base. The markers, where any, would be in
``build/signoff/full_drc_6/drc/*.lyrdb``. Density rules were not run.

Run ``fdrc-7``
--------------

``fdrc-7`` ran the same configuration on the GDS of release 1.3's base, from
the clean clone of ``release-7``, at the start of the work on the 125 MHz
grade, as ``signoff run signoff/pfu_full_drc.toml --only drc -j 9 -D
layout=build/fdrc7_input --out build/signoff/full_drc_7``. Its patience is
now 30, so that no part is ended by the time-out that stopped extra0 in
``fdrc-6``. With nine cores the sign-off command ran four parts at a time,
each in a KLayout process of its own, and started the next as one ended. The
parts started at 04:51:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Result
     - Time
   * - Wells, front end, back end
     - the rules that sign-off always runs
     - 0 markers
     - 11, 10 and 8 min
   * - extra1, extra2, extra3
     - the latch-up rules ``LU.a``, ``LU.d`` and ``LU.d1``
     - 0 markers
     - 20, 19 and 18 min
   * - extra5
     - the extra rules of the metal, via and slot layers (93 rules,
       ``M1.c`` and on)
     - 0 markers
     - 10 min
   * - extra0
     - 179 extra front-end rules (``NW.a`` and on)
     - 0 markers over its 194 rule checks (``NW.a`` to ``LBE.f``)
     - 3 h 49 min, ended 08:40
   * - extra4
     - the latch-up rules ``LU.c`` and ``LU.c1``
     - not finished when this release landed
     - over 5 h 16 min

The logs of extra1 to extra3 name their rules, and show that the record of
``fdrc-6`` above called them metal rules in error: there, as here, they are
the latch-up rules ``LU.a``, ``LU.d`` and ``LU.d1``, and they found no
marker on release 1.3's base in both runs. extra0 and extra4 write their
logs in large blocks, so a part's log can stay empty for hours while it
runs: extra0's log was empty until the part ended.

On release 1.3's base, every extra rule but ``LU.c`` and ``LU.c1`` has now
run and found no marker, the front-end rules for the first time in full. The
latch-up rules of extra4 have still never finished on any layout of the
block. The markers, where any, are in
``build/signoff/full_drc_7/drc/*.lyrdb``. Density rules were not run. The
grade's base was stable only after the first hour, so the run stayed on
release 1.3's base, and the grade's GDS got its own run, ``fdrc-8``, once the
release run had ended.

Run ``fdrc-8``
--------------

``fdrc-8`` ran the same configuration on the GDS of the 125 MHz grade's base
(``grade-3``, from the clean clone of ``release-8``) once that base was
stable, as ``signoff run signoff/pfu_full_drc.toml --only drc -j 6 -D
layout=build/fdrc8_input --out build/signoff/full_drc_8g``, from 09:06. It
had about an hour before this release had to land, so only the shorter parts
could end:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Result
     - Time
   * - Wells, front end, back end
     - the rules that sign-off always runs
     - 0 markers
     - 13, 11 and 10 min
   * - extra1, extra2
     - the latch-up rules ``LU.a`` and ``LU.d``
     - 0 markers
     - 19 min each
   * - extra5
     - the extra rules of the metal, via and slot layers
     - 0 markers
     - 12 min
   * - extra3
     - the latch-up rule ``LU.d1``
     - not finished when this release landed
     - over 21 min (18 min on release 1.3's base)
   * - extra0
     - 179 extra front-end rules
     - not finished when this release landed
     - over 1 h 1 min
   * - extra4
     - the latch-up rules ``LU.c`` and ``LU.c1``
     - not finished when this release landed
     - over 1 h 1 min

On the grade's base, the main deck, the latch-up rules ``LU.a`` and ``LU.d``
and the extra rules of the metal, via and slot layers found no marker. The
front-end extra rules, which took 3 h 49 min on release 1.3's base,
``LU.d1``, ``LU.c`` and ``LU.c1`` have no result on the grade. The markers,
where any, are in ``build/signoff/full_drc_8g/drc/*.lyrdb``.

Run ``fdrc-9``: the extra rules alone, in deep mode
---------------------------------------------------

The kit's maximal deck offers two run modes, flat and deep, and a thread
count (its ``run_mode`` and ``threads`` switches). Its own runner defaults to
deep mode. Sign-off runs each part of the deck flat on one thread. Deep mode
keeps the layout's hierarchy, so a rule is computed once for each cell and
its surroundings rather than for every placed copy. It checks the same rules
over the whole layout, and its results stand for the flat layout.

``LU.c`` and ``LU.c1`` check that an NWell tie, or a substrate tie, that
abuts a transistor's diffusion lies within 6 um of a contact. Each grows the
contacts next to the tie by 0.21 um at a time, 29 steps, inside the
diffusion of the transistors, and flags the part of the tie that the growth
does not reach. Flat, every step is a sizing and an AND over every
diffusion shape of the die.

``make drc-rules`` cuts the kit's deck at run time to the named rules and
the derivations that they need (``scripts/drc_rule_deck.py``: 22 of 573
derivations for ``LU.c``), and runs KLayout in deep mode. ``fdrc-9`` ran it
on the GDS of the grade's base (release 1.4, copied to
``build/fdrc9_input``) from the start of the session, ``LU.c`` and ``LU.c1``
each alone with four threads, and the front-end extra rules with ``LU.d1``
(165 rules) with two:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Result
     - Time
   * - ``lu_c``
     - ``LU.c``
     - 0 markers
     - 12 min (1.06 cores used, 2.7 GB)
   * - ``lu_c1``
     - ``LU.c1``
     - not finished, stopped by hand once ``lu_c1_tiled`` had ended
     - over 5 h (1 core, 2.9 GB)
   * - ``lu_c1_tiled``
     - ``LU.c1``, flat in tiles of 200 um with 20 um borders, 12 threads
     - 0 markers
     - 12 min (3.2 GB)
   * - ``lu_c_tiled``
     - ``LU.c``, as ``lu_c1_tiled`` with 4 threads
     - 0 markers, as in deep mode
     - 14 min
   * - ``lu_c1_tiled_eco``
     - ``LU.c1`` on the ECO's GDS, as ``lu_c1_tiled``
     - 0 markers
     - 12 min
   * - ``lu_c_tiled_base13``
     - ``LU.c`` on release 1.3's base (``fdrc7_input``), as ``lu_c_tiled``
       with 3 threads
     - 0 markers
     - 18 min
   * - ``lu_c1_tiled_base13``
     - ``LU.c1`` on release 1.3's base, as ``lu_c1_tiled`` with 11 threads
     - 0 markers
     - 10 min
   * - ``front_lu_d1``
     - 164 front-end extra rules and ``LU.d1`` (195 rule checks)
     - 0 markers
     - 2 h 4 min (4.7 GB)
   * - ``lu_c_eco``
     - ``LU.c`` on the GDS of the grade's ECO revision (``grade-eco-1``)
     - 0 markers
     - 18 min, beside the release run
   * - ``front_lu_d1_eco``
     - the front-end extra rules and ``LU.d1`` on the ECO's GDS
     - 0 markers (195 rule checks)
     - 2 h 13 min, beside the release run

The front-end extra rules, which took 3 h 49 min flat on release 1.3's base
(``fdrc-7``), took 2 h 4 min in deep mode on the grade's, and every rule
that sign-off leaves out has now run on the grade's base except as the table
shows. The grade's ECO revision changes only Metal1 to Metal5 and Via1 to
Via4 against that base (``make check-eco-layers``). The latch-up rules read
none of those layers, so their results hold for the ECO's GDS, and ``LU.c``
ran on it as well, with the same result. Some front-end extra rules (the
seal ring, pad and MIM rules) read the metal layers, so that part ran again
on the ECO's GDS (``front_lu_d1_eco``).

``LU.c1`` did not finish in deep mode. Read from the deck, it grows the
contacts of every N+ diffusion beside an abutted substrate tie inside all
diffusion that poly does not cover, while ``LU.c`` grows only inside the
diffusion of transistors, and it writes nothing to its log until it ends. In
deep mode it kept one core busy for the whole run, with four threads
allowed, so more threads did not shorten it. It was stopped by hand after
5 h 1 min, unfinished, once the tiled run below had ended.

``LU.c1`` was then run flat in KLayout's tiled mode (``DRC_TILES``), which
the deck does not offer as a switch: the script adds the tile size and
border after the deck sets its mode. Tiled mode runs the same rules flat,
tile by tile over the whole layout, each tile with every shape within its
border, and spreads the tiles over the threads. A marker depends only on
shapes within the rule's reach of it, 6 um of growth from the contacts and
the tie's own edges, so with borders of 20 um every tile sees all that
decides its markers. A marker that crosses tile edges can be counted once in
each tile, so counts can exceed deep mode's, but a clean result is clean
either way. Run so, ``LU.c1`` ended with no marker in 12 minutes, using up
to 11 cores, and ``LU.c`` gave the same result as in deep mode. Every extra
rule of the kit now has a result on the grade's base, with no marker. Both
latch-up rules then ran the same way on release 1.3's base, whose layout
releases 1.4 and 1.5 rebuild, and found no marker there either, so with
``fdrc-7`` every extra rule has a clean result on the 117.5 MHz base too.
The two ECO revisions change only metal and vias, which the latch-up rules
do not read.

``make drc-rules-fault`` draws a PMOS beside an abutted NWell tie of 15 um
with no contact of its own, and an NMOS beside such a substrate tie
(``scripts/drc_fault_layout.py``). ``LU.c`` in deep mode and ``LU.c1`` in
tiles of 200 um with 20 um borders each report a marker, and ties of 2 um
gave none in either mode. In tiles of 5 um the long ties gave three markers
with borders of 10 um, and none with a border of 1 um, under the rule's
reach.

Run ``fdrc-10``: front-end extra rules on the ECO revision's GDS
----------------------------------------------------------------

Some front-end extra rules (the seal ring, pad and MIM rules) read the metal
layers, so their result on the 117.5 MHz base did not stand for its ECO
revision, whose patch changes Metal1 to Metal5 and Via1 to Via4.
``fdrc-10`` ran the front-end extra rules and ``LU.d1`` on the ECO
revision's GDS (release 1.5's ``pfu_eco``, copied to
``build/fdrc10_eco_input``), in the deck's deep mode on two threads, as
``front_lu_d1_eco`` did on the grade's ECO:

.. code-block:: text

   make drc-rules DRC_RULES='*' DRC_EXCEPT="LU.a LU.c LU.c1 LU.d M[1-5].* M[1-5]Fil.* TM[12]Fil.* Slt.* V[1-4].*" \
       DRC_NAME=front_lu_d1_pfu_eco DRC_THREADS=2 DRC_GDS=build/fdrc10_eco_input/6_final.gds DRC_OUT=build/drc_rules/fdrc10

It checked 195 rules and found no marker, in 1 h 41 min with 4.7 GB. Every
extra rule of the kit now has a clean result on both 117.5 MHz revisions.

Run ``fdrc-11``: extra rules on the outlier revision's GDS
-----------------------------------------------------------

The outlier revision (``pfu_outlier``, ``runs/eco.rst``) adds cells, so its
GDS changes the front-end layers where they sit, and all the latch-up rules
and the front-end rules apply. None of its layouts passed sign-off. The runs
took the GDS of ``outlier-4`` and then of ``outlier-6`` (copied to
``build/fdrc11_outlier_input`` and ``build/fdrc11_outlier6_input``), with
the commands of ``fdrc-9`` and ``fdrc-10``:

.. list-table::
   :header-rows: 1

   * - Part
     - Layout
     - Rules
     - Result
     - Time
   * - ``lu_c_tiled_outlier``
     - ``outlier-4``
     - ``LU.c``, flat in tiles of 200 um with 20 um borders, 4 threads
     - 0 markers
     - 16 min (3.2 GB)
   * - ``lu_c1_tiled_outlier``
     - ``outlier-4``
     - ``LU.c1``, as ``lu_c_tiled_outlier``
     - 0 markers
     - 20 min (2.7 GB)
   * - ``front_lu_d1_outlier``
     - ``outlier-4``
     - the front-end extra rules and ``LU.d1``, deep mode, 2 threads
     - stopped by hand after 38 min, unfinished, to run on ``outlier-6``
     -
   * - ``lu_c_tiled_outlier6``
     - ``outlier-6``
     - ``LU.c``, as ``lu_c_tiled_outlier``
     - 0 markers
     - 15 min
   * - ``lu_c1_tiled_outlier6``
     - ``outlier-6``
     - ``LU.c1``, as ``lu_c_tiled_outlier``
     - 0 markers
     - 19 min
   * - ``front_lu_d1_outlier6``
     - ``outlier-6``
     - the front-end extra rules and ``LU.d1``, deep mode, 2 threads
     - 0 markers (195 rule checks)
     - 1 h 48 min (4.6 GB)

Every extra rule of the kit has a clean result on ``outlier-6``'s GDS. The
revision is not signed off (``runs/eco.rst``), so these results describe a
layout that is not released.
