Run ``release_8``: release 1.2, the first layout of the new configuration crossing
===================================================================================

Run ``release_8`` is ``make release RECORD=noc_cluster`` in the main checkout with an empty build folder on a new
machine of the same kind (15 cores), started at 01:45 UTC at ``31cc5f0``. It is the first layout and sign-off of the
configuration crossing change (commits ``3822938`` and ``c6f95f7``) and of the global route fix that keeps the east
clock branches' wires (``c6f95f7``). Run ``release_7`` had built the same commits on the previous machine and stopped in
the cluster's detailed route.

Two merges landed in the checkout while the tile was being built, before any stage of the cluster had run:
``9a50c37`` (``make link-reset``) at 02:12 and ``8ff4f29`` (``make access-lengths``, with two print lines in the
cluster bench) at 02:35. They change benches, test scripts, make targets and documents, and no input of a layout
stage of either level, so every stage ran with the layout inputs of ``31cc5f0``. The cluster's sign-off and the own
checks ran with the bench of ``8ff4f29``.

Tile
----

The tile was built again from synthesis, because the build folder was empty, from 01:45 to 03:15 (the detailed route
took 12,059, 1,926 and so on down to 5, 5 and 0 markers). Its sign-off::

    SIGNOFF PASS noc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check passed 161 of 161 items against ``runs/signoff.csv``, and the figures are those of ``release_5``:
setup +5.23 ps (``func`` SS), hold +3.005 ps (FF), 19.562 mW at the peak workload, 29,621 synthesized cells, 5,955.9
um2 of cells. The tile's final database has the sha256 of ``release_5``'s (``96b7553557ee``, the run record *IR maps
of the peak workload at every copy*); the other stage databases were not compared, since ``release_5``'s build is not
on this machine.

Cluster
-------

==============================================  ============================  ============================
Figure                                          ``release_8``                 ``release_5``
==============================================  ============================  ============================
Clock tree stage                                478 s, branches routed alone  401 s
Clock tree, repaired: setup, hold               +4.4 ps, +2.4 ps              +4.4 ps, +2.1 ps
Global route, repaired: setup, hold             +15.4 ps, +6.2 ps             +14.4 ps, +6.2 ps
Route stage, timing at global route             +17.5 ps, +4.6 ps             --
Detailed route markers by pass                  3,758, 841, 676, 33, 10, 10,  3,520, 804, 606, 26, 6, 6, 0
                                                then 1 or 2 for 28 passes,
                                                0 in the 36th
Route stage time                                3,325 s                       2,223 s (detailed route)
ECO                                             73 swaps, 18 delay buffers,   64 swaps, 15 delay buffers,
                                                0 endpoints not mended        0 endpoints not mended
ECO route markers by pass                       235, 227, 227, 3, 1, 1, 0 in  226, 222, 222, 4, 3, 3, 0 in
                                                one session (2,123 s)         one session (2,295 s)
Final: setup, hold (flow's own timing)          +9.4 ps, +5.0 ps              +10.0 ps, +5.1 ps
Top cells, cell area                            21,323, 2,764.4 um2           21,322, 2,762.3 um2
Wire, of which M6 and M7                        245,371 um, 1,011 um and      245,380 um, 961 um and
                                                694 um                        1,169 um
Sign-off setup (``func`` SS), hold (FF)         +10.13 ps, +5.19 ps           +10.08 ps, +5.23 ps
Power at the peak workload                      176.63 mW                     176.70 mW
Static IR drop at sign-off                      1.209% (8.46 mV)              1.209% (8.462 mV)
==============================================  ============================  ============================

The global route stage kept all eight east branches' wires (the stage's check), and each branch keeps one M6 track
in its band, 105.5 to 111.4 um of M6 on it. The detailed route left one marker for 28 passes before it cleared. In
each report that the stage writes at every fifth iteration, from the 10th to the 40th
(``build/noc_cluster/reports/cluster_route_drc.rpt-N.rpt``), it is an M3 metal spacing between ``net6999``, a scan
enable branch of the top's link registers of copy 4, and the M3 landing of a VSS via stack from M7 down to the rail at
x 9.2 to 9.7 um, y 409.3 um. The router moved the signal's wire along the landing's edge (x 9.25 to 9.67 um) until it
cleared. The ECO's route needed one session and met no ``DRT-1231``. Both guard bands hold: the cluster keeps 10.13 ps
of setup at SS and 5.19 ps of hold at FF.

Sign-off
--------

