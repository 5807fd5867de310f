Integration notes
=================

The device places twelve clusters in two NoC columns of six. Within a column, copy 7 of one cluster links to copy 0 of
the cluster below through the ``col_south_*`` and ``col_north_*`` ports. The east edge of a cluster joins the cross links
of the mirrored cluster in the other column, row by row. The west edge carries eight endpoint links to the fabric
bridges, the AHB-Lite slave, the clocks, resets, ``frame_start``, the straps and scan. These notes list what the device
around the cluster must do for the cluster's guarantees to hold. Signal timing is in the Interface document.

Clocks and resets
-----------------

``clk`` and ``fclk`` are asynchronous to each other and must both run while their resets are asserted, because control
state is reset synchronously behind the reset synchronizers.

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously and released in any order. The core reset
passes a synchronizer in the ``clk`` domain, so its release needs no timing, and a pulse of any length resets the core
for at least three cycles. The AHB slave takes ``fabric_rst_n`` directly, as AHB-Lite slaves take their bus reset, so
the fabric reset must be released synchronously to ``fclk``, within the AHB-Lite budget (section Ports), and must span
at least one rising edge of ``fclk``. Clusters and bridges need not be released in the same cycle, nor in any particular
order, because the link ready lines and the owed-credit rule of the Interface document (section Link protocol) make
every link start cleanly. After a core reset the tile registers hold their reset values, so software must write the slot
tables, quanta and bucket settings again before GT traffic resumes.

``cluster_row`` and ``cluster_column`` must be stable before ``core_rst_n`` is released. ``cluster_row`` names the row of
copy 0, so the clusters of a column take rows 0, 8, 16, 24, 32 and 40. ``test_mode`` and ``scan_en`` are held low in
functional operation.

Frame alignment
---------------

``frame_start`` aligns the slot counters of every cluster and of every bridge that injects GT flits. The device drives
it as a one-cycle pulse, timed to ``clk``, that reaches every cluster port and every bridge in the same ``clk`` cycle.
At the cluster port it has the endpoint budget of 300 ps.

The first pulse goes out after every cluster's core reset has been released and before GT traffic starts. Further pulses
at multiples of 32 cycles after the first change nothing in clusters that are already aligned. A cluster whose core was
reset alone counts slots from its own release until the next pulse, so the device should repeat the pulse at a multiple
of 32 cycles after any such reset. If the device never sends the pulse, each cluster counts from its own reset release,
and clusters may differ by a cycle.

Links
-----

The column and cross partners are other clusters and keep the protocol by design. The endpoint bridges are the device's
own logic and must keep the rules below for each copy k.

Ready and credits
~~~~~~~~~~~~~~~~~

A bridge's own reset, and so the low phase of its ready, must last at least three ``clk`` cycles, and the same holds for
the cross-link and column partners. Credits and tokens on their way through the link register then arrive while the
partner is still in reset.

A bridge drives ``endpoint_in_ready[k]`` high while it is out of reset and keeps its credit returns on
``endpoint_out_credit`` aligned with it. A credit must never reach the cluster in a cycle in which that ready is low,
because the tile clears its counters while the ready is low and the credit would be lost. A bridge that drives its ready
and its credit lines from registers of the same clock meets this.

While ``endpoint_out_ready[k]`` is low, the bridge holds its credit counters for copy k at zero and sends nothing. Once
the ready is high it starts from zero and receives its credits from the tile. A credit that arrives in cycle t must be
usable from cycle t+1.

As a receiver, the bridge applies the owed-credit rule. It owes the tile one credit for each free entry that the tile
holds no credit for, hands out at most ``BUFFER_DEPTH`` credits per channel, and returns at most one credit per channel
per cycle.

Credit-return bound
~~~~~~~~~~~~~~~~~~~

The guarantee of k flits per frame assumes that every downstream on a path returns its credits within the credit loop,
which is 7 cycles for a link that leaves the cluster. A tile in another cluster returns a credit three cycles after the
flit is at its cluster port. The bridge must do the same. For a flit that is valid on ``endpoint_out_flit`` in cycle F,
the credit of its channel must be on ``endpoint_out_credit`` in cycle F+3 at the latest.

