Abstract trial and shape check
==============================

Two checks look at the abstracts the way chip integration will use them. ``make abstract-trial`` places one abstract
in a chip 11.52 um larger on every side and routes a straight net on every M6 and M7 track that the abstract leaves
free across the whole block, with pins on the chip's edges (``flow/scripts/abstract_trial.tcl``). ``make
abstract-check`` holds each level's abstract to the M6 and M7 shapes of its own routed database
(``scripts/abstract_check.py`` with ``flow/scripts/abstract_shapes.tcl``). Both ran on the release build, the tile's
``build/tile_backend/final/6_final.odb`` with its ``views/noc_tile.lef`` and the cluster's
``build/noc_cluster/final/6_final.odb``. The cluster abstract was a draft that blocks only what the cluster uses, as
``make handoff-views`` will write it, copied to ``build/scratch/draft_lef/noc_cluster.lef``, and the abstract of
this tree's writer, which blocks every layer over the outline (``build/handoff/noc_cluster/noc_cluster.lef``).

Trial
-----

The free tracks come from the abstract alone. The trial reads the tech LEF and the abstract, makes the platform's
tracks with its ``make_tracks.tcl``, and calls a track free when a wire of the layer's width on it keeps the spacing
table's distance from every obstruction and pin of the layer over the die's full width (M6) or height (M7).
Obstructions count at their drawn width, since the tech LEF has ``USEMINSPACING OBS OFF``, so a wide obstruction
keeps 72 nm and not 32 nm. The margin is a multiple of every routing pitch (2.88 um), so the block's tracks lie on
the chip's.

The global router could not be used. With a net on every free track its cells of 15 tracks overflow at each band
edge, where it counts one track fewer than the detailed router finds (capacity 2, usage 3 in the congestion report),
and its detours left the detailed router with more than 8,000 violations in its first iterations on the tile. The
trial therefore gives each net the row of 0.96 um cells along its own track as its guide, and the detailed router
alone decides. A net counts as routed across when its wires on its own track reach from one pin to the other without
a gap.

===========================  =============================  ============================================
                             Tile abstract                  Cluster abstract (draft)
===========================  =============================  ============================================
Die                          124.830 x 124.830 um           151.134 x 936.606 um
M6 free tracks               505 in 18 bands (17 of 28,     0: every band track is blocked in the strips
                             one of 29 at the south edge)
M7 free tracks               1,590 in one band              1,333 in 50 bands
Violations                   0                              0
Nets routed across           505 + 1,590                    1,333 on M7
Verdict                      PASS                           FAIL, no M6 track free across the cluster
Run time (4 threads)         1 min 27 s                     11 min 21 s
===========================  =============================  ============================================

Over the copies the draft leaves every reserved band open, but no band track crosses the strips. The M7 straps reach
the strips' M1 and M2 rails through via stacks with an M6 pad (0.52 by 0.054 um) on every rail of their net, so each
column has a pad every 0.54 um. The columns stand at x = 1.0 to 15.2 um in the west strip, six of them 2.7 um apart,
and at x = 119.8 to 125.9 um in the east strip, three of them. Each column puts three or four pads into every band,
so no band track gets past it. The express links can cross the cluster only if the strips' grid keeps its via stacks
out of the band rows, and the rails in those rows would then need another feed.

The draft's own list of free tracks gives 1,395 M7 tracks, 62 more than the trial. It counts 32 nm from each
obstruction, which is one track more at each edge of a band next to a wide strap. A copy of the trial script that
counts 32 nm as well (in ``build/scratch/minspacing``, not committed) planned the same 1,395 tracks, and the router
had 36,460 violations at 30% of its first iteration, when we stopped it. Those tracks are not free.

On the abstract that blocks every layer the trial stops before routing, and ``make abstract-trial`` fails::

    M6: 0 free tracks in 0 bands over the block
    M7: 0 free tracks in 0 bands over the block
    abstract trial: FAIL, no track free across the block

Shape check
-----------

