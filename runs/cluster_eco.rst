Cluster: hold ECO on the routed database (run ``release_1``)
============================================================

Run ``release_1`` is ``make signoff`` in a clone of the repository with an empty build folder. The tile and the
cluster were built from synthesis by ``make`` in that clone; the cluster's ECO stages were added to the flow while its
first stages ran (commits ``8114ac4``, ``7f2156e`` and ``ccec709``), and the clone was brought to each of these before
the stage that they change started. No stage ran twice on different inputs except the ECO's first stage, which
crashed once (below).

Cause
-----

The cluster's run ``cluster_closure`` missed hold at FF by 3.8 ps on nine cross-link inputs into the copies' east
inputs, fed by the port buffer alone (``runs/cluster_closure.rst``). The flow's hold repair at global route works to a
15 ps margin without taking setup below its 20 ps margin, and these paths, with +36 to +52 ps of setup at SS, had room
for one buffer but not for the two that the margin asked, so the repair left them. After detailed routing, on the
router's wires, they missed. The rebuilt cluster of ``release_1`` read the same on its routed database::

    routed: WNS 35.6 ps, TNS 0.0 ps, hold -4.9 ps, 22129 cells, 85707.4 um2
    u_tile_2/east_in_flit[135] (noc_tile)  264.4  259.5   -4.9 (VIOLATED)
    u_tile_3/east_in_flit[135] (noc_tile)  264.1  259.5   -4.6 (VIOLATED)
    u_tile_5/east_in_flit[135] (noc_tile)  262.1  259.6   -2.5 (VIOLATED)
    ... 11 endpoints below 0, all cross-link inputs into east_in_flit[128], [131], [135] and [138] of copies 1 to 5

Fix
---

Two stages after detailed routing, ``cluster-eco-changes`` (``flow/scripts/cluster_eco.tcl``) and ``cluster-eco``
(``flow/scripts/cluster_eco_apply.tcl``), with their limits in ``flow/noc_cluster/eco.mk``. The first reads the routed
database with extracted parasitics at both corners and picks, for every endpoint below 5 ps of hold, first a slower
flavour of the cells on its data path (SLVT to LVT to RVT), then one ``BUFx2_ASAP7_75t_R`` beside the endpoint's pin
where that was not enough, keeping no change that leaves a setup path below 5 ps. The 5 ps target covers the 1 to 2 ps
by which flat timing reads the copies' inputs worse than the top reads them through the tile's model. The second stage
places the buffers with every other cell locked, unroutes the nets whose pins changed, routes them incrementally, and
then makes the swaps, which need no new wire. Extraction drops the router's patches, so the choosing session writes
only a list of changes, which the second session makes on the routed database.

Trials on the routed tile
-------------------------

The scripts were first run on a copy of the routed tile's database, as a test of their mechanics, with a target of
3.5 ps:

- ``get_lib_cells`` of the buffer gives one cell per corner, and ``insert_buffer`` wants one (STA-0116); and
  ``insert_buffer`` appends a number to the instance and net names that it is given, so the scripts take the
  instance that it returns.
- The incremental detailed route of one buffer on the tile stopped after its second pass, 22 minutes in, with
  ``[ERROR DRT-1231] Pin g_input\[1\].u_input.u_be.g_entry\[3\].flit_q\[96\]$_DFF_P_/D does not have access point``,
  on a net that the ECO had not touched. The apply stage now keeps the router's output, and on DRT-1231 unroutes the
  named pin's net and routes again, up to three times. The router prints the instance name as the database holds it,
  with its escapes. This retry was not seen to run on the tile: the second trial was stopped to give the cluster's
  run the cores.

First run on the cluster
------------------------

The choosing stage crashed (signal 11 in ``sta::Path::vertex``) right after its first buffer: the loop held the paths
found before the buffer, and the buffer changed the timing graph under them. It now lists the endpoints by name first.

Second run on the cluster
-------------------------

The choosing stage took 43 s and wrote 55 swaps and 12 buffers::

    swap pass 0: 38 endpoints below 5 ps of hold, 55 cells made slower, 0 restored for setup
    swap pass 1: 20 endpoints below 5 ps of hold, 16 cells made slower, 0 restored for setup
    after the swaps: WNS 21.5 ps, TNS 0.0 ps, hold -2.8 ps, 22129 cells, 85707.4 um2
    u_tile_2/east_in_flit[135]: buffer eco_hold_0, hold 6.6 ps, setup 18.1 ps (estimated)
    ...
    u_tile_2/east_in_flit[138]: a buffer leaves setup at -2.5 ps, below the floor; not mended
    u_tile_3/east_in_flit[138]: a buffer leaves setup at -2.6 ps, below the floor; not mended
    after the buffers (new wires estimated as none): WNS 10.0 ps, TNS 0.0 ps, hold 3.7 ps, 22141 cells, 85708.3 um2