For GT this bound is a condition of the guarantee at the west output. A later GT credit makes a later owner of that
output miss its slot. For BE, a later credit only lowers the BE rate of that output. A bridge that stops returning
credits blocks the tile's west output and, behind it, every flit waiting at the heads of the tile's inputs for that
output. The cluster cannot protect other traffic against this.

Tokens
~~~~~~

The tile paces the bridge's 16 connections per copy by handing out tokens on ``endpoint_in_token`` (copy k in bits 5k+4
to 5k, bit 4 valid, bits 3:0 the connection). The bridge keeps a token count per connection and follows these rules:

- It adds one token for each valid hand-out and may spend it from the next cycle.
- It sends a west flit of connection n, of either channel, only while it holds a token of n and a credit of the flit's
  channel, and sending spends one of each.
- It drops every token it holds for copy k while ``endpoint_in_ready[k]`` or ``endpoint_out_ready[k]`` is low, since the
  tile then counts no tokens as held.

A flit sent without a token is dropped, sets the token error bit of the tile and has its credit returned. It therefore
costs no buffer space, but it is lost and shows a fault in the bridge.

A connection that owns GT slots must receive tokens at least as fast as it uses its slots. We recommend rate 256 with a
depth of at least 5 for such connections, because a bucket hands out at most depth tokens in any five cycles
(Interface, section Token protocol). At the reset depth of 4, a connection that owns five slots in a row at its first
output misses the fifth in every frame, and its later GT flits then wait about a frame behind it. A GT connection that
runs out of tokens misses its slots, which BE then reclaims.

GT injection
~~~~~~~~~~~~

GT uses aligned tables. A connection that holds slot s at one output holds s+3 at the next tile's output and s+4 across
a cluster edge. Software writes the tables of every tile along a connection's path to match, and every output's table
must keep the window rule of the Specification (section Window rule).

A bridge counts its slots from the same ``frame_start`` pulse as the clusters. If the pulse is high at the cluster port in
cycle p, every tile's slot counter reads 0 in cycle p+4. To use slot s of the first output on its path, the bridge puts
the GT flit on ``endpoint_in_flit`` in the cycle in which the tile's counter reads s-1, which is cycle p+3+s modulo 32
frames. The tile writes it at the end of that cycle and allocates it in slot s. A GT flit injected in any other cycle
waits for its slot, up to 31 cycles, and blocks the GT flits behind it.

Configuration
-------------

The AHB-Lite slave runs on ``fclk`` and serves word accesses only. An access takes nine to thirteen ``fclk`` cycles, the
address phase included, most of them wait states, and the device's AHB interconnect must accept that. The phase of the
two clocks gives nine or ten, an access that follows another at once takes one more, and each of the two
synchronizers that resolves late adds one. The cluster bench measured nine to twelve over its sweep of clock ratios
and phases (``make access-lengths``), since a simulation resolves a synchronizer late only where the edges coincide. The register
fields are in the Interface document, sections Tile registers and AHB-Lite slave. The byte offsets within the cluster's
window are:

==========================  ======================  ===============================================
Offset                      Register                Index
==========================  ======================  ===============================================
k x 0x1000 + 0x000 - 0x1FC  ``slot``                output o at +o x 0x80, slot s at +s x 4
k x 0x1000 + 0x200 - 0x23C  ``quantum``             output o at +o x 0x10, input i at +i x 4
k x 0x1000 + 0x240 - 0x27C  ``bucket``              connection n at +n x 4
k x 0x1000 + 0x280          ``error``               write 1 to clear
k x 0x1000 + 0x284          ``identity``            read only
0x8000 - 0xFFFF             none                    ERROR response
==========================  ======================  ===============================================

Here k is the copy, 0 being the northmost tile. Address bits 31:16 are ignored, so the slave decodes only its 32 kB
window and relies on ``ahb_hsel``. Unused offsets below 0x8000 read 0 and ignore writes. Any access ends with ERROR while
the cluster's core domain is not ready, and software should retry it after the core reset has ended.

