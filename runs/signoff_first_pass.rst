First full sign-off of both levels
==================================

``signoff run signoff/noc_tile.toml --record`` on the routed tile after its ECO passed 25 checks and failed two: ir
(0.597% on VDD and 0.570% on VSS at peak power against the tile's 0.3% share) and slack (-2.9 ps at one setup endpoint
at SS). Both stand in ``signoff/pending``. Routing, DRC and LVS are clean, hold is +0.02 ps, port skew 33.2 ps, mean
insertion 189.7 ps at SS.

``signoff run signoff/noc_cluster.toml`` on the cluster's final database of the first routed cluster, built on early
tile views (run ``cluster_first_route``), passed 20 checks and failed equiv, rtl, structure, crossings, drc, lvs,
slack, sdc, levels and record. Each failing item stands in ``signoff/pending`` with its figure. The cluster was not
rebuilt on the routed tile's views in this pass, and the own checks have not yet run on its final files.

Second pass
-----------

On a new machine, ``make tile-handoff`` at commit ``2fc2941`` rebuilt the tile from synthesis with the threads
pinned, and its full run gave the same figures: 26 checks pass, ir (0.597% on VDD, 0.570% on VSS) and slack (setup
-2.9 ps) stay open. The router took 48 minutes.

The cluster was then built on the routed tile's views (``cluster_routed_tile``). Its full run ended
``SIGNOFF OPEN noc_cluster: 28 passed; open: levels``, with setup +6.4 ps and hold +6.5 ps. The only open item is
the tile's own open run.

