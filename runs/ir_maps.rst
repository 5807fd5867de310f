IR maps of the peak workload at every copy
==========================================

The eight tile copies stand at different offsets on the 50 um bump grid, so each one sees the bumps at a different
place, and the IR limit must hold at all eight. ``make ir-maps`` draws the static drop of every copy on VDD and on
VSS at 1.25 times the peak-workload power, from the same flat analysis as ``make copy-ir``, and lists the worst drop of
each copy with its place and the parts of the two levels.

The maps and the table below are generated files. ``scripts/copy_ir.py --maps`` writes them, and ``make ir-maps``
puts them in ``build/own_checks_ir/ir_maps``. The two pictures in ``runs/ir_maps/`` are copies of that folder's
``ir_maps_worst.png`` and ``ir_maps_others.png``, and the table in section Results is its ``ir_maps.rst``.
``ir_maps.csv`` holds the same table with the worst cell's name and the bump below and left of each copy.

Analysis
--------

The analysis is the one described in the run record *IR drop at every copy, cluster scan shift and netlist
four-state checks*, section Method. In short:

1. The tile testbench runs its ``workload`` test, the sustained peak workload, on the tile netlist in Verilator.
   The netlist is dumped for 1,280 cycles (40 frames), starting 64 cycles into the bench's measurement window, and
   the check stops unless those cycles carry 4000 flits per 1000 cycles.
2. OpenSTA reads the dump at the TT corner with the tile's SPEF and writes the power of each tile instance. The top
   is not simulated. Its inputs toggle in half the cycles and the activity is propagated through its logic.
3. ``flow/scripts/copy_ir.tcl`` merges every copy's cells and M1 to M6 grid into the cluster database at the copy's
   origin. PDNSim then solves the whole column at once, with the top's cells and its M7 to M9 grid, every instance at
   1.25 times its power, and the bump feed points of the top's grid as the sources on M9. Each copy therefore sits at
   its own bump offset.
4. The tile alone is solved too, fed at its own M6 supply pins.

The table gives, for every copy and net:

- the drop, the worst over the copy's instances, with the place of that instance in the copy and in the cluster;
- the tile part, the worst drop of the tile alone, which is the same for every copy;
- the top part, the worst over the copy's instances of the drop in the column less the drop of the same instance in
  the tile alone;
- the bump offset, the position of the copy's origin in the 50 um bump cell below and left of it.

The two parts need not come from the same instance, so they do not add up to the drop. The check fails if a drop
exceeds 21 mV (3% of 0.7 V), a tile part exceeds 2.625 mV (0.3% times 1.25), a top part exceeds 18.375 mV (2.1% times
1.25), or one of the top's own cells drops more than 21 mV. It also fails when an input is missing or a step cannot
run, for example when the dump carries less than the peak workload, less than 95% of the tile's pins are annotated, a
copy has an instance without a voltage, or a feed point lies under no bump of its net.

Results
-------

This is a draft run on the final databases of an earlier design state (the tile of 15:57 and the cluster of 18:12),
copied to ``build/h4/dev`` before the rebuild replaced them. It ran the make target on those copies::

    make ir-maps TILE_FINAL_ODB=build/h4/dev/noc_tile.odb TILE_FINAL_SPEF=build/h4/dev/noc_tile.spef \
        CLUSTER_FINAL_ODB=build/h4/dev/noc_cluster.odb POWER_SOURCES=build/h4/dev/power_sources.toml \
        OWN_CHECKS=/work/main/build/h4/draft

    workload on the netlist: 1280 cycles from cycle 470, 4000 flits per 1000 cycles, 392.760 to 1459.000 ns
    tile power at the workload: 20.20 mW over 77290 instances, 100.0% of pins annotated from the workload
    top power, propagated activity: 36.40 mW over 111912 instances
    analysed at 1.25 times: 247.5 mW in all
    maps and table of every copy in /var/cache/dragontail/build/h4/draft/ir_maps, the worst being u_tile_3
    COPY IR FAIL: 8 copies, limit 21.0 mV at 1.25 times the workload power, ...

