Release runs: ``make signoff`` from a clean checkout
====================================================

Each run is ``make -j3 signoff`` in a fresh clone of the repository, with
``build`` a link to an empty folder, 8 threads a flow (``NUM_CORES``), on
this machine's 15 cores. ``-j3`` lets the slice's sign-off run beside the
engine's flow; the engine's sign-off follows the slice's
(``SIGNOFF_ENGINE_AFTER``), and the checks of the final databases follow
both final stages (``FINAL_AFTER``).

=============== ============= ====================================================
run             commit        how it ended
=============== ============= ====================================================
``release-1``   ``1e564dd``   stopped by itself after 19 min: ``slvt-share`` read
                              the final databases before any flow had written
                              them, since the checks of the final databases had no
                              prerequisite; fixed in ``4e769d0``
``release-2``   ``4e769d0``   stopped after 72 min, in the slice's first
                              ECO round, when ``engine-final-5``'s sign-off showed
                              the views' limit on the slices' clock pins; fixed in
                              ``8d87148``
``release-3``   ``8d87148``   stopped after 9 min, when the ECO's SPEF was
                              found read into no scene; fixed in ``fc2f265``
``release-4``   ``fc2f265``   see below
``release-5``   ``26ccf97``   stopped after 4 h 36 min in the engine's third ECO
                              round (RSZ-0074); see below
``release-6``   ``5fc8b4d``   completed in 5 h 2 min, status 0; both levels
                              SIGNOFF PASS, and again with the release bars;
                              see below (release 1.0)
``release-7``   ``0c2d870``   completed in 5 h 38 min, status 0; slice and ECO engine SIGNOFF PASS; see below (release 1.1)
``release-8``   ``978d31f``   completed in 5 h 35 min, status 0; both leakage ECO levels SIGNOFF PASS; see below (release 1.2)
``release-9``   ``0e2bbfb``   stopped three times and resumed at ``b140549``, ``88aa7f9`` and ``525373c``; cut off at about 03:31 UTC in the engine's leakage ECO, when the machine was shut down, its build lost; see below (release 1.3)
``release-10``  ``cecaf68``   completed in 3 h 15 min, status 2, the budget check failed; made again from the engine's scan port ECO at ``317bacf`` in 43 min, status 0; both levels SIGNOFF PASS; see below (release 1.3)
``release-11``  ``317bacf``   completed in 3 h 7 min, status 0; both levels SIGNOFF PASS, bit for bit ``release-10`` made again; see below (release 1.3)
=============== ============= ====================================================

``release-4``
-------------

Started at 12:18 UTC. The commit has the transition limit on the slice's
data inputs and the ECO's SPEF read into its scenes, but not the slice
views in the engine's ECO sessions (commit ``1fb8a2d``, found while it
ran), so its engine's ECO rounds time no path through a slice.

The slice (run ``slice-final-7``): synthesis to GDS with its three ECO
rounds, then ``signoff-slice-12`` (``make signoff-slice`` inside the run):
**SIGNOFF PASS**, 28 checks. Against ``slice-final-6``, which the README's
figures come from:

=============================== =============== ===============
figure                          slice-final-6   slice-final-7
=============================== =============== ===============
setup slack at SS               +18.0 ps        +15.2 ps
hold slack at FF                +4.6 ps         +4.8 ps
worst slew (SS)                 0.283 ns        0.280 ns
clock latency / skew            222.7 / 42.0 ps 222.7 / 42.5 ps
port skew                       19.2 ps         19.2 ps
clock-pin slew at TT            34.7 ps         34.7 ps
cells placed                    22,933          22,931
cell area                       3,094.5 um2     3,093.9 um2
power at SS                     10.74 mW        10.74 mW
IR drop                         0.32%           0.32%
=============================== =============== ===============

The placement and the clock tree are the same database as
``slice-final-6``'s (the same checksums of ``3_place.odb`` and
``4_cts.odb``); global routing differs, since ``slice-final-6`` was routed
before commit ``79c8a94`` changed the global route's layer adjustment, and
the second and third ECO rounds now repair on the extraction instead of the
placement estimate (commit ``fc2f265``). The setup figure lost 2.8 ps and
stays within the record's 2% of the period.

The engine (run ``engine-final-7``), from synthesis against
``slice-final-7``'s views (with the 150 ps limit on their data inputs) to
GDS with its three ECO rounds, which in this commit read the extraction but
not the slice's views. Flat timing of both levels (``flat-routed-5``,
``make flat-checks`` inside the run), times in ps:

=========== ========= ========== ========= ==========
session     setup WNS setup TNS  hold WNS  hold TNS
=========== ========= ========== ========= ==========
func SS     -12.2     -12.2      +21.7     0
func FF     +178.3    0          +7.2      0
shift SS    +757.2    0          +21.7     0
shift FF    +844.0    0          +7.2      0
=========== ========= ========== ========= ==========

One endpoint misses: ``scan_in[2]`` into ``u_slice_nw``'s
``merge_word[74]``; the next, ``scan_in[5]`` into ``u_slice_ne``, has
+4.4 ps and ``result_ready`` into the query front end +13.1 ps. The clock
insertion check passes at SS and FF (core-clock skew 92.8 and 62.4 ps
across both levels). ``make flat-budgets`` on the run's tables: the core
chains' scan inputs arrive at 649.0 ps against their 620 ps budget, the ring
chain's at 600.8 against 595, and every other interface is within its
budget (depth inputs 71.6 ps to spare, crossbar outputs 42.3 ps). The scan
flush passes through all 4 slice chains and all 20 engine chains.