Physical integration
--------------------

The cluster is hardened with eight copies of the tile's abstract. The tile's LEF has its pins on the side that the
Specification (section Floorplan and clocking) gives, obstructions on M1 to M6, and open horizontal bands over a third of
the M6 tracks. Those bands carry the branches of the clock spine and the device's inter-cluster express links, and the
top uses M7 over the tiles for signals and power straps. Nothing else crosses a tile. The tile's supply pins are on M6.
The top joins them to its M8 straps by vertical M7 straps, which reach every copy whatever its offset on the bump grid.
Every copy is placed in R0, so that the north and south pin maps line up across the channels.

The top keeps the bands free of its own signals across the whole width of the cluster, the west strip, the copies and
the cross strip alike. Its floorplan stage finds the bands from the tile master's M6 obstructions and the copies'
origins and puts a routing obstruction on each of them (144 bands of 1.92 um). Only the clock spine's eight east
branches cross a copy in a band, and the clock tree stage routes them itself, before any other net: it opens the band
over each branch, routes the whole design globally for the branches' guides, drops every other net's guides and lets
the detailed router route the eight branches alone. It then closes each band again but for the one track that its
branch took, with the spine's double spacing or the wide-metal spacing that the band's obstructions ask on both sides,
whichever is more, and fixes the branches' cells in place. The global route of every other net sees no track in a band,
and the later routes keep the branches' wires. The strips' supply stacks stop at M3 inside a band, and an M3 strap
joins each such stack to the nearest stack of its net outside the band.
``make cluster-band-check`` fails when any net but the clock spine's has an M6 shape in a band.

The tile's timing views give its clock insertion delay, which the top's clock tree uses to balance the link registers.
The port budgets of both levels count from the mean clock arrival at the port registers.

Hand-off
--------

Chip integration receives both levels from ``make handoff``. It builds every view from the final databases of the tile
and the cluster, the same files that sign-off reads, into ``build/handoff/noc_tile`` and ``build/handoff/noc_cluster``.
It then reads the cluster's views in OpenROAD and OpenSTA as the chip will, and fails if either of its two checks fails.
The read check loads the abstracts and the three cluster models, links a one-instance top at every corner, holds the
abstract, models and netlist to one port list, and compares the tile's abstract with the tile master inside the
cluster's database. The model check times every cluster port through each model, functional at SS, TT and FF and
``shift`` at SS and FF, and through the cluster's netlist and parasitics with each copy timed by the tile's views,
and fails where the model is kinder by more than 0.01 ps. The views leave the copies' input wires lumped at their pins,
and timed flat, with the copies' netlists and parasitics, the cluster's inputs into the copies read up to 3.69 ps less
hold at FF than through the views (``cross_in_flit[143]``; the worst flat hold at an input is +3.07 ps, run
``flat_compare_3`` in the run record *Flat timing against sign-off on the cross-link inputs*). The cluster's models
carry the same difference, so a chip that times the cluster's inputs by them should keep that much hold margin. None of the views is committed, so they are built again from a checkout. The run records *Hand-off
views of the tile and the cluster* and *Timing models of both modes from one method* explain how each view is written.

=================  ==========================================  ==================================================
View               Tile (``noc_tile``)                         Cluster (``noc_cluster``)
=================  ==========================================  ==================================================
Database           ``6_final.odb``                             ``6_final.odb``
GDS                ``6_final.gds``                             ``6_final.gds``, with the tile's GDS merged
DEF and netlist    ``6_final.def``, ``6_final.v``              ``6_final.def``, ``6_final.v``
Abstract           ``noc_tile.lef``, reserved M6 bands open    ``noc_cluster.lef``, free M6 and M7 tracks open
Timing models      ``noc_tile_{slow,typical,fast}.lib``        ``noc_cluster_{slow,typical,fast}.lib``
``shift`` models   ``noc_tile_shift_{slow,fast}.lib``          ``noc_cluster_shift_{slow,fast}.lib``
Parasitics         ``noc_tile_{slow,typical,fast}.spef``       ``noc_cluster_{slow,typical,fast}.spef``
Constraints        ``noc_tile.{func,shift}.sdc``               ``noc_cluster.{func,shift}.sdc``
Free tracks                                                    ``noc_cluster_free_tracks.txt``
=================  ==========================================  ==================================================