From ``build/signoff/noc_cluster.log``::

    PASS  crossings    9 of 9 items passed, 72 s
    PASS  bench        15 of 15 items passed, 354 s
    PASS  mutants      3 of 3 items passed, 516 s
    PASS  faults       1 of 1 items passed, 112 s
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS noc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

The run had ``--record``, so it renewed the cluster's rows of ``runs/signoff.csv`` (commit ``0a26c46``) in place of
comparing them. The renewed rows include the bench figures that the crossing change moved, for example
``bench_ahb_access_fclk_cycles`` 9 to 10 and ``bench_ahb_shortest_access_fclk_cycles`` 8 to 9, and the new
``bench_held_core_reset_error_fclk_edges`` (8). Other sign-off figures of the cluster: 29,035 signal nets with 0 opens,
0 shorts and 0 router violations, 0 DRC violations in the 240 windows the deck ran on, LVS traced clean, mutants 96.7%
(29 of 30, the survivor is ``error_first_cycle`` as before) and 100% of 20 (control), 100% of 433 lines and 174
branches. The planted fault ``raw_reset_into_crossing`` was caught. The lock passed at both levels.

Own checks
----------

``make release`` ended at 07:09 UTC with::

    make release: PASS, both levels signed off and every check passed

From ``build/signoff/*.log``, in the order that ``make release`` ran them:

==========================  ===========================================================================================
Check                       Result
==========================  ===========================================================================================
Scan shift                  PASS: cluster, 9 chains, 72,852 scan flops (one more than ``release_5``, the crossing's
                            ``request_loaded``), 64 lockup latches, 9,393 shift cycles, 1,149 s; tile, 8 chains of
                            1,083
Four-state                  PASS: 4 of 4 simulations clean, 286 s
Copy IR                     PASS: 8 copies, limit 21.0 mV at 1.25 times the workload power; top 18.78 mW from the
                            cluster workload, worst copy 8.56 mV (``u_tile_0`` VDD), worst top part 7.28 mV
                            (``u_tile_1`` VDD), tile alone 1.75 mV, worst top cell 9.03 mV; 2,406 s
Flat timing                 PASS: 4 sessions, 0 failures; setup +7.4 ps (``func`` SS, ``cross_in_flit[275]`` into
                            copy 1), hold +3.0 ps (FF, both modes, a scan hop inside copy 3); 876 s
Layout figures              PASS: 31 figures; SLVT 12.7% of tile cells, 7.8% of top cells, 12.3% in all; tile clock
                            insertion 189.5 ps mean at SS, 126.0 ps at FF; copies' clock pins 200.7 to 206.4 ps at
                            SS (5.7 ps apart)
``make handoff``            PASS: read check (3 sessions), model check (5 modes and corners, 0 failures, 540 s); on
                            every port group the cluster's model is at least 0.44 ps less kind than flat timing
Band check                  PASS: 8 clock spine nets and 0 other nets with M6 in the 144 bands
Abstract check              PASS at both levels; cluster: 45,814 M6 and 26,442 M7 shapes, none outside the abstract
Chip trial                  PASS: 3,925 M6 and 1,336 M7 nets, one on every free track, 0 violations
IR maps                     PASS: the same analysis as copy IR, maps drawn (819 s); ``runs/ir_maps.rst``
==========================  ===========================================================================================

Flat timing reads 2.7 ps less setup than the sign-off run (+7.4 against +10.13 ps) from the same cross-link input
into copy 1 (in ``release_5`` the two differed by 1.0 ps). The sign-off run times each copy by the tile's timing model,
and flat timing times the copy's netlist with its parasitics. ``make flat-compare`` split the difference
(``runs/flat_compare.rst``): flat timing counts the port budget from a register 3.97 ps later, and apart from that
sign-off reads 1.19 ps less setup than flat. The
abstract leaves 1,336 M7 tracks free (1,327 in ``release_5``) and the same 3,925 M6 band tracks; band 117 (over copy
1) has 22 free tracks in both, at other positions. The new list is in the integration notes.

Both sign-off runs again with ``--release`` on the same databases (``build/signoff_release/NAME``)::

    SIGNOFF PASS noc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS noc_cluster: 31 passed; not applicable: frozen, antenna, rebuilt

The record check passed 161 of 161 tile items and 33 of 33 cluster items against the renewed ``runs/signoff.csv``.

CI: ``.ci/run`` in a fresh clone of ``0a26c46`` with an empty home folder passed in 5 min 43 s, beside the release
run's last steps.

Not run in this record: a second build for ``make compare-builds``, and ``make view-accuracy``.