The engine's sign-off in the run (``signoff-engine-9``, after the slice's):
**SIGNOFF PASS**, 29 checks, ``levels`` among them; setup +2.3 ps at SS,
hold +10.2 ps at FF, 48.05 mW with four slices. Against ``engine-final-4``
(``signoff-engine-6``) setup lost 11.0 ps: this engine's views ask the
setup of a 150 ps transition at every slice input, and its ECO, without the
slice's views, did not repair through them.

The run started at 12:18:20 and ended at 17:11:44 UTC, **4 h 53 min** (with
two other flow runs on the machine for part of the time), with exit status
2: ``flat-checks`` failed on the ``func`` SS session, and make, run without
``-k``, started nothing more. So ``xsim-slice-final``, ``xsim-engine-final``,
``own-checks`` and ``handoff`` did not run in ``release-4``; the four-state
simulation of the RTL, the slice port checker, the scan flush at both
levels and both sign-offs did. ``signoff run --release`` was not run: flat
timing misses, and the engine ECO's fix (commit ``1fb8a2d``) came after the
run's commit. ``runs/signoff.csv`` holds the figures that both sign-offs of
this run recorded.

``release-5``
-------------

``make -k -j3 signoff SIGNOFF_FLAGS="--record --release"`` in a fresh clone
of commit ``26ccf97`` (the engine ECO's 40 ps setup margin and its
fallback on DRT-1231), ``build`` a link to an empty folder, started at
18:05:56 UTC. ``-k`` lets the checks that do not depend on a failed target
go on.

The make's ``signoff-slice`` stopped at once: ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``.
``--record`` and ``--release`` cannot share a run, so the flags asked for
were wrong, not the design; with ``-k`` every target but the two sign-offs
ran on. Both sign-offs were then run by hand in the same clone and build,
with the make's command line and ``--release`` in place of ``--record``.

The slice (run ``slice-final-8``): synthesis to GDS with its three ECO
rounds in 3 h 20 min (18:06 to 21:26 UTC; the three ECO rounds 1 h 57 min
of it, against 1 h 44 min in ``release-4``, with a development run of the
engine on the machine until 19:13). Its databases are bit for bit those of ``slice-final-7``
(the same checksums of ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``,
``5_6_eco.odb`` and ``6_final.odb``; the SPEF differs in its header), since
no input of the slice changed and the flow runs at 8 threads; the ECO's
DRT-1231 fallback did not trigger in it. Its release sign-off
(``signoff-slice-13``, ``signoff run signoff/oqe_slice.toml -D
build=... --out build/signoff/oqe_slice -j 8 --release``, 22:02 to
22:30 UTC): **SIGNOFF PASS** with the release bars, 29 checks passed, the
figures those of ``signoff-slice-12`` (setup +15.2 ps at SS, hold +4.8 ps
at FF, worst slew 0.280 ns, 10.74 mW, ``record`` within 2% of
``runs/signoff.csv``).


The engine (run ``engine-final-9``), from synthesis against
``slice-final-8``'s views: through global and detailed routing to
``5_3_fillcell``; the first ECO round stopped on DRT-1231 in its
incremental route (``u_spine/u_window/g_entry[25].entry_count_q[6]$_DFF_P_/SE``
without an access point) and routed every signal net again (13,233 nets),
the second round repaired on the extraction (setup +22.2 ps and hold
+1.5 ps before it). The third round stopped the run: its setup repair
(repair_timing, 11 endpoints under the 40 ps margin, worst +14.7 ps) failed
at its first move with::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_spine/u_window/place4174/Y' and net 'u_spine/u_window/net4169' at grid
  (97755, 35055): found route to 1 pins, expected 11

So ``engine-final``, the engine's sign-off, flat timing, the scan flush at
both levels, the four-state runs on the final netlists, the own checks and
the hand-off views did not run. What did run: the slice to GDS and its
views, the four-state simulation of the RTL (three runs, ``XSIM PASS``),
the slice port checker (``SLICE PORTS PASS``), and by hand the slice's
release sign-off above. The make ended at 22:41:38 UTC with status 2 after
**4 h 36 min** (16,542 s).

Two fixes were tried on a copy of the run's ``5_5_eco`` database, running
the third round alone, and neither cleared it, so neither was committed:

- marking every net whose global route misses a pin as changed right after
  ``global_route -start_incremental``, so that the incremental router would
  route it again: 3,811 nets were marked, and the repair stopped on the
  same net;
- catching RSZ-0074 and repairing again with ``-skip_buffering``: the same
  error on the same net, so a move other than buffering reads the route too.