Corners and modes
~~~~~~~~~~~~~~~~~

Each view name stands for one corner of the ASAP7 libraries.

=========  ==============  ================  ==========================
View       ASAP7 library   Conditions        Used for
=========  ==============  ================  ==========================
slow       SS              0.63 V, 100 C     setup and hold
typical    TT              0.7 V, 25 C       power and IR drop
fast       FF              0.77 V, 0 C       hold
=========  ==============  ================  ==========================

The kit has one set of extraction rules, so the three parasitics files of a level hold the same extraction.

The constraints come in two modes. In ``func`` the straps are static and ``test_mode`` and ``scan_en`` are held low.
In ``shift`` both are high and the chains shift. Both files carry 5% on-chip variation on cells and nets. Their port
delays name a register clock pin inside the cluster as reference, so they apply to the netlist view. The timing models
count from the clock pins and include the cluster's clock insertion delay. Each mode has its own models, written
under that mode's constraints, and the ``shift`` models are built on the tile's ``shift`` models.

The resets and straps have no clock relation. The cluster's constraints bound them from the port by
``set_max_delay 833 -ignore_clock_latency``. The models give each such pin a measured setup arc to its clocks, which
equals the netlist's part of that bound: the worst delay from the pin to a register or to the end of the path, plus
that register's recovery or setup time, without any clock latency. The chip applies the same bound from its source
to the model's pin, and the arc then takes up the cluster's part. Timed as an ordinary setup check against ``clk``,
the arc is pessimistic by the cluster's clock latency.

Clocks
~~~~~~

===========  ====================================  ============  ============
Clock        Port                                  ``func``      ``shift``
===========  ====================================  ============  ============
``clk``      west edge, at mid-height              833 ps        10 ns
``fclk``     west edge, just above ``clk``         2.5 ns        10 ns
===========  ====================================  ============  ============

Both clocks take 25 ps of setup and 8 ps of hold uncertainty in both modes. They are asynchronous to each other. The
paths between them are bounded to one core period without clock latency and have no hold check, so the chip must time
``clk`` and ``fclk`` as asynchronous clocks. Resets and ``frame_start`` follow sections Clocks and resets and Frame
alignment above. The constraints bound ``core_rst_n`` to 833 ps from the port, without clock latency and with no hold
check. ``fabric_rst_n`` is timed on ``fclk`` like the AHB-Lite ports, with setup and hold, because its release is
synchronous. Its assertion may still be asynchronous.

Ports
~~~~~

The cluster has 5,517 ports. The budgets are the delays outside the cluster in both directions, with a minimum of 0.
The Specification, section Timing budgets, derives the time that each leaves inside.

=====================================  ==========  ======================  ===============================  =====
Ports                                  Clock       Budget in and out       Side                             Layer
=====================================  ==========  ======================  ===============================  =====
Column links (``col_north_*``)         ``clk``     330 ps                  north                            M5
Column links (``col_south_*``)         ``clk``     330 ps                  south                            M5
Cross links (``cross_*``)              ``clk``     420 ps                  east, beside each copy           M4
Endpoint links (``endpoint_*``)        ``clk``     300 ps                  west, beside each copy           M4
``frame_start``                        ``clk``     300 ps, as endpoint     west, below mid-height           M4
AHB-Lite (``ahb_*``)                   ``fclk``    1.1 ns                  west, above mid-height           M4
``scan_in[7:0]``                       ``clk``     300 ps                  west, beside copy 0              M4
``scan_out[7:0]``                      ``clk``     300 ps                  west, beside copy 7              M4
``scan_en``                            ``clk``     300 ps                  west, below mid-height           M4
``scan_in[8]``, ``scan_out[8]``        ``fclk``    300 ps                  west, below mid-height           M4
``fabric_rst_n``                       ``fclk``    1.1 ns in               west, above mid-height           M4
``core_rst_n``                         none        833 ps bound            west, above mid-height           M4
``cluster_row``, ``cluster_column``,   none        static                  west, below mid-height           M4
``test_mode``
=====================================  ==========  ======================  ===============================  =====

