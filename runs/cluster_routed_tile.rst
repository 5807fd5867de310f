Cluster: routed on the routed tile's views
==========================================

The cluster was built again from synthesis to GDS on the views of the routed tile (``make cluster-gds cluster-image``
at commit ``2fc2941``, tile views from ``make tile-handoff`` on the same commit), and then signed off in full::

    signoff run signoff/noc_cluster.toml --out build/signoff/noc_cluster --record

Three things changed against ``cluster_first_route``. The tile's views are those of the routed tile, one corner per
session. The rail-to-M7 via stacks of the top's grid get a cut pitch. The sign-off configuration lists the lockup
latches, ``ahb_htrans[0]``, the configuration crossing and the fabric reset, holds the copies' scan inputs for the
comparisons and names the tile's three timing views by role.

Grid vias
---------

The first cluster's DRC run gave 34,489 ``V6.S.1-2-3`` markers. They were in the stacks from the M2 rails to the M7
straps, which pdngen drew with its default cut array::

    via6_7_544_36_1_8_66_66: 8 V6 cuts, 66 nm apart (34 nm spacing)

The deck wants 45 nm. With ``add_pdn_connect -layers {M2 M7} -cut_pitch {0.078 0.078}`` the same stack has 7 cuts
78 nm apart (``via6_7_544_36_1_7_78_78``), and drc passed on the whole cluster.

Early views
-----------

A run on views of the tile after its clock tree (``make cluster-final CLUSTER_TILE_ODB=... CLUSTER_TILE_VIEWS_DIR=
build/noc_cluster/views``) routed clean and gave -2.9 ps setup and +5.7 ps hold on the flow's estimate. Its partial
sign-off (timing, routing, grid, placement, macros) failed on::

    fail setup/func/SS: -0.002938 ns, g_config_bus[1].u_config_bus.cfg_addr[1]$_DFFE_PP_/QN to u_tile_4/cfg_addr[1]
    fail hold/func/TT: -0.013089 ns, scan_in[2] to u_tile_0/scan_in[2]
    fail derate/func: u_tile_0, u_tile_1, u_tile_2 and 5 more: derated 5%, with a typical view only

The derate item came from the macro's ``lib`` glob, which sign-off took as one typical view. With the three views
named by role it passed (``--only sdc``, 23 of 23). The early views had no typical view, so that run's TT figures
came from the slow model, and none of them was used further.

Results
-------

=======================  ===========  ===========  ==========  ============  ==========================
Stage                    Setup ps     Hold ps      Overflow    Violations    Top's own cells, um2
=======================  ===========  ===========  ==========  ============  ==========================
Detailed placement       +32.7        +14.6                                  14,931 (placed count)
Clock tree               -40.2        -53.2                                  15,883, 2,279.0
Clock tree, repaired     +5.1         +15.0                                  16,511, 2,324.4
Global route, repaired   +7.9         +15.0        0                         16,838, 2,348.4
Detailed route                                     0           0             16,838, 2,348.4
Final, extracted         +6.4         +6.1                     0             16,838, 2,348.4
Sign-off                 +6.4         +6.5                     0             16,838, 2,348.4
=======================  ===========  ===========  ==========  ============  ==========================

Setup and hold are the worst of SS and FF on the flow's estimate, and of every mode and corner at sign-off. The
router took 26 minutes on eight threads. The eight tile clock pins now arrive within 6.2 ps of each other at SS
(197.9 to 204.1 ps) and 5.5 ps at FF, against 21.1 ps in the first route; the top's registers clock 8.5 ps before
the flops inside the copies at SS and with them at FF::

    clk at the slow corner: copies' pins 197.9 to 204.1 ps (skew 6.2 ps), inside the copies 390.1 ps,
        top's registers 381.6 ps (-8.5 ps)
    clk at the fast corner: copies' pins 136.0 to 141.5 ps (skew 5.5 ps), inside the copies 261.3 ps,
        top's registers 261.3 ps (+0.0 ps)

Sign-off
--------

The full run ended ``SIGNOFF OPEN noc_cluster: 28 passed; open: levels``. Only ``levels`` fails, because the tile's
own run is open on ir and slack. Against the first cluster's run, equiv, rtl, structure, crossings, drc, lvs, slack
and sdc now pass, and the run is recorded in ``runs/signoff.csv``. Figures from its report: setup +6.4 ps, hold
+6.5 ps, 173.9 mW at the workload (each copy at its own run's 19.38 mW), IR drop within the limit at the 186 VDD and
184 VSS bump feed points, 2,348.4 um2 of the top's own cells.

The mutation check passed its bars, with three survivors (numbers 5, 98 and 100 of the draw). Each still needs a
better test in the cluster bench.

Not checked
-----------

Flat timing across both levels, the copy IR drop and the scan shift on these files are recorded in
``runs/own_checks_final.rst``.