:Run: ``build/h4/draft/copy_ir`` and ``build/h4/draft/ir_maps``, commit 7fc690c with local changes
:Tile database: ``build/h4/dev/noc_tile.odb`` of 2026-12-22 15:57 UTC, sha256 46c51b9e9abd
:Tile parasitics: ``build/h4/dev/noc_tile.spef`` of 2026-12-22 15:57 UTC, sha256 e7ec836026ce
:Cluster database: ``build/h4/dev/noc_cluster.odb`` of 2026-12-22 18:12 UTC, sha256 17ac2a2e5421
:Feed points: ``build/h4/dev/power_sources.toml`` of 2026-12-22 17:38 UTC, sha256 c17322f728c8
:Activity: ``workload`` test of the tile testbench on the tile netlist, 1280 cycles from cycle 470, 392.760 to 1459.000 ns of simulated time, 4000 flits per 1000 cycles
:Power: 20.20 mW a tile, 36.40 mW for the top, 198.0 mW in all, analysed at 1.25 times (247.5 mW)
:Worst copy: u_tile_3

====  ===  =====  =============  ================  ====  ====  ==============  ====================
Copy  Net  Drop   Worst cell in  Worst cell in     Tile  Top   Bump offset     Result
           (mV)   the copy (um)  the cluster (um)  part  part  (um)
====  ===  =====  =============  ================  ====  ====  ==============  ====================
0     VDD  11.79  30.9, 100.7    47.0, 903.1       5.46  8.18  16.128, 2.368   tile part over 2.625
0     VSS  11.56  80.2, 100.4    96.3, 902.8       5.23  7.12  16.128, 2.368   tile part over 2.625
1     VDD  12.07  64.2, 100.7    80.3, 789.6       5.46  8.10  16.128, 38.896  tile part over 2.625
1     VSS  11.11  64.3, 100.4    80.4, 789.3       5.23  6.30  16.128, 38.896  tile part over 2.625
2     VDD  11.75  64.2, 100.7    80.3, 676.1       5.46  7.62  16.128, 25.424  tile part over 2.625
2     VSS  11.00  64.3, 100.4    80.4, 675.9       5.23  7.06  16.128, 25.424  tile part over 2.625
3     VDD  12.12  64.2, 100.7    80.3, 562.7       5.46  7.20  16.128, 11.952  tile part over 2.625
3     VSS  10.60  91.3, 48.1     107.4, 510.0      5.23  7.62  16.128, 11.952  tile part over 2.625
4     VDD  11.90  64.2, 100.7    80.3, 449.2       5.46  6.94  16.128, 48.480  tile part over 2.625
4     VSS  10.90  57.0, 99.9     73.2, 448.4       5.23  7.45  16.128, 48.480  tile part over 2.625
5     VDD  11.50  64.2, 100.7    80.3, 335.7       5.46  7.52  16.128, 35.008  tile part over 2.625
5     VSS  11.71  64.3, 100.4    80.4, 335.4       5.23  7.61  16.128, 35.008  tile part over 2.625
6     VDD  11.22  64.2, 100.7    80.3, 222.2       5.46  7.90  16.128, 21.536  tile part over 2.625
6     VSS  10.86  64.3, 100.4    80.4, 222.0       5.23  6.96  16.128, 21.536  tile part over 2.625
7     VDD  10.62  91.4, 48.3     107.5, 56.4       5.46  7.99  16.128, 8.064   tile part over 2.625
7     VSS  10.99  64.3, 100.4    80.4, 108.5       5.23  6.80  16.128, 8.064   tile part over 2.625
top   VDD  10.35                 42.0, 906.9                                   ok
top   VSS  9.59                  12.3, 302.4                                   ok
====  ===  =====  =============  ================  ====  ====  ==============  ====================