The swaps are 38 port buffers (``input*``) and 17 hold buffers of the flow (``hold*``), all BUFx2, BUFx3 or BUFx6f:
37 of them end as RVT and 18 as LVT (from SLVT). The two endpoints left without a buffer stood at +3.7 ps
and above after their swaps, so they meet hold without one. The apply stage placed the 12 buffers, found no
placement failure, routed with no global-route overflow and ended its detailed route with 0 violations after 27.5
minutes on eight threads, most of it the router's passes over the regions around the changes. DRT-1231 did not
occur. The final stage read, on its own extraction::

    final: WNS 5.6 ps, TNS 0.0 ps, hold 4.7 ps, 22141 cells, 85708.3 um2

The new worst setup path is one of the mended ones, ``cross_in_flit[999]`` through the RVT port buffer and the ECO
buffer into ``u_tile_6/east_in_flit[135]``, whose model asks 93.2 ps of setup at SS and whose hold at FF asks the
buffer. The cross-link inputs into the copies' east inputs therefore have a window of about 10 ps between their setup
and hold at the 420 ps budget, which the tile's model of the east input sets.

Sign-off
--------

``signoff run signoff/noc_cluster.toml`` in ``make signoff`` of ``release_1`` passed every check but two, both of
them records of the state before the ECO::

    FAIL  slack        36 of 37 items passed
            fail pending/hold/*/FF: nothing fails under the pending row noc_cluster:slack:hold/*/FF: remove the row
    FAIL  record       31 of 32 items passed
            fail setup_slack_ns: 0.006261, recorded as 0.035036 (within 0.0167)

The pending row went (commit ``9ac1f21``), and the run was made again with ``--record``, which writes the new figures
to ``runs/signoff.csv``: SIGNOFF PASS, 28 passed, record not compared (commit ``07f6c22``).

A second ``make signoff`` at ``07f6c22`` ran in a second checkout whose build folder held hard links to the files of
``release_1``, so that make found every stage done and only the sign-off runs and the own checks ran::

    SIGNOFF PASS noc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS noc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SCAN SHIFT PASS: cluster, 9 chains, 72851 scan flops, 64 lockup latches, 9393 shift cycles, 1139 s
    FOUR-STATE PASS: 4 of 4 simulations clean, 395 s
    COPY IR PASS: 8 copies, limit 21.0 mV at 1.25 times the workload power, ...
    FLAT TIMING PASS: 4 sessions, 0 failures, 844 s
    LAYOUT FIGURES PASS: 31 figures, 0 failures, 114 s
    make signoff: PASS, both levels signed off and every own check passed

Flat timing there: setup +2.4 ps at SS (inside copy 0), hold +0.1 ps at FF in ``func`` (a scan input inside copy 2)
and +1.3 ps in ``shift`` (``cross_in_flit[863]`` into copy 5). Lock is not applicable in a clone, which has no locked
files beside it; ``signoff run ... --only lock`` passed at both levels in the main checkout. With ``signoff/pending``
empty (``0c6e165``), ``signoff run signoff/NAME.toml --release`` on the same build gave SIGNOFF PASS at both levels
(tile 27 passed, cluster 29 passed). After that, both sign-off runs with ``--record`` gave SIGNOFF PASS again (tile
26 passed, cluster 28 passed, the record written and not compared) and left ``runs/signoff.csv`` as committed.

Figures
-------

=====================================  ======================  ======================
Figure                                 cluster_closure         release_1
=====================================  ======================  ======================
Setup at sign-off, SS                  +35.0 ps                +6.3 ps
Hold at sign-off, FF                   -3.8 ps at 9 endpoints  +4.8 ps
Hold at sign-off, SS                   +24.0 ps                +26.3 ps
Top cells                              22,131                  22,133
Top cell area                          2,818.6 um2             2,818.6 um2
Router markers, DRC, LVS               0, clean, clean         0, clean, clean
IR drop at sign-off                    1.21% (8.46 mV)         1.21% (8.46 mV)
Power at the workload                  176.8 mW                176.75 mW
=====================================  ======================  ======================
