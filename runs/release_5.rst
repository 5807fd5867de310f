Run ``release_5``: release 1.1, with run ``release_4`` as its second build
=========================================================================

Run ``release_5`` is the release build of release 1.1. It is ``make release`` in a clone of ``2e34d77`` made at 22:58
with an empty build folder. While its tile was being built, the clone was brought to ``ff56498`` with ``git pull``
at 23:56, before any stage of the cluster had run: the pull changed the cluster's clock tree stage
(``flow/scripts/cluster_cts.tcl``, the branch track's clearance) and records, and no input of a tile stage. Every
stage of the build therefore ran with the inputs of ``ff56498``, which is the release's flow commit; the commits after
it change records and documents only.

Run ``release_4`` is the second build. It began as a clone of ``215c1cf`` at 21:10 whose tile was built there, and
was brought to ``1bb6ab5``, ``2e34d77`` and ``ff56498`` as the cluster's fixes came (run record *Run branch_route*):
its route stage first stopped on its timing check (hold -4.5 ps read before the branches had their parasitics), then
routed to 30 markers, 19 of them spacing between a branch and the band's obstructions, before the last fix. Its
clock tree and later stages ran again at ``ff56498``. Both builds ran on the same 15 cores at the flow's pinned thread
counts (4, and 8 for the detailed router and the ECO's router), side by side.

Repeat
------

``make compare-builds OTHER=.../rel4_build`` in the release clone (``scripts/stage_checksum.py``)::

    STAGE CHECKSUM PASS: 27 databases the same in /var/cache/dragontail/rel5_build and /var/cache/dragontail/rel4_build

The 27 are every stage database of both levels: the tile's 13 from the floorplan to the final database (the same
checksums as in run ``release_3``, for example ``365ad128...`` at the floorplan and ``c4fb823b...`` after the clock
tree), and the cluster's 13 from the floorplan through the clock tree with the branches' own route, the global route,
the detailed route, the ECO and the final database, with the back end's copy of the tile's placement. The two builds
also routed through the same counts of markers.

Tile
----

The tile's databases are those of run ``release_3`` (same checksums), and so are its figures: SIGNOFF PASS, 27
passed, setup +5.23 ps (``func`` SS), hold +3.005 ps (FF), 33,424 cells, 5,955.9 um2 of cells, 233,948 um of wire,
19.562 mW at the peak workload, static IR drop 0.190% (1.327 mV). The detailed route took 2,386 s.

Cluster
-------

==============================================  ============================  ============================
Figure                                          ``release_5``                 ``release_2``
==============================================  ============================  ============================
Clock tree stage                                401 s, branches routed alone  --
Clock tree, repaired: setup, hold               +4.4 ps, +2.1 ps              +5.7 ps, +2.3 ps
Global route, repaired: setup, hold             +14.4 ps, +6.2 ps             +16.4 ps, +4.8 ps
Global route overflow                           0                             0
Detailed route markers by pass                  3,520, 804, 606, 26, 6, 6, 0  3,788 ... 0 in 19 passes
Detailed route time                             2,223 s                       --
ECO                                             64 swaps, 15 delay buffers,   71 swaps, 12 buffers, 2 not
                                                0 endpoints not mended        mended
ECO route markers by pass                       226, 222, 222, 4, 3, 3, 0 in  232 left, stage passed
                                                one session (2,295 s)
Final: setup, hold (flow's own timing)          +10.0 ps, +5.1 ps             --
Top cells, cell area                            21,322, 2,762.3 um2           21,869
Wire, of which M6 and M7                        245,380 um, 961 um and 1,169  --
                                                um
Sign-off setup (``func`` SS), hold (FF)         +10.08 ps, +5.23 ps           +10.3 ps, +4.5 ps
Power at the peak workload                      176.70 mW                     176.62 mW
Static IR drop at sign-off                      1.209% (8.462 mV)             1.21% (8.45 mV)
==============================================  ============================  ============================

The eight east branches each keep one M6 track in their band, 105.5 to 111.6 um of M6 on it (clock tree stage log).
The ECO's route needed one session and met no ``DRT-1231``. Both levels' guard bands hold: the cluster keeps 10.08 ps
of setup at SS and 5.23 ps of hold at FF, above 2 ps, with its repair targets unchanged.

Sign-off
--------

From ``build/signoff/noc_tile.log`` and ``build/signoff/noc_cluster.log`` of the release clone::

    SIGNOFF PASS noc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS noc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check needs the locked files beside the checkout, which a clone has not.

Both sign-off runs again with ``--release`` (``signoff run signoff/NAME.toml --release --out
build/signoff_release/NAME``, in the release clone at ``ff56498``)::

    SIGNOFF PASS noc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS noc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed at both levels (161 and 32 items within 2% of ``runs/signoff.csv``), so the file was not
renewed. Sign-off figures of the cluster: 21,322 cells, 2,762.3 um2 of cells, 245,380 um of wire (961 um on M6, 1,169
um on M7), 0 router violations, 0 DRC violations, LVS clean, mutants 96.7% and 100% (control), line and branch
coverage 100%.

Own checks
----------

From ``build/signoff/*.log`` of the release clone, in the order that ``make release`` ran them:

==========================  ===========================================================================================
Check                       Result
==========================  ===========================================================================================
Scan shift                  PASS: cluster, 9 chains, 72,851 scan flops, 64 lockup latches, 9,393 shift cycles, 1,081 s
Four-state                  PASS: 4 of 4 simulations clean, 193 s
Copy IR                     PASS: 8 copies, limit 21.0 mV at 1.25 times the workload power; top 18.76 mW from the
                            cluster workload, worst copy 8.55 mV (``u_tile_0`` VDD), worst top part 7.28 mV
                            (``u_tile_1`` VDD), tile alone 1.75 mV, worst top cell 8.61 mV; 1,753 s
Flat timing                 PASS: 4 sessions, 0 failures; setup +9.1 ps (``func`` SS, ``cross_in_flit[1139]`` into
                            copy 7), hold +3.0 ps (FF, both modes, a scan hop inside copy 2); 668 s
Layout figures              PASS: 31 figures; SLVT 12.7% of tile cells, 8.5% of top cells, 12.4% in all; tile clock
                            insertion 189.5 ps mean at SS, 126.0 ps at FF; copies' clock pins 5.1 ps apart at SS
``make handoff``            PASS: read check (3 sessions), model check (5 modes and corners, 0 failures, 343 s)
Band check                  PASS: 8 clock spine nets and 0 other nets with M6 in the 144 bands
Abstract check              PASS at both levels; cluster: 45,850 M6 and 26,478 M7 shapes, none outside the abstract
==========================  ===========================================================================================

The first list of free tracks, which counted 3,931 M6 band tracks, is corrected in the section below.

Chip trial, IR maps and the whole release target
-------------------------------------------------

The first run of ``make release`` did not end: ``make abstract-trial`` on the cluster's abstract placed 3,931 nets on
the M6 band tracks and 1,327 on the M7 tracks that the abstract's session listed as free, and its detailed route had
2,611, 997 and 1,019 markers after three passes when it was stopped, so ``make ir-maps`` did not run. Six of those
M6 tracks were not free: the list measured a thin rectangle on the edge of a band's obstruction at its own height,
where the router takes it as part of the wide obstruction (run record *Abstract trial and shape check*, section Run
release_5). Commit ``7f645e9`` measures obstructions the router's way in the abstract's session and in the trial; it
changes no stage input of either level.

The release clone was brought to ``7f645e9`` and ``make handoff-views abstract-trial`` ran there (the abstract came
out byte for byte as release_4's; the free-track list now gives 3,925 band tracks): the trial routed 3,925 M6 and
1,327 M7 nets with 0 violations after its first pass (768 s) and passed. Then the whole ``make release`` ran again in
the same clone and build folder at ``7f645e9``, from 03:50 to 05:34 UTC. Every stage of both levels was up to date
by its inputs' content, so no stage ran again, and every step after them did::

    SIGNOFF PASS noc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: cluster, 9 chains, 72851 scan flops, 64 lockup latches, 9393 shift cycles, 8 s
    FOUR-STATE PASS: 4 of 4 simulations clean, 127 s
    COPY IR PASS: 8 copies, limit 21.0 mV at 1.25 times the workload power, ... 1919 s
    SIGNOFF PASS noc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    FLAT TIMING PASS: 4 sessions, 0 failures, 802 s
    LAYOUT FIGURES PASS: 31 figures, 0 failures, 92 s
    MODEL CHECK PASS: 5 modes and corners, 0 failures, 431 s
    make handoff: PASS, views of both levels in .../rel5/build/handoff
    band check: PASS, 8 clock spine nets and 0 other nets with M6 in the 144 bands
    make abstract-check: PASS, both abstracts cover their databases on M6 and M7
    abstract trial: PASS
    COPY IR PASS: 8 copies, limit 21.0 mV at 1.25 times the workload power, ... 788 s
    make release: PASS, both levels signed off and every check passed

The record check passed again at both levels (161 and 32 items), and the figures are those of the tables above:
flat timing setup +9.1 ps (``func`` SS) and hold +3.0 ps (FF), copy IR 8.55 mV worst copy with the top at 18.76 mW,
and the same layout figures. The IR maps of this build are in the run record *IR maps of the peak workload at every
copy* (worst copy 0, 8.55 mV on VDD). The hand-off views' checks are in the run record *Hand-off views of the tile and
the cluster*, section Results on the release 1.1 build.

``make view-accuracy`` is not a step of ``make release``; run after it in the same clone, it compared the tile's
models with the flat tile at 25,240 arcs in the five modes and corners and passed (670 s). The least margin is 0.03 ps
(``func`` TT, setup, ``tile_row[4]``), the model never kinder::

    VIEW ACCURACY PASS: 25240 arcs in 5 modes and corners, 0 failures, 670 s

The cluster abstract leaves 3,925 of the 4,320 band tracks on M6 free across the whole cluster (of 30 in a band, 28
in 82 bands, 27 in 47, 26 in 7, and 22 or 23 in the 8 bands where a clock branch runs) and 1,327 of 2,001 M7 tracks; the list is in the integration notes, section *Free
tracks of release 1.1*.
