..
   ---------------------------------------------------------------------------
   r45.rst    Release 1.6: hand-off pages, pictures and the force-miss drop
   ---------------------------------------------------------------------------

======================================================================
r45: release 1.6, the hand-off pages, pictures and the force-miss drop
======================================================================

Release 1.6 is 257681f. It changes no layout: it shortens the README, draws
the pictures again so that they can be read, adds the register-file
version's floorplan picture, records the static drop of the low-power A1
stepping with ``CTRL[0]`` set (run r44), and adds a CI check of the
README's table of levels. The verdicts of run r43 and
``runs/release_checksums.txt`` stand for it, as section 2 shows.

1. Builds
=========

In an empty build folder under ``/var/cache``, the seven levels were built
again from the build inputs of release 1.5 with 8 threads, in two streams
as ``make signoff`` runs them: the low-power version and its A1 stepping,
then A0, then A1; the register-file version, then the grade, then the
compact derivative. Both streams ended within 25 minutes, from 19:58 to
20:23. ``make check-checksums`` then gave:

.. code-block:: text

   pass: vtu def 0dbd53225efd1480
   ...
   pass: vtu_rf gds b2d29088976f32ff
   Checksums: 21 of 21 equal

The pictures and run r44 were made from these builds.

2. Files changed since release 1.5
==================================

``git diff --name-status 253f180..257681f`` lists 30 files:

========================================  =====================================================
Files                                     What they are
========================================  =====================================================
``README.md``                             The front page, rewritten
``doc/integration.rst``                   Section 11.3 (force-miss drop), sections 13 to 15
``doc/specification.rst``                 The three floorplan pictures in sections 5.2, 9.2, 11.3
``doc/*.png`` (6)                         The pictures, drawn again; ``floorplan_rf.png`` new
``flow/picture.tcl``                      Layout picture: layers drawn
``flow/floorplan_picture.py``             Floorplan picture: read-data pins of each macro
``Makefile``                              The ``picture`` target's settings only
``scripts/force_miss.mk``,                The force-miss drop's targets and table (run r44)
``scripts/force_miss_supply.py``
``scripts/readme_levels.py``,             The README's table of levels against the record, in
``scripts/checks.mk``, ``ci.mk``,         CI, with its failing case
``tests/cases/readme_levels_bad.md``
``runs/README.rst``, ``runs/r42.rst``,    Run table and records; r43, its console summaries
``runs/r43.rst``, ``runs/r44.rst``,       and ``doc/layout_rf.png`` came with release 1.5's
``signoff/reports/*`` (8)                 records, after 253f180
========================================  =====================================================

None is a build input. ``git diff --stat 253f180..257681f`` over ``rtl``,
``models``, ``constraints``, ``tb``, ``tools``, ``eco``, ``tests/power``,
the three design descriptions, ``signoff/*.toml`` and every file of
``flow`` but the two picture scripts is empty. The picture scripts are in
no stage key and no build or sign-off recipe runs them, and the parts of
the Makefile, ``scripts/checks.mk`` and ``ci.mk`` that changed are the
``picture`` target and two new CI targets, which ``make signoff`` does not
run. Each level's last stage key, which covers the content of every input
of every stage, is the same in a checkout of 253f180 and in one of
257681f:

.. code-block:: text

   A0                  48d1d2c1926bd9b0
   GRADE=1ghz          017d32164a73ee66
   DERIVATIVE=compact  f05a794d68a8d07d
   DERIVATIVE=lp       e28d6c42bc42d594
   DERIVATIVE=rf       94ddf95ea5f4f998

No clean ``make signoff`` was run for this release; r43's, on the build
inputs that release 1.6 keeps, stands.

3. Pictures
===========

Each committed picture was looked at at its size. The three layout
pictures, drawn at 0.45 um a pixel with every layer, showed only the
upper routing layers, which cover the core, so neither the macros nor the
placement could be seen. They were drawn again at 0.3 um a pixel with the
macros and the wiring on M1 and M2 alone (885 by 380 pixels). The
floorplan pictures could be read; they were drawn again with the span of
each macro's read-data pins, which the register-file version's floorplan
picture needs, so that the three stay alike. ``doc/floorplan_rf.png`` is
new, 727 by 408 pixels at 0.36 um a pixel as A0's. The integration notes,
section 15, give the command of each; each picture drawn twice by it gave
the same file.

4. README
=========

The README fell from 160 lines, ten of them over 400 characters, to 130
lines with none over 400. ``make readme-levels`` finds each level's
setup, hold, power and synthesized cells equal to its row of
``runs/signoff.csv`` as rounded, each with its run (7 rows, 0 errors), and
``make readme-levels-bad`` fails as it must on a table with ``vtu_rf``'s
setup changed to +27.4 ps.

5. CI
=====

A fresh clone of 257681f, with an empty ``HOME`` and an empty build folder
under ``/var/cache``, ran ``.ci/run`` from 20:36:02 to 20:43:59 with nothing
else on the machine: ``ci: 22 passed, 0 failed``, exit 0, in 8 minutes.
The new steps since release 1.5 are ``readme-levels`` and
``readme-levels-bad``. Release 1.5's CI took 17 minutes beside other runs
(run r43).

6. Not checked
==============

* No sign-off run was made on this release's builds but r44's power and
  ir checks; the equal stage keys and release checksums carry r43's
  verdicts over.
* The README's figures other than setup, hold, power and synthesized
  cells are checked by no script; they were copied from the run records
  named beside them.
