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

The cluster abstract leaves 3,931 of the 4,320 band tracks on M6 free across the whole cluster (27 or 28 of 30 in a
band, fewer where a branch or the strips' straps stand) and 1,327 of 2,001 M7 tracks
(``build/handoff/noc_cluster/noc_cluster_free_tracks.txt``).

Not finished
------------

``make abstract-trial`` on the cluster's abstract placed 3,931 nets on the free M6 band tracks and 1,327 on the free
M7 tracks. Its detailed route had 2,611, 997 and 1,019 markers after its first three passes at 03:11, when this record
was written; the marker kinds are written only when the route ends. ``make ir-maps``, which ``make release`` runs after
the trial, had not started. So the run has not shown every check of the release bar, and release 1.1 stays open on the
chip trial and the IR maps. CI (``.ci/run`` in a fresh clone of ``5d51067`` with an empty HOME) passed in 282 s.