In ``shift`` every link, AHB and scan port takes 3 ns on its own clock. The constraints drive every input from a
``BUFx2_ASAP7_75t_R`` and load every output with 5 fF, or 10 fF on the cross links. Each link pin lies straight out from
the tile pin that it serves, so the cross and endpoint links of copy k leave at the height of copy k.

Bumps and power
~~~~~~~~~~~~~~~

VDD and VSS bumps alternate on a 50 um grid fixed to the cluster's origin, its lower left corner. Bump (i, j) stands
at (50i, 50j) um and carries VDD where i + j is even, so the bump at the origin is VDD. Each bump is taken as a 16 um
square pad. The chip must place the cluster in R0 with its origin on a VDD bump of the chip's grid. Any other position
or orientation moves the bumps against the straps and the copies, and the IR analysis no longer applies. The copy
pitch is not a multiple of 25 um, so every copy sits at a different offset on this grid (Specification, section
Floorplan and clocking).

===========  ==========  ========  ========  ===================================================
Straps       Direction   Width     Pitch     Position of the nets
===========  ==========  ========  ========  ===================================================
M9           vertical    1.6 um    10 um     VDD centred 2.5 um and VSS 7.5 um into every 10 um
M8           horizontal  1.6 um    10 um     VDD centred 2.5 um and VSS 7.5 um into every 10 um
M7           vertical    0.544 um  5.4 um    VDD centred 1.35 um and VSS 4.05 um into every 5.4 um
===========  ==========  ========  ========  ===================================================

Positions count from the cluster's origin. The abstract gives VDD and VSS as pins on the M9 straps, and the chip
connects each bump to the M9 straps of its own net under its pad. The straps repeat five times in a bump pitch, so each
pad covers two straps of its net on each of M9 and M8. The IR analysis feeds each such M9 strap at four points, 2 and 6
um either side of the bump centre. M9 meets M8 at every crossing of the same net, M8 meets the M7 straps, and the M7
straps run the height of the cluster and join the tiles' M6 supply pins wherever they cross. This reaches every copy
whatever its offset on the bump grid. The cluster uses M8 and M9 for power only.

The cluster routes its signals on M2 to M7. On M7 the two straps of each 5.4 um pitch, with the kit's 72 nm spacing for
wide wires, cover about 22 of its 84 tracks, and the remaining 62 are left to the cluster's own signals. Over the
copies, the tile's reserved M6 bands hold 30 of every 90 M6 tracks, which makes bands of 1.92 um every 5.76 um, 18 in
all on the tile of run ``tile_closure_2``. The tile's abstract leaves them open, and the top routes the branches of its
clock spine through them.

