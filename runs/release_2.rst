Run ``release_2``: ``make signoff`` from an empty build folder
==============================================================

Run ``release_2`` is one uninterrupted ``make signoff`` in a fresh clone of the repository at ``cff0ef0``, with an
empty build folder, on 15 cores. It built the tile from synthesis to GDS and its views, then the cluster to GDS with
its hold ECO, ran both sign-off runs and every own check, and passed. It started at 08:45 and printed its verdict at
12:00 (3 h 15 min). No stage ran twice and no file was changed during the run. ``cff0ef0`` differs from release 1.0
(``5d20f7e``, built in run ``release_1``) only in the cluster bench (the W1C check of ``ahb_errors``) and in documents.

Verdicts
--------

From the run's log (``make signoff``), in the order printed::

    SIGNOFF PASS noc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: cluster, 9 chains, 72851 scan flops, 64 lockup latches, 9393 shift cycles, 276 s
    FOUR-STATE PASS: 4 of 4 simulations clean, 116 s
    COPY IR PASS: 8 copies, limit 21.0 mV at 1.25 times the workload power, ..., 884 s
    SIGNOFF PASS noc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    FLAT TIMING PASS: 4 sessions, 0 failures, 598 s
    LAYOUT FIGURES PASS: 31 figures, 0 failures, 78 s
    make signoff: PASS, both levels signed off and every own check passed

The lock check needs the locked files beside the checkout, which a clone has not, so it was N/A in the clone; it passes
at both levels in the main checkout. After the run, ``signoff run signoff/NAME.toml --record`` on the same build gave
SIGNOFF PASS at both levels and rewrote ``runs/signoff.csv`` with this run's figures.

Figures
-------

=====================================================  ==========================  ==========================
Figure                                                 ``release_2``               ``release_1``
=====================================================  ==========================  ==========================
Tile setup, worst of both modes and corners            +2.5 ps (SS)                +2.4 ps (SS)
Tile hold                                              +0.007 ps (FF)              +0.07 ps (FF)
Tile cells after routing                               33,309                      33,313
Tile cell area, wire length                            5,947.6 um2, 233,044 um     5,948.0 um2, 233,068 um
Tile static IR drop                                    0.189% (1.32 mV)            0.189% (1.33 mV)
Tile power at the peak workload                        19.53 mW                    19.54 mW
Cluster setup                                          +10.3 ps (SS)               +6.3 ps (SS)
Cluster hold                                           +4.5 ps (FF), +31.4 ps (SS) +4.8 ps (FF), +26.3 ps (SS)
Cluster top cells after routing                        21,869                      22,133
Cluster static IR drop                                 1.21% (8.45 mV)             1.21% (8.46 mV)
Cluster power at the peak workload                     176.62 mW                   176.75 mW
Hold ECO                                               69 swaps, 16 buffers        55 swaps, 12 buffers
Flat timing, func SS setup / func FF hold              +2.5 ps / +0.007 ps         +2.4 ps / +0.1 ps
Flat timing, shift FF hold                             +4.0 ps                     +1.3 ps
Worst copy IR drop at 1.25 times peak (limit 21 mV)    8.92 mV (copy 0, VDD)       8.93 mV (copy 0, VDD)
Tile part, largest top part                            1.75 mV, 7.60 mV            1.75 mV, 7.64 mV
Copies' clock pins apart at SS, FF                     6.5 ps, 5.6 ps              6.8 ps (SS)
SLVT share: tile, top, all                             12.8%, 8.0%, 12.4%          12.8%, 8.0%, 12.4%
Mutants caught at the cluster, control mutants         29 of 30, 20 of 20          29 of 30, 19 of 20
=====================================================  ==========================  ==========================

Flat timing's worst functional hold at FF (+0.007 ps, the tile's own figure) is a scan input inside copy 4, and its
worst hold in shift mode a cross-link input into copy 0.

The same inputs did not give the same tile. Floorplan, placement and detailed placement came out byte for byte as in
``release_1``; the clock tree stage differs only in the detailed placement after the tree, which mirrored 13,070
instead of 13,072 cells (``DPL-0020``), and every later stage differs from there. The thread counts were the same in
both runs. The cluster, built on the tile's new views, then needed 69 swaps and 16 buffers where ``release_1`` needed
55 and 12.

Router markers after the ECO
----------------------------

The ECO's incremental detailed route met ``DRT-1231`` (no access point at ``u_north_register.data_out[105]$_DFF_P_/SE``)
in its second pass. The retry in ``flow/scripts/cluster_eco_apply.tcl`` ran for the first time: it unrouted that net
and routed again, with no further error. But the router stopped with 232 markers, 227 on M2 and 5 on M1, all of
type metal spacing (``build/noc_cluster/reports/cluster_eco_drc.rpt``), from 502 at its first pass and 232 from its
fifth. Every marker pairs a clock net (``clk_spine_*``, ``clknet_0_*``, ``clk_registers_*`` and their delay nets)
with a supply rail or a signal net, at a gap of 27 nm (209 markers) or 18 nm (23). The kit's M2 spacing is 18 nm, so
these are misses of the clock nets' non-default rule of double spacing, not of the kit's rules. The sign-off routing
check holds nets with a non-default rule to the LEF spacing and found 0 violations, and the DRC deck passed on the
windows it ran (240 of 1,196). In ``release_1`` the same stage started at 243 such markers and cleared them in its
fourth pass, with no ``DRT-1231``. The ECO stage does not fail on markers that the router leaves, and it should: this
is listed as open in the README.

Stage times
-----------

==========================  =======  ==========================  =======
Tile stage                  Time     Cluster stage               Time
==========================  =======  ==========================  =======
clock tree                  134 s    clock tree                  104 s
global route                388 s    global route                264 s
detailed route              2,303 s  detailed route              2,093 s
ECO swaps                   47 s     ECO choice                  29 s
views: slow, typical, fast  501 s,   ECO placement and route     2,324 s
                            547 s,
                            449 s
==========================  =======  ==========================  =======

Rows ``release_2`` and ``release_2_signoff`` in ``runs/runs.csv`` carry these figures (the ECO row's ``drc`` column is
the router's 232 markers). The layout pictures ``runs/cluster_routed.png`` and ``runs/tile_routed.png`` are from this
run's GDS files, written by ``flow/scripts/tile_routed_image.py``.
