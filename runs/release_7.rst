Run ``release_7``: the crossing change, tile rebuilt and cluster under way
==========================================================================

Run ``release_7`` is the build of the configuration crossing change (commits ``3822938`` and ``c6f95f7``) in the main
checkout, with an empty build folder on a new machine of the same kind (15 cores). It has not reached the cluster's
sign-off. The tile is not changed by the crossing and was built again from synthesis, because the build folder was
empty.

Tile
----

``make -j4 tile-final tile-gds tile-views`` ran from 19:28 to 22:14 UTC, at ``0410c1f`` for its synthesis and with no
tile input changed afterwards. The detailed route took 12,059, 1,926, 1,343 and so on down to 9, 5, 5 and 0 markers.
The tile's sign-off in the second ``make release`` below (23:17 to 23:35)::

    SIGNOFF PASS noc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Lock, which a clone reports as N/A, passed here. Its figures are those of run ``release_5``: setup +5.23 ps (``func``
SS), hold +3.005 ps (FF), 19.562 mW at the peak workload, 29,621 synthesized cells, die 10,361 um2, and the record
check passed 161 of 161 items against ``runs/signoff.csv``. The stage databases were not compared by checksum with
``release_5``'s, which are not on this machine.

Cluster, first attempt
----------------------

``make release`` (22:14) built the cluster at ``3822938`` and stopped in the route stage::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The global route stage had saved two of the eight east clock branches (copies 7 and 3) with no wire and no guides,
and its repaired timing read hold -10.5 ps. A diagnosis run of the global route script on the same clock tree
database, printing the branches' wires after each command, showed all eight wires in place up to the hold repair and
the wires of copies 7 and 3 gone after ``global_route -end_incremental`` that follows it. Commit ``c6f95f7`` detaches
every routed net's wire during the two incremental routes and attaches it again afterwards, and the stage now fails
unless every branch has its wire at the end. The same diagnosis run with the fix kept all eight wires, and the repaired
global route read setup +15.3 ps and hold +4.9 ps.

Cluster, second attempt
-----------------------

``make release RECORD=noc_cluster`` started at 23:17 at ``c6f95f7``, the tile's stages up to date, so that the
cluster's sign-off could renew its rows of ``runs/signoff.csv``.

==========================================  ================================================
Stage                                       Result
==========================================  ================================================
Global route, repaired                      setup +15.4 ps, hold +6.2 ps, 21,313 cells, eight
                                            branches routed by the clock tree stage
Route stage, timing at global route         setup +17.5 ps, hold +4.6 ps
Detailed route markers by pass              3,758 and 841 after the first two passes (about
                                            35 and 50 min)
==========================================  ================================================

The detailed route, the ECO, the final database, the GDS, the cluster's sign-off and the own checks had not run when
this record was written. On this machine the tile's detailed route took about twice as long as in ``release_5``, so
the cluster's remaining stages and sign-off need about three more hours.

Checks run on the new RTL without a layout
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - Cluster bench, mutants, coverage (``signoff run ... --only design,bench,mutants,coverage``, at ``c947db5``)
     - bench 15 of 15 items, mutants 29 of 30 and 20 of 20 control, 100% of lines (433) and branches (174)
   * - ``make config-review`` and ``make copy-port-monitor``, at ``c947db5``
     - 12 of 12 cases, 11 of 11 runs
   * - Crossings on the synthesized netlist with scan flops (``make cluster-linked REPLACE_FINAL=1``), at ``5a1479c``
     - 9 of 9 items
   * - Planted fault ``raw_reset_into_crossing`` (the RTL of ``0410c1f``), at ``5a1479c``
     - caught by ``crossings:reset/core_rst_n``: the raw ``fabric_rst_n`` reaches ``u_crossing_fabric.request`` and the 46 held registers
   * - ``held_core_reset`` on the RTL of ``0410c1f``
     - fails: the held write ended with OKAY 73 ``fclk`` cycles after the release
   * - ``make test`` (``.ci/run``) in a fresh clone of ``d1186f4``
     - PASS in 12 min 36 s, with an empty home folder

Not run: the cluster's detailed route and later stages, its sign-off, the own checks on its final files, the
hand-off views and the IR maps of the new layout.
