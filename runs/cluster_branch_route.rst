Run ``branch_route``: the east clock branches routed before any other net
=========================================================================

Run ``branch_route`` tried the fix for the detailed route of run ``release_3``, which stalled at about 300 markers: M6
shorts of 17 signal nets whose global route guides lay in the bands that the clock tree stage opened for the eight
east clock branches, and that the detailed route stage closed again. The run built the cluster in the main checkout
from synthesis to detailed route at ``1bb6ab5``, on the early tile views that the flow writes from a tile after its
clock tree (``CLUSTER_TILE_VIEWS_DIR`` set to the cluster's ``views`` folder), with the tile's clock tree database of
run ``release_4``. Its figures are not those of a release.

The change
----------

The clock tree stage (``flow/scripts/cluster_cts.tcl``) now routes the branches itself, after its timing repair: a
global route of the whole design with the branches' bands open gives their guides, every other net's guides are
dropped, and the detailed router routes the eight branches alone. Each opened band then closes again but for the
one M6 track that its branch took, with the spine's double spacing on both sides, and the cells on the branches are
fixed, so that no legalization moves a pin of theirs and no incremental route takes their wires away. The global
router keeps a net that has wires (it routed 25,795 nets here against 25,803 in the clock tree stage's own global
route, the eight branches fewer) and sees no track in a band.

Two things came with it, each found on this run's databases:

- The global router leaves a net that has wires out of its parasitics: ``report_net`` gave the branch
  ``clk_registers_7_east_delay_59_net`` 0.0 fF of wire at global route, against 19.07 fF from the placement estimate.
  ``estimate_global_route_parasitics`` (``flow/scripts/cluster_backend.tcl``) gives such nets the placement estimate
  (``est::estimate_parasitic_net``) after every global route estimate.
- A new session could not estimate global route parasitics from the database (``EST-0005``) while the branches had
  wires but no guides. The global route stage now writes guides from each branch's wires over the gcells they touch.

Figures
-------

From the stage logs in ``build/noc_cluster/logs`` of the main checkout:

==================================================  ==================================================
Step                                                Result
==================================================  ==================================================
Clock tree stage's global route, bands open         overflow 0, 30 s
Detailed route of the eight branches (4 threads)    3 violations after the first pass, 0 after the second,
                                                    7 min 59 s
Branch tracks                                       one M6 track each, 105.5 to 111.6 um of M6 on it
Clock tree stage                                    685 s (57 s before the branch route)
Global route, repaired                              overflow 0; setup +20.0 ps, hold +15.0 ps; 18,840 cells
Detailed route markers by pass                      3,572, 854, 648, 44, 26
==================================================  ==================================================

The detailed route ended in its sixth pass, killed by the kernel for memory (19.4 GB) while two release builds ran
beside it, so it gave no routed database. Run ``release_3`` for comparison began at 5,537 markers and still had about
300 after 27 passes. The routed cluster of this flow is in run ``release_4``.

The route stage's timing check read 26.9 ps of setup and -4.5 ps of hold in run ``release_4`` at ``1bb6ab5``, against
+14.4 ps and +6.2 ps at the end of its global route stage: the constraints take the port registers' clock arrivals
when they are read, and the route stage read them before the branches had their estimate. At ``2e34d77`` the estimate
comes first, and the same database gives +16.4 ps and +4.6 ps.
