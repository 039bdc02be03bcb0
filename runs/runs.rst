Run table
=========

Every run of the flow that decided something. For the placed runs, timing is
at SS with the specification's derates and uncertainty, ideal clocks and
placement parasitics, from ``make timing`` (``scripts/placed_timing.tcl``),
and hold, overflow and DRC say "not run". Cells are without taps and fill
(``scripts/cell_count.py`` and ``signoff``'s ``placed_cells``); for the engine
they are the spine's, since the slices are macros there.

============================ ====== ============ ========= ======== ======= ========== ======= ====================== ======
run                          level  stage        WNS (ps)  TNS (ps) hold    overflow   DRC     die (um)               cells
============================ ====== ============ ========= ======== ======= ========== ======= ====================== ======
``slice-place-ct32``         slice  placed       -43.1     -552     not run not run    not run 83.214 x 196.56        18,099
``slice-place-ct20``         slice  placed       +29.2     0        not run not run    not run 83.214 x 196.56        19,566
``engine-place-1``           engine placed       -21.5     -21.5    not run not run    not run 196.452 x 401.76       11,752
``slice-place-2``            slice  placed       +29.2     0        not run not run    not run 83.214 x 196.56        19,566
``engine-place-2``           engine placed       +41.4     0        not run not run    not run 196.452 x 401.76       11,710
``slice-final-0``            slice  routed       +16.5     0        +1.8    none       1       83.214 x 196.56        22,946
``slice-final-1``            slice  routed       -11.2     -11.3    +1.7    none       0       83.214 x 196.56        23,594
``slice-final-2``            slice  routed, ECO  +19.3     0        -0.9    none       0       83.214 x 196.56        23,619
``slice-final-3``            slice  routed, ECO2 +18.7     0        +7.0    none       0       83.214 x 196.56        23,663
``engine-final-1``           engine global route +0.5      0        not run none       not run 196.452 x 401.76       18,767
``engine-final-2``           engine routed       -91.6     -248     -3.7    none       0       196.452 x 401.76       18,633
``scan-order-1``             both   clock tree   +20.3 (a) not run  +6.9    not run    not run 83.214 x 196.56        see (a)
``engine-clock-2``           engine global route +1.5      not run  not run none       not run 196.452 x 401.76       see (b)
``engine-clock-1``           engine global route +2.4      not run  not run none       not run 196.452 x 401.76       see (b)
``slice-final-4``            slice  routed, ECO2 +13.3     0        -16.3   none       0       85.266 x 196.56        22,928
``slice-final-5``            slice  routed, ECO2 +17.8     0        -14.9   none       0       85.266 x 196.56        22,926
``engine-final-3``           engine routed       +3.0 (c)  0 (c)    not run none       0       200.556 x 401.76       see (c)
``slice-final-6``            slice  routed, ECO3 +18.0     0        +4.6    none       0       85.266 x 196.56        22,933
``engine-final-4``           engine routed, ECO3 +13.3     0        +10.3   none       0       200.556 x 401.76       13,863
``engine-final-5``           engine routed, ECO3 -1.2 (d)  -1.2     +10.2   none       0       200.556 x 401.76       see (d)
``engine-final-6``           engine routed, ECO3 +17.2 (d) 0        +6.1    none       0       200.556 x 401.76       see (d)
``engine-final-8``           engine routed, ECO3 +37.8 (e) 0        +4.9    none       0       200.556 x 401.76       see (e)
``slice-final-8``            slice  routed, ECO3 +15.2     0        +4.8    none       0       85.266 x 196.56        22,931
``engine-final-9``           engine routed, ECO2 see (f)   see (f)  see (f) none       see (f) 200.556 x 401.76       see (f)
``engine-final-10`` (g)      engine routed, ECO3 +49.2     0        +10.3   none       0       200.556 x 401.76       14,779
``slice-final-9``            slice  routed, ECO3 +15.2     0        +4.8    none       0       85.266 x 196.56        22,931
``engine-final-11``          engine routed, ECO3 +49.2     0        +10.3   none       0       200.556 x 401.76       14,779
``engine-eco-1`` (h)         engine scan ECO     +23.6     0        +10.3   none       0       200.556 x 401.76       see (h)
``engine-eco-2`` (h)         engine scan ECO     not run   not run  not run none       not run 200.556 x 401.76       14,796
``engine-eco-3`` (h)         engine scan ECO     not run   not run  not run none       not run 200.556 x 401.76       14,796
``engine-eco-4`` (h)         engine scan ECO     +49.8     0        +10.3   none       0       200.556 x 401.76       14,796
``slice-final-10``           slice  routed, ECO3 +15.2     0        +4.8    none       0       85.266 x 196.56        22,931
``engine-final-12``          engine routed, ECO3 +49.2     0        +10.3   none       0       200.556 x 401.76       14,779
``engine-eco-5``             engine scan ECO     +49.8     0        +10.3   none       0       200.556 x 401.76       14,796
``slice-lkg-1`` (i)          slice  leakage ECO  +15.2     0        +4.8    none       0       85.266 x 196.56        22,931
``engine-lkg-1`` (i)         engine leakage ECO  +48.4 (i) not run  +10.3   none       not run 200.556 x 401.76       14,796
``engine-lkg-2`` (i)         engine leakage ECO  +48.4 (i) not run  +10.3   none       not run 200.556 x 401.76       14,796
``engine-lkg-3`` (i)         engine leakage ECO  +48.4 (i) not run  +10.3   none       not run 200.556 x 401.76       14,796
``engine-lkg-4`` (i)         engine leakage ECO  +48.4     0        +10.3   none       0       200.556 x 401.76       14,796
``slice-final-11`` (j)       slice  routed, ECO3 +15.2     0        +4.8    none       0       85.266 x 196.56        22,931
``engine-final-13`` (j)      engine routed, ECO3 +49.2     0        +10.3   none       0       200.556 x 401.76       14,779
``engine-eco-6`` (j)         engine scan ECO     +49.8     0        +10.3   none       0       200.556 x 401.76       14,796
``slice-lkg-2`` (j)          slice  leakage ECO  +15.2     0        +4.8    none       0       85.266 x 196.56        22,931
``engine-lkg-5`` (j)         engine leakage ECO  +48.4     0        +10.3   none       0       200.556 x 401.76       14,796
``slice-final-12`` (k)       slice  routed, ECO3 not run   not run  not run none       224 (k) 83.322 x 196.56        see (k)
``slice-lkg-3`` (k)          slice  leakage ECO  +11.4     0        +8.8    none       0       83.322 x 196.56        21,098
``engine-lkg-9`` (k)         engine leakage ECO  lost (k)  lost     lost    lost       lost    196.668 x 401.76       lost
``slice-lkg-4`` (l)          slice  leakage ECO  +10.9     0        +9.3    none       0       83.322 x 196.56        21,050
``engine-lkg-10`` (l)        engine leakage ECO  +34.8     0        +11.4   none       0       196.668 x 401.76       14,336
``engine-lkg-11`` (l)        engine leakage ECO  +35.8     0        +9.8    none       0       196.668 x 401.76       14,354
``slice-lkg-5`` (l)          slice  leakage ECO  +10.9     0        +9.3    none       0       83.322 x 196.56        21,050
``engine-lkg-12`` (l)        engine leakage ECO  +35.8     0        +9.8    none       0       196.668 x 401.76       14,354
============================ ====== ============ ========= ======== ======= ========== ======= ====================== ======

Inputs of each run:

- ``scan-order-1`` (a): the chain order and lockup latches of commit
  ``f4c6d1d`` tried on ``slice-final-3``'s and ``engine-final-2``'s placed
  databases through the clock tree, 2 and 3 threads; the figures are the
  functional scan-input setup and hold at the slice, from a timer session on
  the tree's database with placement parasitics (``scan_order.rst``). Hold
  buffers 1,651 in the slice and 843 in the spine, against 2,373 and 5,182
  with chains in location order.
- ``engine-clock-2`` and ``engine-clock-1`` (b): the engine's own top tree of
  commit ``3f16d07`` on ``engine-final-2``'s placement, with the views of
  ``slice-final-3``, 4 threads; ``engine-clock-1`` also orders the chains
  after the tree. Hold buffers after the tree 2,579 and 496. Flat timing on
  their global routes is ``flat-grt-4`` and ``flat-grt-3``
  (``clock_tree.rst``).
- ``slice-final-4``: the frozen outline and the revised constraint set,
  commit ``f4c6d1d`` with the ECO of ``79c8a94``, 8 threads; sign-off
  ``signoff-slice-6`` (``layout.rst``).
- ``slice-final-5``: ``slice-final-4`` from its first ECO round, with the
  second round of commit ``0f7c60f``; sign-off ``signoff-slice-7``.
- ``engine-final-3`` (c): the frozen outline with ``slice-final-5``'s views,
  8 threads; first stopped in the clock tree stage (commit ``39913c5``), then
  from synthesis with commit ``ef46d0f`` and, after the tree and scan-order
  fixes, placed again with commit ``6834580``, routed in 14 min with no
  violations. The setup figure is the flow's own after its repair at global
  route; the run had no ECO or sign-off, since ``slice-final-6``'s views
  replaced its inputs. Flat timing at its global route is ``flat-grt-5``
  (``layout.rst``).
- ``slice-final-6``: ``slice-final-5``'s second ECO round through a third
  round with delay cells, commit ``00def82``, 8 threads; sign-off
  ``signoff-slice-9``, SIGNOFF PASS (``layout.rst``).
- ``engine-final-4``: the frozen outline with ``slice-final-6``'s views,
  commit ``00def82``, 8 threads, from synthesis to GDS in 64 min with three
  ECO rounds; sign-off ``signoff-engine-4``, and ``signoff-engine-6``
  SIGNOFF PASS after the slice's ``signoff-slice-11``; flat timing with
  ``slice-final-6`` is ``flat-routed-2`` (``layout.rst``, ``flat_timing.rst``).
- ``engine-final-5`` (d): the scripts of ``engine-final-4`` with the slice's
  views carrying the 150 ps input transition limit (commit ``1e564dd``),
  from synthesis, 8 threads, build folder of its own; figures from
  ``signoff-engine-7``, a sign-off of the timing and electrical groups only.
  Flat timing ``flat-grt-6`` at its global route and ``flat-routed-3``.
- ``engine-final-6`` (d): ``engine-final-5``'s routed database through its
  three ECO rounds again with commits ``fc2f265`` and ``1fb8a2d``, 8
  threads; figures from ``signoff-engine-8`` (timing and electrical groups
  only). Flat timing ``flat-routed-4``. Neither run has a full sign-off or a
  cell count in this table (``layout.rst``).
- ``engine-final-8`` (e): ``engine-final-6``'s routed database through its
  three ECO rounds again at commit ``26ccf97`` (ECO setup margin 40 ps), 8
  threads; figures from ``signoff-engine-10`` (timing, electrical and
  routing groups only). Flat timing ``flat-routed-6``.
- ``slice-final-8``: the slice of ``release-5`` (commit ``26ccf97``, clean
  checkout, 8 threads), bit for bit ``slice-final-7``'s databases; figures
  from ``signoff-slice-13`` (release bars).
- ``engine-final-9`` (f): the engine of ``release-5``, stopped in its third
  ECO round on RSZ-0074 (release record); the second round's ECO timer read
  setup +14.7 ps and hold +9.9 ps before the third round's repair. No
  final stage and no sign-off.
- ``engine-final-10`` (g): ``engine-final-9``'s second-round database
  through the third round at commit ``5fc8b4d`` (the RSZ-0074 fallback),
  then the final stage, 8 threads; figures from ``signoff-engine-11`` (all
  checks, every one passing but ``record``). Flat timing ``flat-routed-7``.
- ``slice-final-9`` and ``engine-final-11``: the two levels of the release
  run ``release-6`` (commit ``5fc8b4d``, clean checkout, 8 threads), bit for
  bit the databases of ``slice-final-8`` and ``engine-final-10``; figures
  from ``signoff-slice-14`` and ``signoff-engine-12``, and with the release
  bars ``signoff-slice-15`` and ``signoff-engine-13``. Flat timing
  ``flat-routed-8``.
- ``engine-eco-1`` to ``engine-eco-4`` (h): release 1.1's scan port ECO
  (``scripts/scan_eco.tcl``) on a copy of ``engine-final-11``'s final
  database, 8 threads, each with its rule (scan port ECO record):
  repeaters and LVT buffers, SLVT buffers everywhere, SLVT buffers where
  they were not yet, and the committed script of commit ``0c2d870``, whose
  database and netlist are bit for bit ``engine-eco-2``'s. Flat timing
  ``flat-routed-9`` to ``flat-routed-11`` on the first three. Figures from
  ``signoff-engine-14`` (``engine-eco-1``; every check passed but
  ``frozen``, whose ``except`` then named cells that had not moved, and
  ``record``), ``signoff-engine-15`` (``engine-eco-4``, ``--record``),
  ``signoff-engine-16`` and ``-17`` (``engine-eco-4``, ``--release``;
  both failed ``levels`` and ``record``: the check ``levels`` and the slice
  power read the slice's sign-off in the folder beside the run's output,
  and there stood none, then release 1.0's release run of the slice, which
  had read the slice from a build outside its checkout and so names no GDS
  that ``levels`` can match; the power then left out the slices' 42.95 mW)
  and ``signoff-engine-18`` (``engine-eco-4``, ``--release``, beside the
  slice's sign-off ``signoff-slice-14`` of the same database).
  ``engine-eco-1`` placed 31 cells more than ``engine-final-11``, and the
  other three 17.
- ``slice-final-10``, ``engine-final-12`` and ``engine-eco-5``: the release
  run ``release-7`` (commit ``0c2d870``, clean checkout, 8 threads); the
  first two bit for bit ``slice-final-9`` and ``engine-final-11``, the ECO's
  engine bit for bit ``engine-eco-4``. Figures from ``signoff-slice-16``
  and ``signoff-engine-19``, and with the release bars
  ``signoff-slice-15`` and ``signoff-engine-18`` on the same databases
  (``slice-final-9`` and ``engine-eco-4``). Flat timing
  ``flat-routed-12``.
- ``slice-input-transition-1``: ``make input-transition-probe`` on
  ``slice-final-6`` (constraints document, section "Input transition").

- ``slice-place-ct32``: the RTL of the first integration with
  ``COMPARE_TILES`` of 32, 8 threads. First synthesis 17,161 cells (2,295 um2
  of cells, 2,881 flops, 31 clock gates).
- ``slice-place-ct20``: commit ``b60a888`` with ``COMPARE_TILES`` of 20, 8
  threads. Synthesis 19,491 cells (2,504 um2, 2,871 flops, 31.7% SLVT before
  repair); placed 26.0% SLVT, utilization 57.1%.
- ``engine-place-1``: the working tree before commit ``f8a5b00``
  (``COMPARE_TILES`` of 20, readies gated by the spine's reset
  synchronizer), 8 threads. Its one failing endpoint is in
  ``engine_place_reset_ready.rst``.
- ``slice-place-2`` and ``engine-place-2``: the working tree of commit
  ``f8a5b00`` with the depth router's own synchronizer, 6 threads. The slice's
  result equals ``slice-place-ct20``, since its RTL did not change. Spine
  synthesis 12,235 cells (3,418 flops, 128 clock gates); placed 12.6% SLVT,
  slice 26.0%. The floorplan and scan checks passed at both levels: chains of
  476, 798, 798 and 799 flops in the slice, and 58, 1116, 1117 and 1117 in the
  spine.

Worst endpoints of ``slice-place-2`` and ``engine-place-2``::

  u_reproject/depth_rounded[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  885.0  855.8   29.2 (MET)
  u_reproject/depth_rounded[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  885.0  853.7   31.3 (MET)
  u_reproject/quadrant_y[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)     885.0  853.5   31.5 (MET)

  u_spine/u_query_front/outstanding[6]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  889.2  847.9   41.4 (MET)
  u_spine/u_query_front/outstanding[2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  884.0  832.7   51.3 (MET)
  depth_ready (output)                                                       538.0  434.9  103.1 (MET)

The worst ring paths are the synchronizer first stages, with about 800 ps to
spare.

- ``slice-lkg-1`` and ``engine-lkg-1`` to ``engine-lkg-4`` (i): release
  1.2's leakage ECO (``scripts/vt_swap.tcl``) on copies of ``release-7``'s
  ``slice-final-10`` and ``engine-eco-5`` in a kept build, with the
  scripts as committed in ``990fe0b`` (earlier rules for ``engine-lkg-1``
  to ``-3``, as below), 8 threads; the engine's runs read
  ``slice-lkg-1``'s views. ``engine-lkg-1`` held the spine's swaps to flat
  timing's slack alone and put 7 placements over the slice's budgets
  (``flat-routed-13``); ``engine-lkg-2`` held each swapped cell's own loss
  within its pins' least margin and left 2 over (``flat-routed-14``);
  ``engine-lkg-3`` held each slice pin's slack within its margin and left
  2 over (``flat-routed-15``), since the slice's view gives each transition
  another setup time; ``engine-lkg-4`` holds each pin's arrival or required
  time. Their setup figures are the ECO's own check at SS, which equals the
  sign-off's way of reading; ``engine-lkg-1`` to ``-3`` were not signed off.
  Sign-off: ``signoff-slice-17`` (``--record``) and ``signoff-slice-18``
  (``--release``) of ``slice-lkg-1``, ``signoff-slice-19`` (``--release``, with ``build`` a link inside the checkout, so that the run records the GDS that the engine's ``levels`` check matches), ``signoff-engine-20`` (``--record``, ``engine-lkg-4``, failed ``levels`` alone, from a build outside the checkout), ``signoff-engine-21`` (``--record``) and ``signoff-engine-22`` (``--release``) of ``engine-lkg-4``; flat timing
  ``flat-routed-13`` to ``-16`` (``leakage_eco.rst``).
- ``slice-final-11``, ``engine-final-13``, ``engine-eco-6``, ``slice-lkg-2``
  and ``engine-lkg-5`` (j): the release run ``release-8`` (commit
  ``978d31f``, clean checkout, 8 threads, ``release.rst``). Release 1.1's
  three databases are bit for bit ``release-7``'s ``slice-final-10``,
  ``engine-final-12`` and ``engine-eco-5``, and the two leakage ECOs bit for
  bit ``slice-lkg-1`` and ``engine-lkg-4`` (``make build-compare``; a SPEF's
  and a GDS's dates aside). Figures from the sign-off runs of the same
  databases: ``signoff-slice-16`` and ``signoff-engine-19`` for release
  1.1's; ``signoff-slice-20`` and ``signoff-engine-23`` (``--record``, in
  the run) and ``signoff-slice-21`` and ``signoff-engine-24``
  (``--release``, on the run's build) for release 1.2's. Flat timing
  ``flat-routed-17``.

- ``slice-final-12`` and ``-13``, ``engine-final-14``, ``engine-eco-7``
  to ``-9``, ``slice-lkg-3`` and ``engine-lkg-6`` to ``-9`` (k): the release
  run ``release-9`` (commit ``0e2bbfb``, resumed at ``b140549``,
  ``88aa7f9`` and ``525373c``, ``release.rst``), release 1.3.
  ``slice-final-12``'s three ECO rounds ended with 224 router violations
  (the DRC column gives the router's count, not sign-off's); the run went on
  from its route as ``slice-final-13``. ``engine-lkg-6`` (on
  ``engine-eco-7``) failed ``electrical`` and ``clocks`` in
  ``signoff-engine-25``, ``engine-lkg-7`` (on ``engine-eco-8``) ``clocks``
  in ``signoff-engine-26``. Sign-off of the slice: ``signoff-slice-22`` to
  ``-24``, each SIGNOFF PASS on the same database. ``engine-lkg-9`` (on
  ``engine-eco-9``) passed the leakage ECO's own checks and was writing its
  final report when the machine was shut down; its sign-off
  (``signoff-engine-27``), its flat timing (``flat-routed-20``) and the
  build were lost. Flat timing ``flat-routed-18`` and ``-19``.

- ``slice-final-14``, ``engine-final-15``, ``engine-eco-10`` and ``-11``,
  ``slice-lkg-4``, ``engine-lkg-10`` and ``-11`` (l): the release run
  ``release-10`` (commit ``cecaf68``) and its remake from the scan port ECO
  at commit ``317bacf`` (``release.rst``), release 1.3. The flow's routed
  databases ``slice-final-14`` and ``engine-final-15`` and the scan port
  ECOs are signed off only through the leakage ECOs on them, whose rows
  give the figures. ``slice-lkg-4`` (on ``slice-final-14``):
  ``signoff-slice-25`` and ``-26``, SIGNOFF PASS. ``engine-lkg-10`` (on
  ``engine-eco-10``): ``signoff-engine-28``, SIGNOFF PASS, but the budget
  check failed on it (``flat-routed-21``, ring outputs of ``u_slice_se``).
  ``engine-lkg-11`` (on ``engine-eco-11``, which adds the ring outputs'
  delay cells): ``signoff-engine-29``, SIGNOFF PASS, flat timing and the
  budget check pass (``flat-routed-22``).
  ``slice-final-15``, ``engine-final-16``, ``engine-eco-12``,
  ``slice-lkg-5`` and ``engine-lkg-12``: the release run ``release-11``
  (commit ``317bacf``), each database bit for bit its namesake of
  ``release-10``'s remake; sign-off ``signoff-slice-27`` and
  ``signoff-engine-30``, flat timing ``flat-routed-23``.

The routed runs' figures are ``signoff``'s, with propagated clocks and
extracted parasitics, worst over both modes (hold at FF); their inputs and
sign-off results are in ``layout.rst``. ``engine-final-1`` gives the flow's
own figures after global routing; ``engine-final-2`` is its database
detail-routed. DRC counts ``signoff``'s markers.

Records: ``layout.rst`` (the routed runs and their sign-off),
``bench_first.rst`` (the first bench runs on the RTL),
``slice_compare_tiles.rst`` (the choice of ``COMPARE_TILES``),
``engine_place_reset_ready.rst`` (the depth ready path), ``mutants.rst`` (the
mutant runs and their survivors), ``ci_checks.rst`` (the CI flow checks on
broken inputs), ``closure.rst`` (the closure of the first layouts, class by
class) and ``grade_1150.rst`` (the 1.15 GHz grade's trial and runs, with a
table of its own).