The cluster's abstract (``flow/scripts/cluster_handoff_lef.tcl``) blocks only what the cluster uses on M6 and M7. On M6
it blocks the gaps between the bands over the full width, the copies' own M6 shapes and pins, and the cluster's own M6
shapes grown by their net's spacing. On M7 it blocks the straps and the cluster's wires, grown the same way. M1 to M5,
M8 and M9 are blocked over the outline as before, with VDD and VSS as pins on the M9 straps. The session that writes the
abstract lists the free tracks beside it in ``noc_cluster_free_tracks.txt``, with one row per band (its copy, its
bottom and top in um from the cluster's origin, its track count, the free tracks and their positions), and the free M7
tracks. A track is free when a wire of the layer's width on it keeps the spacing table's distance from every
obstruction, with the obstruction's width taken on the merged obstruction, as the detailed router takes it: a thin
rectangle lying along a wide obstruction keeps the wide spacing (72 nm). A band has 30 tracks, and the tile's own
obstructions end half a pitch from the outer two, so at most 28 of them are free. The list of release 1.2 is in
section *Free tracks of release 1.2* below.

Two checks hold the abstract to the routed cluster. ``make abstract-check`` fails when any M6 or M7 shape of the
routed database (wires, vias, straps, pins and the copies' shapes) lies outside the abstract's obstructions and pins on
its layer, grown by 32 nm. ``make abstract-trial`` builds a one-instance chip around the abstract in OpenROAD, with a
net on every free track, M6 from the west edge to the east and M7 from the south edge to the north, and fails unless
the detailed router ends with 0 violations and every net runs unbroken on its own track. In run ``release_8`` it
routed 3,925 M6 and 1,336 M7 nets, one on every track of the list, with 0 violations. The trial gives each net its own
track as its guide instead of a global route. OpenROAD's global router, given the same nets on this abstract, reported
overflow on both layers and cells inside the bands with no capacity, and on the tile's abstract it counts one track
fewer at each band edge than the detailed router finds (run record *Abstract trial and shape check*). A chip that
routes its express links with that global router over the cluster should give them guides or routes of their own.

The static IR drop is shared out between the levels as below, in percent of 0.7 V at peak-workload power. The limit of
21 mV at 1.25 times that power holds on VDD and VSS at every copy, each at its own bump offset.

=================================  =========  ============  =========================
Share                              Percent    mV at peak    mV at 1.25 times peak
=================================  =========  ============  =========================
Inside the tile                    0.3%       2.1           2.625
From the bumps to the tile pins    2.1%       14.7          18.375
Every copy in all                  2.4%       16.8          21
=================================  =========  ============  =========================

The analysis takes each bump as an ideal source on M9, so the limit counts from the bumps. The drop in the package and
in the bumps themselves is the chip's.

Free tracks of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The list below is ``noc_cluster_free_tracks.txt`` as the abstract's session (``flow/scripts/cluster_handoff_lef.tcl``)
wrote it for the final database of run ``release_8``, copied unchanged into
``doc/cluster_free_tracks.txt``; it is a generated file. Positions are in um from the cluster's origin: each band's
bottom and top, and the free tracks as runs of adjacent tracks, first to last, one 64 nm pitch apart. The M7 tracks
run the full height of the cluster.

.. literalinclude:: cluster_free_tracks.txt
   :language: none

Scan
~~~~

The cluster has nine chains. Every chain shifts at 100 MHz with ``test_mode`` and ``scan_en`` high.

=====  ========  =====================================================================  ===========================
Chain  Clock     Contents in shift order                                                Ports
=====  ========  =====================================================================  ===========================
0-7    ``clk``   chain j of copies 0 to 7, a lockup latch after each copy, then every   ``scan_in[j]`` to
                 eighth of the top's ``clk`` flops                                      ``scan_out[j]``
8      ``fclk``  every ``fclk`` flop of the top, in the AHB slave, the fabric side of   ``scan_in[8]`` to
                 the configuration crossing and the fabric reset                        ``scan_out[8]``
=====  ========  =====================================================================  ===========================

Each lockup latch is open while ``clk`` is low, so the next copy takes the bit half a cycle later and its clock may
arrive later than the sending copy's. With ``test_mode`` high both reset synchronizers are bypassed, and the tester must
hold ``core_rst_n`` low for at least three ``clk`` cycles (Interface, section Link protocol). The lengths of the final
chains are in the table Cluster figures below.

Figures
~~~~~~~

The figures below are those of run ``release_8``, the release build of release 1.2 (run record *Run release_8*), with
the release build of 1.1, run ``release_5``, beside them. Release 1.2 changes only the top, so the tile's layout and
figures are those of ``release_5``, which ``release_8`` built again from synthesis (its sign-off matched every recorded
tile figure). The cluster of ``release_8`` is a new layout of the new configuration crossing.

==================================  ======================  ==========================  ==========================
Tile figure                         Limit                   Runs ``release_5`` and      Run ``release_2``
                                                            ``release_8``
==================================  ======================  ==========================  ==========================
Sign-off verdict                    SIGNOFF PASS            SIGNOFF PASS                SIGNOFF PASS
Setup, ``func``, SS                 0, 2 ps guard band      +5.23 ps                    +2.5 ps
Hold, ``func``, FF                  0, 2 ps guard band      +3.005 ps                   +0.007 ps
Static IR drop at peak power        0.3%                    0.190% (1.327 mV)           0.189% (1.32 mV)
Cells                               at most 56,000          33,424                      33,309
Die                                 at most 10,400 um2      101.79 um square,           the same
                                                            10,361 um2
Clock insertion delay, SS           under 200 ps            189.5 ps mean               --
Power at the peak workload                                  19.56 mW                    19.53 mW
==================================  ======================  ==========================  ==========================

The cluster's figures come from the sign-off runs and own checks of each build, after its hold ECO. The hand-off views
and their checks (above) were made from ``release_8``'s databases.

.. list-table:: Cluster figures
   :header-rows: 1
   :widths: 34 24 21 21

   * - Figure
     - Limit
     - Run ``release_8``
     - Run ``release_5``
   * - Die size
     - at most 117,500 um2
     - 128.094 x 913.566 um, 117,022 um2
     - the same
   * - Top cells
     - about 14,000 planned, at most 28,000
     - 21,323
     - 21,322
   * - Setup and hold at sign-off, both modes, every corner
     - 0, 2 ps guard band
     - setup +10.13 ps (SS), hold +5.19 ps (FF)
     - setup +10.08 ps (SS), hold +5.23 ps (FF)
   * - IR drop at the worst copy, 1.25 times peak power: total, tile part, top part
     - 21, 2.625 and 18.375 mV
     - 8.56, 1.75 and 7.04 mV (copy 0, VDD), the top's activity from the cluster workload
     - 8.55, 1.75 and 7.03 mV (copy 0, VDD)
   * - Power at the peak workload
     -
     - 176.63 mW
     - 176.70 mW
   * - Scan chain lengths, chains 0 to 8
     -
     - 9,093 flops in chains 0 to 6, 9,092 in chain 7, 109 in chain 8
     - the same, but 108 in chain 8
   * - Free tracks left by the abstract
     -
     - 3,925 of 4,320 M6 band tracks, 1,336 of 2,001 M7 tracks
     - 3,925 and 1,327
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, also with ``--release``
     - SIGNOFF PASS, also with ``--release``

Items not signed off
~~~~~~~~~~~~~~~~~~~~

Both levels give SIGNOFF PASS in runs ``release_1``, ``release_2``, ``release_5`` (release 1.1, also with
``--release``) and ``release_8`` (release 1.2, also with ``--release``), and the README gives the state of the project's own checks
(flat timing across the hierarchy with every copy's netlist, the IR drop at every copy, scan shift through every
chain and the four-state simulation). The hand-off itself leaves these open:

====================================  ==============================================================================
Item                                  State
====================================  ==============================================================================
GDS and DEF                           copies of the final files, not verified again by the hand-off
Express links over the copies         in run ``release_8`` the band check finds M6 in the 144 bands on the eight
                                      clock spine branches only, the cluster's abstract leaves 3,925 of 4,320 band
                                      tracks and 1,336 of 2,001 M7 tracks free (``noc_cluster_free_tracks.txt``),
                                      the abstract check finds no M6 or M7 shape outside it, and the chip trial
                                      routes a net on every free track with 0 violations
Chip trial route                      detailed route only, each net on its own track as guide; OpenROAD's global
                                      router overflows on these tracks (run record *Abstract trial and shape check*)
Cross-link inputs into the copies     about 10 ps between setup (+6.3 ps at SS) and hold at the 420 ps budget, after
                                      the ECO's delay buffers (``runs/cluster_eco.rst``): the chip's cross links must
                                      keep the budget's minimum delay of 0 as well as its maximum
====================================  ==============================================================================
