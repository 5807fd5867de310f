Cluster: closure run on the signed-off tile
===========================================

The cluster was rebuilt from synthesis by ``make cluster-final cluster-gds`` on the views of run ``tile_closure_2``,
with the configuration port registers of every copy (``f13af46``, ``013cc13``), tile timing models that are never
kinder than the flat tile (``19facd2``), and the fixes below (``10bffce``). Its full sign-off,
``signoff run signoff/noc_cluster.toml --record``, ended::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.003766 ns (at least 0), cross_in_flit[855] to u_tile_5/east_in_flit[135];
                 9 of 12159 endpoints miss, by 0.01455 ns in all
            fail hold/shift/FF: -0.003766 ns (at least 0), cross_in_flit[855] to u_tile_5/east_in_flit[135]; ...
    SIGNOFF FAIL noc_cluster (not signed off): 28 passed; failed: slack

The pending row for this miss was added while the run was going, so the run read the list without it. A run of the
slack check alone with the row in place is described at the end.

First attempt on the new models
-------------------------------

On the first build with the new tile models, the tree stage ended at -64.7 ps of setup with 4,495 hold endpoints.
Two paths explained the setup misses::

    u_crossing_fabric.request_wdata[0]$_DFFE_PP_/SE    789.2  853.9  -64.7  (path delay, from scan_en)
    u_tile_7/rst_n (noc_tile)                          792.3  849.7  -57.3

The tile's model now asks 275 ps of setup at ``rst_n``, its reset tree. The reset register of each copy also fed that
copy's cross and endpoint link registers in both strips, so placement could not put it beside the tile pin, and the
reset crossed the strip through nine buffers. Each copy now has a second reset register, loaded in the same cycle, for
its link registers, and the tile's own is moved beside its pin. In the flow, ``scan_en`` into the ``fclk`` flops took
the one-period bound between the clocks instead of the shift bound that it has into the ``clk`` flops, and now has the
shift bound there too. The extra 10 ps of hold on the inputs into the copies, which made up for the old models'
kindness, was dropped, and the common 15 ps hold margin stays. With these the tree stage started at -4.2 ps.

Figures
-------

======================  ======================  ======================
Figure                  cluster_grid_margins    cluster_closure
======================  ======================  ======================
Tile views              old models              measured with OCV
Setup at sign-off       -9.4 ps (cfg_addr)      +35.0 ps
Hold at sign-off        +8.0 ps                 -3.8 ps at 9 endpoints
Top cells               18,458                  22,131
Hold buffers            2,555                   5,229
Die                     116,569 um2             117,022 um2
IR drop, sign-off       not recorded here       1.21% (8.46 mV)
Power at the workload   174.5 mW                176.8 mW
Router                  0 markers               0 markers, 48.5 min
DRC, LVS                clean                   clean
======================  ======================  ======================

The cell census (``make cell-census``, Where the added cells are) puts the 5,229 hold buffers on the inputs into the
copies (cross 1,135, endpoint 818, column 342), on the copies' outputs into the link registers (east 991, west 611,
column 267), and on scan paths (609). The copies' inputs now carry the models' true hold, 99 ps at FF at the east
inputs, where the old model asked about 9 ps less, and the copies' outputs reach the link registers earlier by the
earliest clock to output arc that the old models left out.

Open miss
---------

The nine endpoints are cross-link bits into ``east_in_flit[128]``, ``[131]`` and ``[135]`` of copies 2 to 6, fed by the port buffer
alone. At SS the same paths have +36 to +52 ps of setup, less than the flow's 20 ps setup margin plus the two buffers
that the 15 ps hold margin would need, so the flow's hold repair left them. A single delay buffer per bit would leave
both checks met. It was not done in this session: an ECO on the routed database with one buffer on each of the nine
nets, and the sign-off run again, is the next step.

With the row in ``signoff/pending``, ``signoff run signoff/noc_cluster.toml --only slack`` on the same database ended
``open: slack`` (setup +35.0 ps, hold -3.8 ps), so the full run with the list as committed is OPEN on this item alone.