.. image:: ir_maps/ir_maps_worst.png

The worst copy is copy 3, at 12.12 mV on VDD, 58% of the limit. Its worst cell is a clock buffer of a crossbar
output's gated clock at the tile's north edge (y = 100.7 um in the copy), where the same cell is the worst in the tile
alone. The cool patches are the bump pads, drawn as large squares. On VSS the worst cell of copy 3 is a leaf buffer of
the clock tree near its east edge, at mid-height.

.. image:: ir_maps/ir_maps_others.png

The second picture shows the other seven copies on the same scale, with the worst drop on VDD and on VSS above each
pair of maps. From copy to copy the worst drop moves by at most 1.5 mV, and the pads fall at a different place in
each copy, as the offsets in the table say.

Every copy stays within 21 mV and every top part within 18.375 mV. The check fails on the tile part: the tile alone
drops 5.46 mV on VDD and 5.23 mV on VSS against its 2.625 mV, with 1,383 instances over that share on VDD and 1,403
on VSS. This tile predates the tile grid now in the flow.

Bad input
---------

A missing database stops the check before any analysis::

    python3 scripts/copy_ir.py --tile-odb build/h4/dev/noc_tile.odb --cluster-odb build/h4/none/noc_cluster.odb \
        --sources build/h4/dev/power_sources.toml --out build/h4/bad_missing --maps build/h4/bad_missing/maps

    COPY IR FAIL: no /var/cache/dragontail/build/h4/none/noc_cluster.odb

``--reuse`` redraws the maps from an analysis already in ``--out``, but only when it read the same files. Given the
feed points of ``tests/cases/ir_missing_bumps.py``, it refuses the draft's analysis::

    COPY IR FAIL: the analysis in .../build/h4/dev/copy_ir was made from other files (feed points); run it again
    without --reuse

With those feed points, which leave out the 100 feed points between y = 440 and 680 um (the bumps over copies 2 and
3), the full analysis fails on the total and the top part at copies 1 to 4 and on the top's own cells, and draws
copy 3 as the worst, all of it beyond the scale (753 s)::

    python3 tests/cases/ir_missing_bumps.py build/h4/dev/power_sources.toml \
        build/h4/missing_bumps/power_sources.toml
    python3 scripts/copy_ir.py --tile-odb build/h4/dev/noc_tile.odb --tile-spef build/h4/dev/noc_tile.spef \
        --cluster-odb build/h4/dev/noc_cluster.odb --sources build/h4/missing_bumps/power_sources.toml \
        --out build/h4/missing_bumps/copy_ir --maps build/h4/missing_bumps/ir_maps

    u_tile_1  VSS      26.12        24.36           5.23  total over 21.0; top part over 18.375; tile part over 2.625
    u_tile_3  VSS      69.59        64.70           5.23  total over 21.0; top part over 18.375; tile part over 2.625
    u_tile_4  VSS      44.71        40.45           5.23  total over 21.0; top part over 18.375; tile part over 2.625
    top cells VSS      65.96
    maps and table of every copy in .../build/h4/missing_bumps/ir_maps, the worst being u_tile_3
    COPY IR FAIL: 8 copies, limit 21.0 mV at 1.25 times the workload power, ...

What was not checked
--------------------

- The draft read the final databases of an earlier design state. Their copies stand 113.472 um apart, so their
  bump offsets differ from those of the specification, section Floorplan and clocking, whose copies stand 110.976 um
  apart. The run on the rebuilt design will replace the figures, the table and both pictures.
- The top's power is estimated from propagated activity, not simulated.
- PDNSim models the straps and vias, with the bumps as ideal sources on M9. The package and the bumps' own resistance
  are left out.
- The maps show the worst drop in each 0.75 um square of the worst copy and each 1.5 um square of the others. A
  square with no instance takes the worst of its neighbours. Every drop above 21 mV is drawn in one dark red, so a
  failing map shows where the limit is broken but not by how much. The table gives the figures.
