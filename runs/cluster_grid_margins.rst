Cluster: denser M7 grid, honest slow tile model and inbound hold margin
=====================================================================

The own checks on ``cluster_routed_tile`` failed on two counts (``own_checks_final``). The top's own repeaters in
the west strip dropped 22.16 mV on VSS, and flat timing found setup and hold misses that sign-off, timing the copies
by their models, did not see. Four changes went into one rebuild of the cluster (``make cluster-gds``), on the same
routed tile:

- M7 straps every 5.4 um instead of 10.8 um, so that the 16 um west strip has VSS straps 4.05 and 9.45 um in.
- The tile's slow timing model is written with a 40 ps transition on its data inputs. The model's setup arcs are
  scalars taken at the input slew, and at an ideal slew the configuration inputs came out 35 ps kinder than the
  netlist, where the top's repeaters drive the pins with about 36 ps.
- Setup repair at the top works to a 20 ps margin instead of 5.
- The inputs that feed the copies directly (cross and endpoint links) get 10 ps of extra hold in the flow only,
  by a lower minimum input delay before hold repair. A hold margin of 25 ps everywhere was tried first and stopped
  the clock tree stage::

      [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      [INFO RSZ-0032] Inserted 5886 hold buffers.
      [ERROR RSZ-0060] Max buffer count reached.

Results
-------

=======================  ===========  ===========  ==========  ============  ==========================
Stage                    Setup ps     Hold ps      Overflow    Violations    Top's own cells, um2
=======================  ===========  ===========  ==========  ============  ==========================
Detailed placement       +25.5        +14.6                                  14,931 (placed count)
Clock tree               -47.5        -53.2                                  15,883, 2,279.0
Clock tree, repaired     +1.6         +5.1                                   18,061, 2,439.5
Global route, repaired   -8.2         +8.0        0                          18,458, 2,469.5
Detailed route                                    0            0             18,458, 2,469.5
Final, extracted         -9.4         +7.5                     0             18,458, 2,469.5
Sign-off                 -9.4         +8.0                     0             18,458, 2,469.5
=======================  ===========  ===========  ==========  ============  ==========================

The hold figures of the flow stages count the extra 10 ps on the inbound inputs. Hold repair inserted 2,165 buffers
after the tree and 390 after global routing, which is most of the 1,620 cells more than ``cluster_routed_tile``. The
router took 29 minutes.

``signoff run signoff/noc_cluster.toml --record`` ended ``SIGNOFF OPEN: 27 passed; open: slack, levels``. The new
setup miss is the path that flat timing had already found, now seen through the model::

    fail setup/func/SS: -0.009425 ns, g_config_bus[0].u_config_bus.cfg_addr[1]$_DFFE_PP_/QN to u_tile_3/cfg_addr[1]

=====================================  =====================  =====================
Figure                                 cluster_routed_tile    This run
=====================================  =====================  =====================
Sign-off setup, hold                   +6.4 ps, +6.5 ps       -9.4 ps, +8.0 ps
Flat timing, func SS setup             -38.8 ps, 32 endpoints -40.1 ps, 27 endpoints
Flat timing, func FF hold              -2.2 ps, 41 endpoints  -1.1 ps, 9 endpoints
Top cells' IR drop, VSS and VDD        22.16, 15.02 mV        9.59, 10.35 mV
Worst copy's IR drop                   14.11 mV               12.12 mV
Tile clock pins' skew, SS and FF       6.2, 5.5 ps            5.1, 4.2 ps
Power at the workload                  173.9 mW               174.5 mW
=====================================  =====================  =====================

The denser grid fixed the top's drop. The configuration paths did not move: repair at a 20 ps margin sized and
buffered them, but the address travels about 240 ps from the bus register in the west strip to copy 3, 4 and 7 over
long wires, and the tile spends 555 ps inside on its 57-load address repeater and the slot table's read mux. A
register stage nearer the copies, or a shorter path inside the tile, is needed; neither is a flow setting. The
inbound hold margin halved the hold misses but left 1.1 ps at FF on the cross links into copies 2, 3 and 4.

Not checked
-----------

The scan shift (8 and 9 chains) and four-state checks passed again on these files, and layout-figures passed (SLVT
12.8% of the tile's cells, 8.8% of the top's). DRC, LVS and routing pass in the sign-off run above.
