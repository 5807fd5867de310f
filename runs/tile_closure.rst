Tile: closure runs with the new grid
====================================

The tile was rebuilt from synthesis by ``make tile-handoff tile-final tile-gds`` with the grid of run
``tile_grid_trial`` in the flow (commit ``d7357f9``) and a shorter route compare in the input unit (``c46b77f``). Its
full sign-off, ``signoff run signoff/noc_tile.toml``, then failed twice on items that had passed before, and each cause
was fixed in the flow. The router took 40 to 43 minutes on eight threads in both runs.

Route compare
-------------

In the trial the tile passed with +0.57 ps on ``east_in_flit[131]`` into ``g_input[2].u_input.staged_route[0]``. At
global route of the new grid that path, and the same input into the east request register, ran through the pin
buffer, a bit compare, four levels of the row priority chain, a MAJ, a NOR3, a placement buffer and an OR2::

     43.1  694.3 ^ _31764_/Y (MAJx2_ASAP7_75t_SL)
     20.5  714.8 v _42416_/Y (NOR3x2_ASAP7_75t_SL)
     27.9  742.7 v place2518/Y (BUFx3_ASAP7_75t_SL)
     21.8  764.6 v g_input[2].u_input.staged_route[0]$_DFF_P_/D

The east and west requests and both route bits now take the row match as the AND of the kept group-equal nets, and
only the north and south requests see the ordered compares. At sign-off of run ``tile_closure_2`` the worst east input
path has +16.0 ps (``east_in_flit[135]`` into ``g_input[2].u_input.u_be.request[3]``), and no route bit is among the
five worst endpoints. The worst path is now inside the tile, a crossbar read select into ``u_crossbar.g_output[1]``.

Run tile_closure_1 (commit c46b77f)
-----------------------------------

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/FF: 33 pins over; worst _35762_/B 0.3357 ns (at most 0.32)
    FAIL  clocks       9 of 10 items passed
            fail port_skew/func/SS/clk: 0.057679 ns (at most 0.04165), g_input[1].u_input.u_gt.request[3]$_SDFF_PN0_/CLK
                 at 0.2488, mean 0.1911; 15 of 2865 port registers over

The slew misses sit on one net, a BUFx10 placement buffer with 117 loads, which global route's estimate had within the
limit. The repair at global route now keeps 10% clear of the slew and load limits. The port skew came from the delay
buffers that the tree stage puts on the request registers' leaves, which landed on leaves that were already late. The
tree stage now keeps the clock of a request leaf whose latest register arrives more than 5 ps after the port
registers' mean. In the new tree that holds for all seven leaves, so none is delayed.

The cell census of the same run (Where the added cells are, ``runs/cell_growth.rst``) found 125 buffers and clones on
``scan_en`` from placement's setup repair. The placement stages read the functional constraints without the setup
exception that the back end added. The exception now stands in the SDC's flow branch, so every stage reads it.

Run tile_closure_2 (commit 066e4f4)
-----------------------------------

::

    SIGNOFF PASS noc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

======================  ======================  ======================  ======================
Figure                  tile_grid_trial_2       tile_closure_1          tile_closure_2
======================  ======================  ======================  ======================
Sign-off                PASS                    FAIL (electrical,       PASS
                                                clocks)
IR drop                 0.186% / 0.191%         0.195%                  0.189% (1.33 mV)
Setup, func SS          +0.57 ps                +10.9 ps                +2.4 ps
Hold, func FF           +0.006 ps               +0.02 ps                +0.07 ps
Global route setup      -2.7 ps                 +0.2 ps                 +4.2 ps
Cells                   33,205                  33,288                  33,313
Cell area               5,902.0 um2             5,921.8 um2             5,948.0 um2
Power at the workload   19.44 mW                19.66 mW                19.54 mW
======================  ======================  ======================  ======================

The ECO of run ``tile_closure_2`` made 24 launching flops RVT for hold and changed nothing for setup. The die is
10,361 um2, within the 10,400 um2 goal.
