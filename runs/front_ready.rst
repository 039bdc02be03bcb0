Query ready through a multi-cycle broadcast, and COMPARE_TILES 32
===================================================================

Query ready
-----------

The interface lets ``query_ready`` fall only in reset, in a pass, with 64
queries outstanding, or while the front end holds two queries behind one
that takes more than one cycle. ``spine_query_front`` loaded its ready
register from ``ports_open && !skid_next && pace_free && !full_next``.
``pace_free`` is low in every cycle of a multi-cycle broadcast but the last,
so the port closed for the whole broadcast of a query that was alone in the
front end, although the main register and the skid had room. The skid term
already keeps the front end from overflowing: a query taken while the main
register waits goes to the skid, ``skid_next`` is then high, and ready falls
at the next edge. The fix takes ``pace_free`` out of the term, in the
released unit and in the 1.15 GHz grade's copy (commit ``0e2bbfb``).

The locked engine bench checks this in its run ``test=large``: after the
large rectangles, sixteen queries of more than one cycle are sent alone, and
``query_ready`` must stay high through each broadcast. Runs of
``signoff run signoff/oqe_engine.toml --only design,bench`` with that bench:

================= ====================================== ========================================
run               RTL                                    bench
================= ====================================== ========================================
``bench-ready-1`` commit ``737cc9c`` (before the fix)    15 of 16, ``test=large,seed=3`` fails
``bench-ready-2`` ``737cc9c`` with the one-line fix only 16 of 16
``ci-13``         commit ``0e2bbfb`` (fix and 32 tiles)  16 of 16 at both levels and in the grade
================= ====================================== ========================================

The failure before the fix, first of 16 of the same form::

  BENCH FAIL [large seed 3] core cycle 12079, 11390.497 ns: query_ready low
  in 47 of 50 cycles while a 48-cycle query was broadcast with no query
  behind it

In each of the 16, ready was low in every cycle of the broadcast but the
first. ``bench-ready-2`` kept ``COMPARE_TILES`` at 20, so the fix alone
mends the run; both runs give 1000 queries a kilocycle and a latency of 10
cycles.

COMPARE_TILES
-------------

The package set ``COMPARE_TILES`` to 20, chosen to bring the placed slice
near the planned cell count. The requirements plan 32, and at 32 the slice
is the smallest of the legal values (``slice_compare_tiles.rst``). Commit
``0e2bbfb`` sets 32. The model test
``test_package_builds_32_compare_tiles`` reads the package and checks 32,
a full-screen query of 64 cycles and one cycle for an aligned 256x128-pixel
object; it fails on the package of ``737cc9c``::

  FAILED model/test_oqe_model.py::test_package_builds_32_compare_tiles

The bench measures the value from the spacing of full-screen results:
``full-screen results 64 cycles apart, COMPARE_TILES 32`` in ``ci-13``
(104 cycles apart at 20 in ``bench-ready-1``).

Slice synthesis at 32 tiles: 17,161 cells and 2,295 um2 (19,412 cells and
2,497 um2 at 20), which sets the outline at 83.322 x 196.56 um and the engine
at 196.668 x 401.76 um (specification, section "Floorplan and clocking").

CI trial
--------

``ci-13``: ``.ci/run`` on a clean clone of ``0e2bbfb`` with an empty HOME,
status 0 in 22 min 2 s, with the trial's processes held to six cores. Both
grades pass lock, design, bench (16 of 16), coverage (100% of lines and
branches at every level), mutants (29 of 30, 18 of 20 in control, the three
survivors of ``mutants.rst``), the four-state run, the slice port checker
(12 of 12) and ``signoff run --early``.