The check reads every wire, via, special wire and strap via, top-level pin, fill and instance shape (obstructions
and pins of the copies' master) on M6 and M7 from the database in OpenROAD and writes them to a table, which
``abstract_check.py`` reads with the abstract's obstructions and pins. A shape fails when part of it lies outside the
abstract's shapes of its layer grown by the layer's minimum spacing (32 nm on both). The LEF reader fails on any
statement it does not know, on a via in a port or an obstruction, on an origin other than 0 0, and on a size other
than the database's die.

=====  ==========  ===============  ========  =======  ==========================================================
Level  Layer       Abstract shapes  Shapes    Outside  Kinds
=====  ==========  ===============  ========  =======  ==========================================================
Tile   M6          88               2,169     0        70 pin, 70 strap, 1,330 strap via, 233 wire, 466 wire via
Tile   M7          0                0         0
Top    M6          5,257            60,151    0        144 copy obstruction, 560 copy pin, 16,122 strap, 42,884
                                                       strap via, 146 wire, 295 wire via
Top    M7          83               31,198    0        47 strap, 31,063 strap via, 29 wire, 59 wire via
=====  ==========  ===============  ========  =======  ==========================================================

No shape needed the growth, so every shape lies inside the abstract as drawn. Each level took 15 to 20 s. On the
abstract that blocks every layer, ``make abstract-check`` passed as well, with one obstruction on each layer.

The bad input is ``tests/cases/abstract_cut_band.py``, which copies an abstract without the middle one of its largest
M6 obstructions::

    python3 tests/cases/abstract_cut_band.py build/tile_backend/views/noc_tile.lef build/scratch/cut_tile/noc_tile.lef
    python3 scripts/abstract_check.py --lef build/scratch/cut_tile/noc_tile.lef \
        --odb build/tile_backend/final/6_final.odb --out build/scratch/check_cut_tile

On the tile it removed the gap between two bands at y = 47.984 to 51.824 um, and the check failed with 33 shapes
outside, exit status 1::

    M6           32        87     2169       33           0  70 pin, 70 strap, 1330 strap via, 233 wire, 466 wire via
      M6 wire via of _23332_ at (5.317, 49.728) to (5.363, 49.760) um lies outside the abstract
      M6 wire of _23332_ at (5.324, 49.728) to (27.628, 49.760) um lies outside the abstract
    ABSTRACT CHECK FAIL in 15 s

On the draft cluster abstract it removed the obstruction 0 to 128.094 um by 448.880 to 462.720 um, the channel
above copy 4 with that copy's top gap, and the check failed with 734 shapes outside, the first being copy 4's own
obstruction and the strips' VDD via stacks::

      M6 copy obstruction of u_tile_4 at (16.128, 448.880) to (117.918, 450.846) um lies outside the abstract
      M6 strap of VDD at (1.089, 448.983) to (1.611, 449.037) um lies outside the abstract
    ABSTRACT CHECK FAIL in 20 s

What was not checked
--------------------

- Planted faults in the abstract did not make the trial fail: a short stub of M6 obstruction in a tile band (0.1 by
  0.032 um), and an M6 obstruction with ``SPACING 0.2``, both routed with 0 violations. The trial did fail on
  release_5's abstract when it planned six tracks that are not free (section Run release_5), and on the abstract
  that blocks every layer.
- The global router does not take part, for the reasons above and in section Global route on the release abstract.
- M8 and M9, the pins of the signal layers and the timing of nets over the block are outside both checks.

Free-track list after the fix
-----------------------------

``cluster_handoff_lef.tcl`` now holds each obstruction to the spacing table at its width when it lists the free
tracks, as the router does. Run on the ``release_2`` final database, it lists 1,333 of 2,001 M7 tracks free, the same
1,333 that the trial routed, and 0 of 4,320 band tracks (27.9 s)::

    M6: 0 of 4320 band tracks free in 144 bands
    M7: 1333 of 2001 tracks free over the full height

Run ``release_5``
-----------------

On the release build the cluster abstract's session first listed 3,931 M6 band tracks and 1,327 M7 tracks free, and
``make abstract-check`` passed at both levels (cluster: 45,850 M6 and 26,478 M7 shapes, none outside). The trial on
that abstract planned the same 3,931 and 1,327 nets and failed: its detailed route had 2,611, 997 and 1,019 markers
after three passes and was stopped in the fourth. Run again in a scratch folder with the route ended after its
second pass (``-droute_end_iter 1``, 8 threads, 11 min), it left 997 markers, 3,827 of 3,931 M6 nets and 1,237 of
1,327 M7 nets across on their own track, and the report placed them::

    24  Metal Spacing  M6   obstruction of noc_cluster and a trial net
    ...                     the rest shorts, end-of-line and cut spacing between trial nets, all of them at
                            y = 815 to 913 um of the block and in the strips (x < 20 or x > 110 um)

The 24 spacing markers lie on six band tracks, one in each of the six bands between y = 815 and 902 um of the block,
each the band's lowest track. Below each of those bands the abstract has, on top of the wide obstruction between
bands, a thin rectangle of 0.666 by 0.013 um over each strap column of the strips: the spacing halo of a via-stack
pad in the gap, reaching 13 nm into the band. The router merges touching obstructions and takes the rectangle as part
of the wide shape, so it holds the wire 72 nm from it; the free-track list and the trial measured the rectangle at its
own height and held it 32 nm. The wire on the lowest track stood 67 nm from it. Measured the router's way, no other
track of the list changes. The other markers are the detours of those six nets and of their neighbours, since every
track of the band carries a net.

The fix (``flow/scripts/obstruction_widths.tcl``, commit ``7f645e9``) gives each obstruction rectangle the width of
the rectangle stretched through the touching rectangles that cover its whole side, and both the abstract's session
and the trial use it. The abstract itself is unchanged (byte for byte the same as release_4's); its session now lists
3,925 M6 band tracks free, 27 instead of 28 in those six bands, and the same 1,327 M7 tracks. ``make handoff-views
abstract-trial`` in the release clone at ``7f645e9``::

    M6: 3925 free tracks in 150 bands over the block
    M7: 1327 free tracks in 51 bands over the block
    detailed route: 0 violations
    M6: 3925 of 3925 nets routed across on their own track
    M7: 1327 of 1327 nets routed across on their own track
    abstract trial: PASS

The detailed router had 0 violations after its first pass and stopped there (768 s at 4 threads). The trial's tracks,
which it finds from the abstract alone, are the same set as those that ``noc_cluster_free_tracks.txt`` lists (3,925
M6 and 1,327 M7 positions compared one by one), so every listed track over every copy carried a net.

Global route on the release abstract
------------------------------------

A scratch copy of the trial (not committed) gave the same 3,925 and 1,327 nets to the global router instead of the
hand-made guides (``global_route -allow_congestion -congestion_iterations 1``, 2 threads, 93 s). It counted 563
blockages, the abstract's M6 and M7 obstructions, on cells of 0.57 um, and reported 338,498 overflow on M6 and
1,359,832 on M7, with 18.9 m of wire against the 1.84 m of the straight nets. Its congestion report shows cells wholly
inside a band with capacity 0 (for example at y = 850.3 um of the block, x = 100.8 um, over copy 0, where the
abstract has no M6 shape). An abstract without its M1 to M5 obstructions gave the same figures. The cause in the
global router's model was not found. The other global router in the tool (``global_route -use_cugr``) stopped in its
first stage on the same nets with ``GRT-0286 Failed to determine parent layer index on net m6_19728``, and with
``-infinite_cap`` the global router put the nets on M4 and M5, outside the two layers that it was given (36.0 m of
wire). With the M6 nets alone it stopped on ``GRT-0229 Vertical edge usage exceeds the maximum allowed``. The trial keeps
its hand-made guides, and the integration notes say that a chip routing these tracks with OpenROAD's global router
over this abstract should give the express links guides or routes of their own.