The net lies in the spine's window and was not changed by any round before
the repair (see the next section for what its guides hold). No release is
declared. The next steps: find which round leaves that route short
(compare the net's guides with its pins after each round), route such nets
globally again at the end of each round, and make the release run again;
``--record`` and ``--release`` in two runs, the record committed between
them, since the engine's figures will differ from ``release-4``'s.

RSZ-0074 in the third round (commit ``5fc8b4d``)
------------------------------------------------

Read on a copy of ``release-5``'s engine build, running its third round
alone on ``5_5_eco.odb`` at 8 threads:

- ``u_spine/u_window/net4169`` (driver ``place4174/Y``, 11 loads) holds the
  same 24 guides in ``5_3_fillcell.odb``, ``5_4_eco.odb`` and
  ``5_5_eco.odb``: no round changed it, and its guides reach the gcells of
  its pins. The route was not left short by a round.
- ``repair_timing`` sets the parasitics source to detailed routing on any
  routed database (its Tcl reads ``if { [design_is_routed] } {
  est::set_parasitics_src "detailed_routing" }``), so its buffering moves
  build each net's tree from the global router's routes, whatever
  ``estimate_parasitics`` chose before. ``est::set_parasitics_src
  placement`` before the repair changed nothing (same error).
- A full ``global_route`` in the session ahead of the incremental one
  (4 s) gave the same error at the same grid point (97755, 35055): the
  tree built from the router's own route finds only the load in the
  driver's gcell too. So no second global route of the net cures it.
- ``set_dont_touch`` on the net, then the repair again: it stopped on the
  same net, since the buffering move builds the tree before it looks at
  the net's flag.

The fix (``oqe_repair`` in ``scripts/eco.tcl``) runs each repair command
of a round; on RSZ-0074 it reads the net from the logged line (the Tcl
error carries only the code), takes out that net's wire, so that the
database no longer counts as routed and the repair keeps the placement
source, and runs the command again, at most once a net and 20 times in
all. The net is then routed again with the changed ones. A round without
the error runs as before, so the slice's rounds are unchanged.

On the copy (run ``engine-final-10``): the setup repair stopped in its
first pass, after it had raised the worst slack in its view from +14.7 to
+20.2 ps (7 of 11 endpoints left under the 40 ps margin); run again on
trees from placement it swapped 2 cells' threshold voltage and ended at
+43.2 ps with none under the margin; the hold repair inserted 1 buffer, the
delay-cell step none; 162 cells new, moved or next to one, 220 nets routed
again, 0 violations after four passes, 6 min 51 s for the round. The final
stage then took 2 min 54 s. Flat timing of that engine with the slice of
``slice-final-8`` (``flat-routed-7``, ``make -f scripts/flat.mk
flat-timing clock-insertion`` on the two final folders, 3 min):

=========== ========= ========== ========= ==========
session     setup WNS setup TNS  hold WNS  hold TNS
=========== ========= ========== ========= ==========
func SS     +17.9     0          +23.5     0
func FF     +175.1    0          +7.2      0
shift SS    +757.3    0          +23.5     0
shift FF    +844.2    0          +7.2      0
=========== ========= ========== ========= ==========

The worst functional setup path at SS is now inside ``u_slice_sw``'s
reprojection multiplier, no longer a scan input. The clock insertion check
passes: core clock from 391.9 to 484.8 ps at SS (skew 92.9 ps) and from
248.8 to 311.3 ps at FF (62.5 ps), ring clock skew 34.9 and 35.8 ps.

``release-6``
-------------

``make -k -j3 signoff`` in a fresh clone of commit ``5fc8b4d`` (the ECO's
RSZ-0074 fallback), ``build`` a link to an empty folder, started at
00:10:15 UTC; ``SIGNOFF_FLAGS`` at its default, ``--record``. While it ran,
the sign-off of each level with the release bars ran from a second clone,
at the commit that holds the record that ``--release`` compares with
(``signoff run ... -D build=<the run's build> --out
<build>/signoff_release/LEVEL --release``); the slice's once its views were
written, the engine's once its final database was.

The slice (run ``slice-final-9``): synthesis to GDS with its three ECO
rounds and its views in 2 h 53 min (00:10 to 03:03 UTC; detailed routing
44 min, the three ECO rounds 1 h 41 min). Its databases are bit for bit
those of ``slice-final-7`` and ``slice-final-8`` (the same checksums of
``3_place.odb``, ``4_cts.odb``, ``5_6_eco.odb``, ``6_final.odb``, the final
netlist and the four views). The fallback did not trigger in its rounds.
Sign-off in the run (``signoff-slice-14``, ``--record``): **SIGNOFF PASS**,
28 checks, with ``runs/signoff.csv`` left unchanged (the figures are those
recorded from ``release-4``). With the release bars (``signoff-slice-15``,
4 threads, 53 min): **SIGNOFF PASS**, 29 checks, ``record`` among them;
setup +15.2 ps at SS, hold +4.8 ps at FF, 10.74 mW.

The engine (run ``engine-final-11``), from synthesis against those views
to GDS in 1 h 26 min (03:03 to 04:29 UTC; detailed routing 16 min). Its
first ECO round stopped on DRT-1231 and routed every signal net again
(13,233 nets, 71 violations left), as in ``release-5``; the second routed
1,237 nets; the third stopped once on RSZ-0074 on
``u_spine/u_window/net4169``, took that net's wire out and repaired again
on trees from placement, as on the copy (``engine-final-10``). Its final
database and netlist are bit for bit those of ``engine-final-10``.
Sign-off in the run (``signoff-engine-12``, ``--record``, after the
slice's): **SIGNOFF PASS**, 29 checks, ``levels`` among them; setup
+49.2 ps at SS, hold +10.3 ps at FF, 48.06 mW with four slices, IR drop
0.98%, every figure equal to ``signoff-engine-11``'s on ``engine-final-10``.
It wrote the engine's figures into the clone's ``runs/signoff.csv``: setup
and hold as recorded from ``engine-final-10`` (commit ``8d7bbd8``), and
cell area, power and wire length of this engine in place of
``engine-final-7``'s (all within 0.5% of them); that file is now the
record. With the release bars (``signoff-engine-13``, 6 threads, 54 min,
beside the run's own from 04:29 UTC, from a clone of commit ``4cb46fe``
whose record held setup and hold from ``engine-final-10``): **SIGNOFF
PASS**, 30 checks, ``record`` and ``levels`` among them.

Flat timing of both levels in the run (``flat-routed-8``, ``make
flat-checks``): the figures of ``flat-routed-7`` to the tenth of a
picosecond, all four sessions and the clock insertion check at SS and FF
passing:

=========== ========= ========== ========= ==========
session     setup WNS setup TNS  hold WNS  hold TNS
=========== ========= ========== ========= ==========
func SS     +17.9     0          +23.5     0
func FF     +175.1    0          +7.2      0
shift SS    +757.3    0          +23.5     0
shift FF    +844.2    0          +7.2      0
=========== ========= ========== ========= ==========

Core clock from 391.9 to 484.8 ps at SS (skew 92.9 ps) and from 248.8 to
311.3 ps at FF (62.5 ps). ``make flat-budgets`` on its tables gives the
table of ``flat-routed-7`` line for line.

The rest of the run passed: the four-state simulation of the RTL and of
both final netlists (``XSIM PASS``, three runs each), the slice port
checker (``SLICE PORTS PASS``), the scan flush at both levels (``SCAN
PASS``, 4 and 20 chains), the own checks (SLVT 24.1% in the slice, 12.1%
in the spine, 22.4% over the engine; feed points; floorplan and scan at
both levels) and the hand-off views of both levels (10 files and a
manifest each, copied to ``runs/handoff/``). The make ended at
05:12:32 UTC with status 0 after **5 h 2 min** (18,137 s), the release
sign-offs beside it from 03:05 and 04:29 UTC; the engine's release sign-off
ended at 05:23 UTC.

Against the figures that the README gave before this run (``slice-final-6``
with ``signoff-slice-11``, ``engine-final-4`` with ``signoff-engine-6``,
``flat-routed-2``):

==================================== =============== ================
figure                               before          ``release-6``
==================================== =============== ================
slice setup at SS / hold at FF       +18.0 / +4.6 ps +15.2 / +4.8 ps
engine setup at SS / hold at FF      +13.3 / +10.3   +49.2 / +10.3 ps
flat ``func`` setup at SS            -8.8 ps         +17.9 ps
flat hold at FF                      +7.4 ps         +7.2 ps
core-clock skew, SS / FF             95.7 / 64.8 ps  92.9 / 62.5 ps
latest sink, SS                      488.7 ps        484.8 ps
engine clock-pin slew at TT          27.1 ps         55.7 ps
engine port skew                     27.8 ps         18.9 ps
engine IR drop                       0.81%           0.98%
spine cells placed                   13,863          14,779
spine lockup latches                 245             227
spine hold buffers after the tree    592             726
power with four slices               48.1 mW         48.06 mW
==================================== =============== ================

Each difference has its cause in a commit after those runs: the slice's
setup moved with the global route's layer adjustment and the ECO rounds on
the extraction (``release-4``, above); the engine's setup and the flat
figure with the ECO's 40 ps margin (flat timing record); the engine's
cells, latches and hold buffers with the engine rebuilt from synthesis
against views with the 150 ps input limit (commits ``1e564dd``,
``8d87148``), which changes its placement, tree and chain order. The
README's 0.81% IR drop was ``signoff-engine-4``'s, which counted no power
in the slices; ``signoff-engine-6``, the sign-off that the README named
beside it, read 1.05% on the same layout, so the README's figure was wrong
there, and the engine's drop went down, not up. The clock-pin
slew at TT nearly doubled, on the first stage of the depth router's port
reset synchronizer (``u_spine/u_depth_router/u_port_reset_sync``), and
stays within its 60 ps; its cause was not looked into. The README now
gives this run's figures.

``release-7``: release 1.1
--------------------------

``make -k -j3 signoff`` in a fresh clone of commit ``0c2d870`` (the scan
port ECO), ``build`` a link to an empty folder, started at 11:19:57 UTC,
``SIGNOFF_FLAGS`` at its default, ``--record``. The machine also ran a CI
trial and the ECO engine's development sign-offs in its first hours.

The slice (run ``slice-final-10``): synthesis to GDS with its three ECO
rounds and its views in 3 h 14 min (11:20 to 14:34 UTC; detailed routing
done at 12:40, the three ECO rounds 12:41 to 14:28). Its databases are bit
for bit those of ``slice-final-9`` (the same checksums of
``3_place.odb``, ``4_cts.odb``, ``5_6_eco.odb``, ``6_final.odb``, the final
netlist, the LEF and the three Liberty views). Sign-off in the run (``signoff-slice-16``,
``--record``, 14:34 to 14:55 UTC): **SIGNOFF PASS**, 28 checks, setup
+15.2 ps at SS, hold +4.8 ps at FF, 10.74 mW, with ``runs/signoff.csv``
left unchanged. The release bars of release 1.0's ``signoff-slice-15``
stand for this database, which is the same bit for bit; no new release
run of the slice was made.

The engine (run ``engine-final-12``), from synthesis against those views
to GDS in 1 h 22 min (14:34 to 15:56 UTC). As in ``release-6``, its first
ECO round stopped on DRT-1231 and routed every signal net again (13,233
nets), and its third stopped once on RSZ-0074 on
``u_spine/u_window/net4169`` and went on by the fallback. Its databases
are bit for bit those of ``engine-final-11`` (``3_place.odb``,
``4_cts.odb``, ``5_6_eco.odb``, ``6_final.odb`` and the final netlist).

The scan port ECO on it (run ``engine-eco-5``, ``make engine-scan-eco``,
15:56 to 16:09 UTC, 12 min): 53 cells new or resized, the same five moved
(``place5412``, ``place5415``, ``place5416``, ``place5417``,
``place5480``), 77 nets routed again. Its database, netlist and SPEF (but
for the date line) are bit for bit those of ``engine-eco-4`` and
``engine-eco-2``; its GDS was merged again, with a new date inside.

Sign-off of the ECO's engine in the run (``signoff-engine-19``,
``--record``, after the slice's, under ``signoff/oqe_engine_eco.toml``):
**SIGNOFF PASS**, 30 checks, ``frozen`` and ``levels`` among them; setup
+49.8 ps at SS, hold +10.3 ps at FF, 48.08 mW with four slices, IR
drop 0.98%, clock-pin slew 55.7 ps at TT, port skew 18.9 ps,
``cells_added`` 17, ``cells_resized`` 36, ``cells_moved`` 5, ``nets_rerouted``
61. The make ended at 16:58:06 UTC with status 0 after **5 h 38 min**.

Flat timing of both levels in the run (``flat-routed-12``, ``make
flat-checks`` on the ECO's engine): every boundary table and the budget
table equal those of ``flat-routed-10`` line for line. All four sessions
pass (``func`` setup +16.5 ps at SS, hold +7.2 ps at FF; ``shift`` +757.3
ps at SS), the clock insertion check passes at SS and FF (core clock 391.9
to 484.8 ps at SS, skew 92.9 ps, and 62.5 ps at FF), and the budget check
passes::

  flat budgets: PASS, 0 placements over budget, 64 interface checks (func and shift at SS and FF, four slices each)

The rest of the run passed on the ECO's engine: the four-state simulation
of the RTL and of both final netlists (``XSIM PASS``, three runs each), the
slice port checker (``SLICE PORTS PASS``), the scan flush at both levels
(``SCAN PASS``, 4 and 20 chains), the own checks (SLVT 24.1% in the slice,
12.3% in the spine, 22.5% over the engine; feed points; floorplan and scan
at both levels) and the hand-off views of both levels (10 files and a
manifest each, copied to ``runs/handoff/``).


Against the README's figures of release 1.0 (``release-6``), the figures
that this run gives, which the README now states for release 1.1:

==================================== ================ ================
figure                               ``release-6``    ``release-7``
==================================== ================ ================
slice setup at SS / hold at FF       +15.2 / +4.8 ps  +15.2 / +4.8 ps
engine setup at SS / hold at FF      +49.2 / +10.3 ps +49.8 / +10.3 ps
flat ``func`` setup at SS            +17.9 ps         +16.5 ps
flat hold at FF                      +7.2 ps          +7.2 ps
core-clock skew, SS / FF             92.9 / 62.5 ps   92.9 / 62.5 ps
latest sink, SS                      484.8 ps         484.8 ps
budget check                         8 over budget    64 of 64 pass
engine clock-pin slew at TT          55.7 ps          55.7 ps
engine IR drop                       0.98%            0.98%
spine cells placed, SLVT share       14,779, 12.1%    14,796, 12.3%
power with four slices               48.06 mW         48.08 mW
==================================== ================ ================

Every difference comes from the scan port ECO (scan port ECO record).

``release-8``: release 1.2
--------------------------

``make -k -j3 signoff`` in a fresh clone of commit ``978d31f``, ``build``
a link inside the checkout to an empty folder under ``/var/cache``,
started at 23:25:45 UTC, ``SIGNOFF_FLAGS`` at its default, ``--record``.
The make ended at 05:00:32 UTC with status 0 after **5 h 35 min**. No
other run shared the machine until the slice's sign-off, after which the
two ``--release`` sign-offs below ran beside it.

Release 1.1's databases, rebuilt on the way:

- the slice (run ``slice-final-11``): synthesis to GDS with its three ECO
  rounds and its views in 2 h 54 min (23:25 to 02:19 UTC);
- the engine (run ``engine-final-13``), from synthesis against those views
  to GDS in 1 h 25 min (02:19 to 03:44 UTC), and the scan port ECO on it
  (run ``engine-eco-6``, 03:44 to 03:56 UTC).

Release 1.2's leakage ECOs:

- the slice (run ``slice-lkg-2``, ``make slice-leakage`` and
  ``slice-leakage-abstract``), 02:19 to 02:44 UTC beside the engine's
  flow: the swap, the four prune sessions and the four check sessions,
  the final report, the merge and the three views;
- flat timing's slack of each cell on the swapped slice and release 1.1's
  engine (``make flat-cells``), then the engine (run ``engine-lkg-5``,
  ``make engine-leakage``), 04:00 to 04:10 UTC.

``make build-compare`` (``scripts/build_compare.py``) compared each
database file by file, a SPEF's ``*DATE`` line and the dates inside a GDS
aside. Against ``release-7``'s build, release 1.1's databases are the
same in all 25 files (``oqe_slice/final``, ``oqe_slice/views``,
``oqe_engine/final``, ``oqe_engine_eco/final``)::

  build compare: PASS, 18 same, 7 same but dates, 0 different, 0 missing

Against the development build of ``slice-lkg-1`` and ``engine-lkg-4``
(``runs/leakage_eco.rst``), 24 of 26 files are the same (the databases,
netlists, SDCs, SPEFs and GDS files, swap tables, the slice's LEF and
Liberty views and the engine's LEF and FF and TT views)::

  DIFFERENT       oqe_engine_lkg/final/slice_views.sha256
  DIFFERENT       oqe_engine_lkg/views/oqe_engine_SS.lib
  build compare: FAIL, 19 same, 5 same but dates, 2 different, 0 missing

The first holds the checksums of the slice views that the engine's ECO
read, the slice's SPEF among them, whose date line differs. In the
second, written by ``make handoff`` from the engine's final database, the
two ``setup_rising`` groups of ``core_rst_n`` and of ``ring_rst_n``, one
for each clock, stand in the other order; sorted, the two files have the
same lines. The timer writes these groups in an order that is not fixed
from one session to the next; what they say is the same.

Sign-off in the run, ``--record``:

- ``signoff-slice-20`` (``signoff/oqe_slice_lkg.toml``, 02:44 to 03:11
  UTC): **SIGNOFF PASS**, 28 checks (``lock``, which needs the lock beside
  the checkout, and ``levels``, ``faults``, ``record``, ``antenna`` and
  ``rebuilt`` not applicable); every figure of its report equals
  ``signoff-slice-17``'s, the development run's;
- ``signoff-engine-23`` (``signoff/oqe_engine_lkg.toml``, after the
  slice's; 04:10 to 05:00 UTC): **SIGNOFF PASS**, 29 checks, ``frozen``,
  ``levels`` and ``goals`` among them; every figure of its report equals
  ``signoff-engine-21``'s.

``runs/signoff.csv`` was left unchanged by both.

The release bars on the run's build, from the same checkout, each with its
own ``--out`` (``build/signoff/oqe_slice_lkg_release`` and
``oqe_engine_lkg_release``), 4 cores each:

- ``signoff-slice-21`` (``--release``, 03:38 to 04:23 UTC): **SIGNOFF
  PASS**, 29 checks, ``record`` among them (17 of 17 figures as recorded);
  every figure equals ``signoff-slice-19``'s;
- ``signoff-engine-24`` (``--release``, 04:12 to 05:38 UTC): **SIGNOFF
  PASS**, 30 checks, ``record`` (17 of 17), ``levels``, ``frozen`` and
  ``goals`` among them; every figure equals ``signoff-engine-22``'s.

Flat timing of both levels in the run (``flat-routed-17``, ``make
flat-checks`` on the swapped levels): every table and report of the four
sessions, of the clock insertion check, of the cell tables and the budget
table is byte for byte that of ``flat-routed-16``. All four sessions pass
(``func`` setup +16.5 ps at SS, hold +7.2 ps at FF; ``shift`` +757.3 ps at
SS, hold +7.2 ps at FF), the clock insertion check passes at SS and FF
(latest sink 484.8 ps, skew 92.9 ps at SS and 62.5 ps at FF), and::

  flat budgets: PASS, 0 placements over budget, 0 missing or unknown rows, 64 interface checks (func and shift at SS and FF, four slices each)
  VT FLAT CHECK PASS: 0 failures

The rest of the run passed on the swapped levels: the four-state
simulation of the RTL and of both swapped netlists (``XSIM PASS``, three
runs each), the slice port checker (``SLICE PORTS PASS``), the scan flush
at both levels (``SCAN PASS``, 4 and 20 chains, lengths as before), the own
checks (SLVT 5.3% in the slice, 1.8% in the spine, 4.8% over the engine;
feed points; floorplan and scan at both levels) and the hand-off views of
both levels (10 files and a manifest each, copied to ``runs/handoff/``).

Against the README's figures of release 1.2, which came from the
development runs (``slice-lkg-1``, ``engine-lkg-4``, ``signoff-slice-17``
to ``-19``, ``signoff-engine-21`` and ``-22``, ``flat-routed-16``), this run
gives every figure again:

==================================== ================ ================
figure                               development      ``release-8``
==================================== ================ ================
slice leakage / power at SS          0.759 / 9.998 mW 0.759 / 9.998 mW
slice setup at SS / hold at FF       +15.18 / +4.85   +15.18 / +4.85
spine leakage at SS                  0.168 mW         0.168 mW
engine power with four slices        44.88 mW         44.88 mW
engine setup at SS / hold at FF      +48.35 / +10.33  +48.35 / +10.33
engine IR drop                       0.95%            0.95%
flat ``func`` setup at SS / hold FF  +16.5 / +7.2 ps  +16.5 / +7.2 ps
core-clock skew, SS / FF             92.9 / 62.5 ps   92.9 / 62.5 ps
budget check, least margin           64 of 64, 2.4 ps 64 of 64, 2.4 ps
cells resized, slice / spine         6,839 / 3,627    6,839 / 3,627
SLVT share, slice / spine / both     5.3 / 1.8 / 4.8% 5.3 / 1.8 / 4.8%
==================================== ================ ================

Nothing in the README's release 1.2 figures changes; the README now names
this run and its commit as release 1.2.

``make build-compare`` fails on a bad input: with the swap table missing
on one side (``MISSING``, status 1), with one bit of a GDS flipped outside
its date records (``DIFFERENT``), with a SPEF whose capacitances were
changed (``DIFFERENT``), and with a folder missing (status 2); it passed on
the unchanged files in each case.

``release-9``: release 1.3
--------------------------

``make -k -j3 signoff`` in a fresh clone of commit ``0e2bbfb``, ``build`` a
link inside the checkout to an empty folder, started at 21:25 UTC. The
commit sets ``COMPARE_TILES`` to 32, takes ``pace_free`` out of the front
end's ready term (``runs/front_ready.rst``) and sets the outlines from the
new synthesis (slice 83.322 x 196.56 um, engine 196.668 x 401.76 um). The
slice's supply sources of the new outline (commit ``7ee466d``, written by
``make engine-power-sources`` on an engine floorplan of the new slice in a
build of its own) were pulled into the clone at 21:40, before any stage that
reads them.

First stop. The slice (``slice-final-12``) was routed clean by the flow in
16 min, but each of its three ECO rounds stopped in the incremental route
on DRT-1231 at ``u_ring_node/hold_matrix[131]``'s D pin, and the round's
fallback, every signal net routed again on the guides, stalled at 271, 375
and 224 shorts on M2 and M3 in the query surface's merge logic::

  5_4_eco: 3311. 308. [DRT-1231] 6800. 1152. 849. 303. 271. 271. ...
  5_6_eco: 1983. 231. [DRT-1231] 6717. 1000. 921. 243. 224. 224. ...

The run was stopped at 23:27, with the engine in global routing against
those views. Commit ``9227730``, and ``b140549`` (the error carries only its
code, so the pin is read from the router's log), make the round take out
the wires of the nets on cells within 1.5 um of the named pin's cell and
route again incrementally, up to five times, before the full reroute. The
run was resumed in the same build at 23:47, from the slice's routed
database (``slice-final-13``):

========== ============================================== ============
round      router violations by iteration                  DRT-1231
========== ============================================== ============
first      3623, 286, then 4165 ... 263 (stalled)          1, 141 nets freed
second     3555, 281, 164, 1, 0                           none
third      2169, 161, 97, 8, 7, 7, 0                      none
========== ============================================== ============

The slice's flow and views ended at 00:52 UTC, the engine
(``engine-final-14``), its scan port ECO (``engine-eco-7``), both leakage
ECOs (``slice-lkg-3``, ``engine-lkg-6``) and every check at 02:00. The
slice gave SIGNOFF PASS (``signoff-slice-22``); the engine failed two
checks (``signoff-engine-25``)::

  fail slew/func/SS: 2 pins over; worst u_slice_se/query_steps[4] 0.2911 ns
    (at most 0.15), u_slice_sw/query_steps[4] 0.2874 ns (at most 0.15)
  fail slew/func/TT: 63.427 ps (at most 60),
    u_spine/u_xbar/head_dest[14]$_DFFE_PP_/CLK; 1 of 3660 pins over

With ``COMPARE_TILES`` of 32 the spine holds ``query_steps[4]`` at 0, and
one ``TIELOx1`` of the query front end drove the pin of three slices across
the spine; the same figures were read on the engine before the leakage ECO,
so the swaps did not cause them. The crossbar's clock leaf
``clknet_leaf_5_clock_tap_2_output`` reached 69.8 ps at SS. Flat timing,
the budget check, the flat floor of the swaps, the scan flush, the
four-state runs, the slice port checker and the own checks passed on those
databases (``flat-routed-18``: ``func`` +16.6 ps at SS, hold +5.1 ps at FF,
latest sink 503.2 ps, skew 91.0 / 61.9 ps at SS / FF).

Second stop. Commit ``88aa7f9`` adds two steps to the scan port ECO: a
slice input whose tie cell stands more than 10 um away gets a tie cell of
its own beside the pin, and a clock leaf buffer with a sink over 60 ps at SS
becomes its SLVT twin. The run was resumed at 02:25 from the engine's final
database. The ECO (``engine-eco-8``) gave ``u_slice_ne``, ``u_slice_sw``
and ``u_slice_se`` their own ``TIELOx1`` at ``query_steps[4]`` and swapped
``clkbuf_leaf_5_clock_tap_2_output`` to ``BUFx12f_ASAP7_75t_SL``; with the
scan runs' buffers and delay cells, 49 cells were new or resized and 73 nets
routed again.
The leakage ECO ran again on it (``engine-lkg-7``). Its sign-off
(``signoff-engine-26``) passed ``electrical``, but ``clocks`` still failed::

  fail slew/func/TT: 62.092 ps (at most 60),
    u_spine/u_xbar/head_dest[14]$_DFFE_PP_/CLK; 1 of 3660 pins over

The flop stands at y 200.5 um, 61 um from its leaf buffer at 139.7 um, so
the stub's wire, not the buffer, sets the slew; the SLVT buffer gained
1.3 ps. The leaf ``clknet_leaf_14_clock_tap_3_output`` of the same top tree
has its buffer 7.7 um from the flop.

Third stop. Commit ``525373c`` replaces the SLVT step: a clock sink over
60 ps at SS moves to the top tree's leaf whose buffer is nearest, if at most
half as far, and both leaves are routed again. The run was resumed at
03:00 from the engine's final database (``engine-eco-9``). It moved
``head_dest[14]``'s clock pin to that leaf (69.8 ps at SS before); the
one other sink over 60 ps at SS, ``u_spine/u_pass_control/pass_done_q[0]``
(66.0 ps), has no leaf at half its distance and stays. The engine's leakage
ECO (``engine-lkg-8``) then stopped in its check in ``func`` mode at SS::

  vt_swap: FAIL u_spine/u_depth_router/_2604_: setup 48.2 < 48.3 ps; ...
  Error: vt_swap.tcl, 645 vt_swap: 7 broken rules in func mode at the slow corner

The prune in the same mode and corner had passed those seven cells; the
check's graph, built anew, read their paths 0.1 ps lower. Commit
``cecaf68`` has the engine's prune steps keep 0.5 ps above the floor. The
slice's leakage ECO, whose sessions do not set the guard, was not run
again: its two results were given new dates (``make -t``), and its
sign-off ``signoff-slice-24`` of the same database stands. The run was
resumed at 03:21 with the engine's leakage ECO (``engine-lkg-9``), its
sign-off and the checks after it.

End. The engine's leakage ECO (``engine-lkg-9``) passed its own checks
in both modes (worst setup +43.46 ps, hold +5.74 ps in its sessions) and
was writing its final report at about 03:31 UTC when the machine was shut
down. ``signoff-engine-27``, the flat checks (``flat-routed-20``) and the
hand-off views of that engine were not run to their end, and the build was
lost with the machine; none of its figures after ``engine-lkg-9``'s own
checks exists. The release run was made again from a clean checkout
(``release-10``).

``release-10``: release 1.3
---------------------------

``make -k -j3 signoff`` in a fresh clone of commit ``cecaf68``, ``build`` a
link inside the checkout to an empty folder, started at 03:47 UTC on a new
machine and ended at 07:02 UTC with status 2: every target but the budget
check passed.

The slice (``slice-final-14``) was routed by the flow at 04:30. Its first
ECO round stopped in the incremental route on DRT-1231 at the same pin as
in ``release-9``, ``u_ring_node/hold_matrix[131]``'s D; the round took out
the wires of 140 nets around the cell and routed again, which stalled at
271 violations (M2 and M3 spacing and shorts) for 65 iterations, and wrote
its database. The next two rounds routed clean:

========== ============================================== ===================
round      router violations by iteration                  repairs
========== ============================================== ===================
first      3311, 308, DRT-1231; then 3833, 586 ... 271      5 hold buffers
second     3380, 318, 172, 2, 0                             7 buffers, 26 hold
                                                            buffers
third      2619, 197, 126, 5, 0                             1 buffer, 4 hold
                                                            buffers, 4 delay
                                                            cells on scan
                                                            inputs
========== ============================================== ===================

The slice's flow ended at 05:36 and its views at 05:52; the engine
(``engine-final-15``) was routed by 06:16 with three clean ECO rounds. The
scan port ECO (``engine-eco-10``) found no clock sink over 60 ps at SS to
move and gave ``u_slice_ne``, ``u_slice_sw`` and ``u_slice_se`` each their
own tie cell at ``query_steps[4]``. Both leakage ECOs (``slice-lkg-4``,
``engine-lkg-10``) passed their own checks. The slice gave SIGNOFF PASS
(``signoff-slice-25``, 28 checks), the engine SIGNOFF PASS
(``signoff-engine-28``, 29 checks). Flat timing (``flat-routed-21``) passed
in both modes (``func`` +18.7 ps at SS, hold +6.0 ps at FF), as did the
clock insertion check (latest sink 488.9 ps at SS, skew 90.2 ps), the flat
floor of the swaps, the scan flush, the four-state runs, the slice port
checker and the own checks, and the hand-off views were written. The budget
check failed::

  u_slice_se ring out ring_clk min: asks -56.1 ps, budget -50 ps (-6.1)
    in func and shift at SS

The hold paths run from ``u_slice_se``'s ``ring_out_header`` register to
``u_spine/u_ring_node``'s ``ring_out_header`` capture, the shortest of the
four ring hops, with 1.28 ns of the 1.6 ns maximum unused. Commit
``317bacf`` adds a step to the scan port ECO: each slice ring output that
the spine reads gets one ``BUFx2_ASAP7_75t_R`` in front of all its loads in
the spine, at their centroid. Pulled into the same build, ``make
engine-scan-eco`` (06:50 to 06:56, ``engine-eco-11``) buffered the 18 ring
outputs of ``u_slice_se``, with 72 cells new or resized and 114 nets routed
again (router 113, 3, 1, 0). ``make -k -j3 signoff`` was then run again in
that build from 14:28 UTC, on the same machine after a session break; it
remade the stages after the scan port ECO: ``engine-lkg-11``, its
sign-off ``signoff-engine-29``, ``flat-routed-22``, the scan flush and
four-state runs on the new engine netlist and the views; the slice's
stages were up to date, and its sign-off, the checks that read it and the
own checks were run again on the same databases (``signoff-slice-26``,
figures as ``signoff-slice-25``). It ended at 15:11 UTC with status 0::

  SIGNOFF PASS oqe_slice_lkg: 28 passed
  SIGNOFF PASS oqe_engine_lkg: 29 passed
  flat budgets: PASS, 0 placements over budget, 0 missing or unknown rows,
    64 interface checks (func and shift at SS and FF, four slices each)

The ring outputs' hold now reads -19.2 ps at SS against -50 (margin
30.8 ps) and -2.3 ps at FF; their setup uses 829.1 ps of 1600. The engine
(``engine-lkg-11``): setup +35.8 ps at SS, hold +9.8 ps at FF (``shift``;
+11.4 ps before the delay cells), 14,354 spine cells placed. Flat timing
(``flat-routed-22``): ``func`` +20.0 ps at SS (+18.7 in
``flat-routed-21``), hold +6.0 ps at FF and +20.5 ps at SS, ``shift``
+756.9 ps at SS; latest sink 488.9 ps at SS, skew 90.2 / 59.3 ps at SS /
FF. Least budget margin 2.3 ps (``u_slice_nw`` pass input, setup in
``func`` at SS).

``release-11``: release 1.3
---------------------------

``make -k -j3 signoff`` in a fresh clone of the release commit ``317bacf``,
``build`` a link inside the checkout to an empty folder, started at 14:33
UTC, beside the remake of ``release-10`` for its first 38 minutes, and
ended at 17:40 UTC with status 0::

  SIGNOFF PASS oqe_slice_lkg: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record
  SIGNOFF PASS oqe_engine_lkg: 29 passed; not applicable: lock, antenna,
    rebuilt, faults, record
  flat budgets: PASS, 0 placements over budget, 0 missing or unknown rows,
    64 interface checks (func and shift at SS and FF, four slices each)

Runs: ``slice-final-15``, ``slice-lkg-5`` (``signoff-slice-27``),
``engine-final-16``, ``engine-eco-12``, ``engine-lkg-12``
(``signoff-engine-30``), ``flat-routed-23``. The slice's three ECO rounds
repeated ``release-10``'s router counts, the first round's stall at 271
violations included. Of the 103 databases, netlists, views, swap lists,
flat tables and reports of both levels compared with those of
``release-10``'s remake (``cmp``), the five SPEF files differ, in their
``*DATE`` line only; the sign-off reports differ in the simulations' run
times only. The hand-off manifests in ``runs/handoff/`` are this run's; its
GDS files differ from the remake's in their date records.
