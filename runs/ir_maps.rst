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
2. OpenSTA reads the dump at the TT corner with the tile's SPEF and writes the power of each tile instance.
3. The cluster testbench runs its ``workload`` test on the cluster netlist in Verilator, with the tile RTL in every
   copy, and the top's own nets are dumped over the bench's window of full load (``peak_start_ns`` to
   ``peak_end_ns``, 3,072 cycles). The check stops unless the bench passes, the dump covers exactly that window, and
   95% of the top's register outputs and of its nets outside the clock network take their activity from the dump.
   OpenSTA then writes the power of each of the top's instances. The clock network keeps the activity of its clock.
   ``make copy-ir-propagated`` gives the earlier estimate instead, with the top's inputs toggling in half the cycles
   and the activity propagated through its logic.
4. ``flow/scripts/copy_ir.tcl`` merges every copy's cells and M1 to M6 grid into the cluster database at the copy's
   origin. PDNSim then solves the whole column at once, with the top's cells and its M7 to M9 grid, every instance at
   1.25 times its power, and the bump feed points of the top's grid as the sources on M9. Each copy therefore sits at
   its own bump offset.
5. The tile alone is solved too, fed at its own M6 supply pins.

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

Run ``release_8``, the release 1.2 build (run record *Run release_8*), on its final databases (tile, and cluster
after its hold ECO), the ones that both sign-off runs passed, with the top's activity from the cluster workload.
``make ir-maps`` ran as the last step of that build's ``make release``, in the main checkout at ``0a26c46`` with the
run's records not yet committed (no input of the analysis changed), and drew the maps (819 s)::

    cluster workload on the top's netlist: 3072 cycles, 11836.930 to 14395.906 ns, 4000 flits per 1000 cycles at the
    slowest tile
    COPY IR PASS: 8 copies, limit 21.0 mV at 1.25 times the workload power, ... 819 s

The run record *IR drop with the top's activity from the cluster workload* compares the figures of the cluster
workload with the earlier estimate of the top on the databases of run ``release_2``. The tile's database is the one of
run ``release_5`` (the same sha256).

:Run: ``build/own_checks_ir/copy_ir`` and ``build/own_checks_ir/ir_maps``, commit 0a26c46 with local changes
:Tile database: ``build/noc_tile/final/6_final.odb`` of 2026-12-25 02:58 UTC, sha256 96b7553557ee
:Tile parasitics: ``build/tile_backend/final/6_final.spef`` of 2026-12-25 02:58 UTC, sha256 055bbf5e32c4
:Cluster database: ``build/noc_cluster/final/6_final.odb`` of 2026-12-25 05:03 UTC, sha256 0bbadb896609
:Feed points: ``build/noc_cluster/reports/power_sources.toml`` of 2026-12-25 03:18 UTC, sha256 c17322f728c8
:Activity: ``workload`` test of the tile testbench on the tile netlist, 1280 cycles from cycle 470, 392.760 to 1459.000 ns of simulated time, 4000 flits per 1000 cycles
:Top activity: ``workload`` test of the cluster testbench on the cluster netlist with the tile RTL in every copy, its 3072 cycles of full load, 11836.930 to 14395.906 ns, 3610 register outputs and 26444 nets of the top from the dump, 4750 clock pins at their clock's activity
:Power: 20.38 mW a tile, 18.78 mW for the top, 181.8 mW in all, analysed at 1.25 times (227.3 mW)
:Worst copy: u_tile_0

====  ===  ====  =============  ================  ====  ====  ==============  ======
Copy  Net  Drop  Worst cell in  Worst cell in     Tile  Top   Bump offset     Result
           (mV)  the copy (um)  the cluster (um)  part  part  (um)
====  ===  ====  =============  ================  ====  ====  ==============  ======
0     VDD  8.56  90.9, 49.4     107.0, 853.1      1.75  7.04  16.128, 3.712   ok
0     VSS  7.96  79.9, 101.0    96.0, 904.7       1.71  6.31  16.128, 3.712   ok
1     VDD  8.38  99.8, 57.5     115.9, 747.6      1.75  7.28  16.128, 40.048  ok
1     VSS  6.81  74.0, 1.6      90.2, 691.7       1.71  5.45  16.128, 40.048  ok
2     VDD  7.74  99.9, 65.1     116.0, 641.5      1.75  6.69  16.128, 26.384  ok
2     VSS  7.04  100.7, 36.2    116.8, 612.6      1.71  5.68  16.128, 26.384  ok
3     VDD  8.05  74.2, 1.9      90.4, 464.6       1.75  6.33  16.128, 12.720  ok
3     VSS  7.71  100.5, 36.7    116.6, 499.4      1.71  6.36  16.128, 12.720  ok
4     VDD  7.55  74.2, 1.9      90.4, 350.9       1.75  5.89  16.128, 49.056  ok
4     VSS  7.77  90.9, 49.7     107.0, 398.7      1.71  6.26  16.128, 49.056  ok
5     VDD  7.86  74.2, 1.9      90.4, 237.3       1.75  6.50  16.128, 35.392  ok
5     VSS  7.48  99.9, 64.8     116.0, 300.2      1.71  6.26  16.128, 35.392  ok
6     VDD  8.12  100.4, 37.0    116.6, 158.7      1.75  6.81  16.128, 21.728  ok
6     VSS  7.01  79.9, 101.0    96.0, 222.7       1.71  5.72  16.128, 21.728  ok
7     VDD  8.52  90.9, 49.4     107.0, 57.5       1.75  6.93  16.128, 8.064   ok
7     VSS  7.42  74.0, 1.6      90.2, 9.7         1.71  6.04  16.128, 8.064   ok
top   VDD  7.85                 121.2, 750.3                                  ok
top   VSS  9.03                 120.3, 501.7                                  ok
====  ===  ====  =============  ================  ====  ====  ==============  ======

.. image:: ir_maps/ir_maps_worst.png

The worst copy is copy 0, at 8.56 mV on VDD, 41% of the limit. Every tile part is 1.75 mV on VDD and 1.71 mV on VSS,
within its 2.625 mV share, and every top part is within 18.375 mV (the largest 7.28 mV, copy 1 on VDD).

.. image:: ir_maps/ir_maps_others.png

The second picture shows the other seven copies on the same scale. The pictures and both tables are written by
``scripts/copy_ir.py --maps`` (``make ir-maps``) and copied here. An earlier draft on the databases of the previous
tile failed on the tile part (5.46 mV), which the tile's new grid closed.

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

- The copies run as RTL in the cluster simulation. Their outputs reach the top's nets cycle for cycle as the tile
  netlist's would, since the two are proved equivalent, but glitches are not simulated at either level.
- PDNSim models the straps and vias, with the bumps as ideal sources on M9. The package and the bumps' own resistance
  are left out.
- The maps show the worst drop in each 0.75 um square of the worst copy and each 1.5 um square of the others. A
  square with no instance takes the worst of its neighbours. Every drop above 21 mV is drawn in one dark red, so a
  failing map shows where the limit is broken but not by how much. The table gives the figures.
