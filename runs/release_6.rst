Run ``release_6``: one uninterrupted ``make release`` of release 1.1
====================================================================

Run ``release_6`` is ``make release`` in a fresh clone of commit ``7f645e9`` with an empty build folder, started at
03:51 UTC and ended at 08:05 UTC (4 h 14 min), on the same 15 cores as other work at the flow's pinned thread counts.
No file of the clone was changed while it ran. Its last line::

    make release: PASS, both levels signed off and every check passed

Steps, from its log
-------------------

==========================  ===========================================================================================
Step                        Result
==========================  ===========================================================================================
Tile sign-off               SIGNOFF PASS noc_tile: 27 passed (setup +5.23 ps SS, hold +3.005 ps FF); record check
                            161 of 161 items
Cluster build               detailed route 3,520, 804, 606, 26, 6, 6, 0 markers; ECO route 226, 222, 222, 4, 3, 3,
                            0 markers in one session
Cluster sign-off            SIGNOFF PASS noc_cluster: 29 passed (setup +10.08 ps SS, hold +5.23 ps FF); record check
                            32 of 32 items
Scan shift                  PASS: cluster, 9 chains, 72,851 scan flops, 64 lockup latches, 682 s
Four-state                  PASS: 4 of 4 simulations clean, 182 s
Copy IR                     PASS: top 18.76 mW from the cluster workload, worst copy 8.55 mV (``u_tile_0`` VDD),
                            worst top part 7.28 mV, worst top cell 8.61 mV, 1,559 s
Flat timing                 PASS: 4 sessions, setup +9.1 ps (``func`` SS), hold +3.0 ps (FF), 614 s
Layout figures              PASS: 31 figures, 79 s
``make handoff``            PASS: read check 3 sessions (38 s), model check 5 modes and corners, 0 failures (356 s)
Band check                  PASS: 8 clock spine nets and 0 other nets with M6 in the 144 bands
Abstract check              PASS at both levels, 11 s
Chip trial                  PASS: 3,925 of 3,925 M6 and 1,327 of 1,327 M7 nets across on their own track, 0
                            violations, 581 s
IR maps                     PASS: the same table as ``release_5`` (``ir_maps.csv`` byte for byte), 619 s
==========================  ===========================================================================================

Same as ``release_5``
---------------------

``make compare-builds OTHER=.../rel5_build`` in the clone, run while its sign-off ran::

    STAGE CHECKSUM PASS: 27 databases the same in /var/cache/dragontail/rel6_build and /var/cache/dragontail/rel5_build

So ``release_6``, ``release_5`` and ``release_4`` hold the same database at every stage of both levels, and every
figure of the run record *Run release_5* is also this run's. The hand-off abstract is byte for byte the same as
``release_5``'s, and so is its free-track list apart from its first line, which names the build folder.

The lock check needs the locked files beside the checkout, which a clone has not, so the clone's sign-off runs gave it
N/A; ``signoff run ... --only lock`` passes at both levels in the main checkout. ``make view-accuracy`` is not a step of
``make release`` and did not run in this clone; on the same tile databases it passed in ``release_5``.
