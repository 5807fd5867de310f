Where the added cells are
=========================

From placement to the routed database the tile grows by 3,670 cells and the top by 3,527. This record counts those
cells by class, by where they sit and by what they serve, stage by stage. It also judges which of them exist only
because a constraint asks for something that sign-off does not check. The figures come from ``make cell-census``. It
reads every stage database of both levels with ``flow/scripts/cell_census.tcl`` and classifies each instance with
``scripts/cell_census.py``.

The tile's figures come from the rebuild on the working tree of ``f13af46``, placed at 21:32 and finished at 22:25.
The cluster's figures come from the databases of run ``cluster_grid_margins`` (placed at 17:39, final at 18:12). That
run is built on the tile of run ``tile_request_skew_route``, and those two runs are also the ones whose sign-off reports
give the hold slacks below. The earlier pair of tile figures, 28,202 placed (``tile_depth5_place``) and 33,143 routed
(``tile_route``), came from two different RTL states. The placed database of the routed run was no longer on disk.

A cell is classed by its master first (taps, endcaps, fill, decaps, ties, clock gates). Next comes its place in the
clock network, meaning every buffer and inverter that ``clk`` or ``fclk`` reaches through repeaters and gates. Last
comes the name that OpenROAD or the flow's own scripts gave it:

================================  ===============================================================================
Class                             Names
================================  ===============================================================================
Clock tree buffer (CTS)           ``clkbuf_*``, ``delaybuf_*`` from ``clock_tree_synthesis``
Clock tree dummy load             ``clkload*``
Clock buffer (flow script)        ``clk_port_buffer``, ``clock_balance_*``, ``request_clock_*`` (tile),
                                  ``clk_spine_*``, ``clk_registers_*_delay*`` (top)
Port buffer                       ``input*``, ``output*`` from ``buffer_ports``
Placement repair buffer           ``place*``
Electrical repair buffer          ``load_slew*``, ``wire*``, ``max_length*``, ``max_cap*``, ``fanout*``
Reset tree buffer                 ``<net>_tree_<level>_<index>`` (tile ``repair.tcl``)
Setup repair buffer               ``rebuffer*``, ``split*``
Setup repair clone                ``clone*``
Hold buffer                       ``hold*``
Scan lockup latch                 ``u_scan_lockup_copy*_chain*`` (top)
================================  ===============================================================================

Any other instance without a source attribute is synthesized logic. The census fails on any instance that fits none of
these. A tile cell counts as near an edge when it lies within a quarter of the die side of that edge. Otherwise it
counts as central.

Tile
----

The tile placed at 29,618 logic instances and ended at 33,288. Placement itself had already grown the synthesized
netlist. Global placement removed the netlist's 2,925 buffers and added port buffers and the repair buffers of
timing-driven placement, and the repair stage added the reset tree and a first setup repair.

==========================  =========  ======  ======  ======  ======  ======  ======  =========
Class                       Floorplan  Global  Repair  Placed  Tree    Global  Final   Placed to
                                       place                           route           final
==========================  =========  ======  ======  ======  ======  ======  ======  =========
Synthesized logic           29,572     26,647  26,647  26,647  26,647  26,647  26,647  0
Tie cells                   149        141     141     141     141     141     141     0
Clock gates                 48         48      48      48      48      48      48      0
Port buffers                0          1,257   1,257   1,257   1,257   1,256   1,256   -1
Placement repair buffers    0          798     798     798     797     797     797     -1
Electrical repair buffers   0          758     534     533     533     534     534     +1
Reset tree buffers          0          0       68      68      68      68      68      0
Setup repair buffers        0          0       63      63      74      77      77      +14
Setup repair clones         0          0       63      63      65      65      65      +2
Clock tree buffers (CTS)    0          0       0       0       1,287   1,287   1,287   +1,287
Clock tree dummy loads      0          0       0       0       3       3       3       +3
Clock buffers (script)      0          0       0       0       20      20      20      +20
Hold buffers                0          0       0       0       1,968   2,345   2,345   +2,345
All logic instances         29,769     29,649  29,619  29,618  32,908  33,288  33,288  +3,670
==========================  =========  ======  ======  ======  ======  ======  ======  =========

Detailed routing and the ECO add no logic. The router's filler step places 20,622 fill cells and 22,267 decaps, beside
750 taps and 746 endcaps. The ECO changes 44 masters and adds nothing. It makes 5 request clock buffers and 2 path
cells SLVT and 37 launching flops RVT (``eco_swaps.log``). The tree stage swaps the 48 clock gates from ICGx1 to
ICGx4 SLVT. Its setup repair changes 101 masters to another flavour and 26 to another size.

The 20 script clock buffers are the ``clk`` port buffer, 10 ``clock_balance_*`` buffers on early register leaves and
9 ``request_clock_*`` buffers. The tree builder reports 1,282 buffers (``CTS-0018``) against 1,287 cells by name, and
we did not trace the five.

The added cells gather at the port edges, where the input units are:

==========================  ==========  ==========  =========  =========  ======  =====
Class                       North edge  South edge  East edge  West edge  Centre  All
==========================  ==========  ==========  =========  =========  ======  =====
Clock tree buffers (CTS)    317         309         312        70         279     1,287
Clock buffers (script)      1           1           2          1          15      20
Setup repair cells          0           0           9          5          2       16
Hold buffers                510         635         537        534        129     2,345
All                         828         945         860        614        425     3,672
==========================  ==========  ==========  =========  =========  ======  =====

(The 3,672 include 3 dummy loads and the one electrical repair buffer, which are not listed.) Traced forward to the
registers they reach first, 2,207 of the hold buffers and 1,130 of the tree buffers serve the four input units. Of the
hold buffers, the south input takes 678, the west 588, the east 485 and the north 456. The four crossbar output banks
take 101 tree buffers and 33 hold buffers. The west edge holds the configuration, token and scan logic, which has few
registers, so it has the fewest tree buffers.

Cluster
-------

The top placed at 14,931 instances in ``cluster_grid_margins`` and ended at 18,458, so 3,527 more. (The 14,801 of
``cluster_depth5_place`` is an earlier placement.) 3,640 cells were added and 113 removed on the way.

==========================  ======  ======  ======  ======  ======  =========
Class                       Placed  Scan    Tree    Global  Final   Placed to
                                    chains          route           final
==========================  ======  ======  ======  ======  ======  =========
Synthesized logic           7,616   7,616   7,616   7,616   7,616   0
Tie cells                   9       8       8       8       8       -1
Port buffers                5,489   5,490   5,490   5,490   5,490   +1
Electrical repair buffers   1,817   2,001   2,001   2,001   2,001   +184
Scan lockup latches         0       64      64      64      64      +64
Clock tree buffers (CTS)    0       0       361     361     361     +361
Clock tree dummy loads      0       0       176     176     176     +176
Clock spine and chains      0       0       167     167     167     +167
Setup repair buffers        0       0       13      20      20      +20
Hold buffers                0       0       2,165   2,555   2,555   +2,555
All logic instances         14,931  15,179  18,061  18,458  18,458  +3,527
==========================  ======  ======  ======  ======  ======  =========

The scan chain stage replaces 112 repeaters on the old links between copies with 296 new ones on the chains' nets.
The route adds 18,135 fill cells and 61,798 decaps, beside 107 taps and 13,414 endcaps. Between placement and the
final database, 63 masters changed flavour and 44 changed size, almost all of them port buffers and repeaters.

Every added cell sits in a strip, as the floorplan requires, and none sits in a channel:

==========================  ==========  ==========  ===============  ===============  ========
Class                       West strip  East strip  North end strip  South end strip  Channels
==========================  ==========  ==========  ===============  ===============  ========
Hold buffers                1,361       1,125       49               20               0
Clock tree buffers (CTS)    151         168         21               21               0
Clock tree dummy loads      58          95          11               12               0
Clock spine and chains      145         8           7                7                0
Electrical repair buffers   279         15          2                0                0
Scan lockup latches         64          0           0                0                0
Setup repair buffers        20          0           0                0                0
All                         2,079       1,411       90               60               0
==========================  ==========  ==========  ===============  ===============  ========

By the copy nearest in height, copy 0 has 586 added cells beside it, copy 7 has 518 and copy 1 has 510, while copies 2
and 4 have 354 and 365. The end copies carry the column registers and the extra tree buffers of the end strips. Copy 0
also has the most hold buffers (447).

Hold buffers
------------

In the tile, three quarters of the hold buffers sit on the link inputs. The ports have a minimum input delay of 0 ps
from the mean clock arrival (the specification, Tile ports), and the edge registers are clocked later than the mean:

============================================  =====  ======  ======  ==================  =====================
Driver and ends (tile)                        Tree   Global  Chains  Where               Constraint
                                                     route
============================================  =====  ======  ======  ==================  =====================
Link input ports to registers (all four)      1,570  151     1,108   their own edge      0 ps minimum input
                                                                                         delay
Previous flop's QN to SI                      368    224     585     spread              scan shift hold
``scan_in`` to the first flop's SI            15     1       12      west edge           flow's extra 10 ps
Configuration inputs to registers             13     1       14      west edge           0 ps minimum input
                                                                                         delay
``scan_en`` to SE and a clock gate's TE       2      0       2       west edge           none at sign-off
============================================  =====  ======  ======  ==================  =====================

Sign-off times all of these except ``scan_en``. The functional report at FF of the top's sign-off has an SI pin as its
worst hold endpoint, so scan shift paths are timed in both modes. The rebuilt tile has no sign-off yet. In the
sign-off of ``tile_request_skew_route`` (func, FF), link endpoints behind three or more hold buffers had 5.3 to 19.8 ps
of hold slack. They need their buffers.

In the top, the hold buffers sit on these paths:

=============================================  =====  ======  ======  ====================
Driver and ends (top)                          Tree   Global  Chains  Where
                                                      route
=============================================  =====  ======  ======  ====================
Endpoint link ports into the copies            1,059  0       1,059   west strip
Cross link ports into the copies               595    0       595     east strip
The top's scan chains, QN to SI                383    45      383     all strips
Copies' east outputs into the cross registers  19     338     357     east strip
AHB-Lite ports into ``fclk`` registers         67     0       67      west strip
Column link ports into copies 0 and 7          21     0       21      end strips
Others: frame pulse, scan inputs, column       18     7       20      west, end strips
outputs into the end registers
``scan_en`` to SE of ``fclk`` registers        3      0       2       west strip
=============================================  =====  ======  ======  ====================

The inputs into the copies get 25 ps of hold margin in the flow (15 ps everywhere plus 10 ps on these inputs only),
because flat timing found them short where the tile's model was kinder than its netlist. The sign-off of
``cluster_grid_margins`` (func, FF) shows how much of that margin sign-off itself needs:

============================================  ============  =========  ================
Path (top)                                    Hold buffers  Endpoints  Hold slack (ps)
============================================  ============  =========  ================
Endpoint link port to copy pin                0             173        16.8 to 33.2
                                              1             963        15.5 to 33.4
                                              2             48         24.4 to 34.2
Cross link port to copy pin                   0             589        8.2 to 62.2
                                              1             595        14.7 to 32.5
Copy east output to cross register            0             827        28.9 to 133.8
                                              1             357        33.3 to 44.2
Copy to copy, column links                    0             2,072      56.6 to 169.6
============================================  ============  =========  ================

The unbuffered bits of the same inputs already pass sign-off by 8.2 ps or more. So the 1,654 inbound buffers (65% of
the top's hold buffers) serve the flow's margin, not the models. That margin is deliberate. It stands for a gap that
only flat timing sees, and flat timing still finds 9 cross-link endpoints 1.1 ps short (``signoff/pending``), so it is
not excess.

The 338 buffers that global route put on the copies' east outputs are harder to explain. At sign-off the 827
unbuffered bits of the same outputs have 28.9 ps or more, above the 15 ps margin. The likely cause is the gap between
the global-route estimate and extraction on the copies' clock arrival (up to 21 ps, from the cluster's settings). We did
not time one of these paths in both sessions to confirm it.

In the tile, the 827 hold buffers on the north and south inputs serve the 0 ps budget. That budget holds only where a
column link comes straight from a cluster port (copy 0 north, copy 7 south). Between copies, the top's sign-off gives
every column link pin at least 56.6 ps, with the tile's buffers inside the model. One hardened tile must meet its worst
placement, so this is the cost of a single design rather than an error.

Cells that serve no timed path
------------------------------

Setup repair at placement works on ``scan_en``. The placement stages read the functional constraints with scan left
free, through ``read_constraints`` in ``stage.tcl``. The back end adds ``set_false_path -setup -from [get_ports
scan_en]`` (``tile_backend.tcl``), but the placement stages do not. The tile's repair stage therefore opened on scan
enable paths at the functional period (``3_2_repair.log``)::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1420.325 |    -5841.8 | -3852542.8 |   7432 | g_input\[2\].u_input.u_be.g_entry\[1\].flit_q\[19\]$_DFF_P_/SE
    final |     180 |     481 |       63 |     63 |     2 |    -0.5% |    0.333 |    -3230.0 |        0.0 |      0 | g_input\[2\].u_input.staged_flit\[21\]$_DFF_P_/SE

Of the cells this pass added, 62 of its 63 buffers and all 63 clones sit on the ``scan_en`` tree. So do 160 of the 265
cells whose master changed in that stage. All 125 cells remain in the final tile, and the signed-off tile of
``tile_request_skew_route`` carries 74 buffers and 61 clones of the same kind. Sign-off holds ``scan_en`` at 0 in the
functional mode and at 1 in shift, so no path from it is timed. The fix belongs in the tile's functional constraints:
an exception for ``scan_en`` in the branch that the flow reads with scan free, as the cluster's file already has (a
multicycle of 12). We have not changed it.

A few more cells serve no timed path:

- Hold buffers on ``scan_en``. The tile has 2, ahead of the token bucket registers and a staging gate's test enable.
  The top has 3, ahead of the SE pins of ``fclk`` registers. The tile's back end keeps ``scan_en``'s hold check on
  purpose, and sign-off never times it. Five cells, harmless.
- ``test_mode`` at the top: 20 long-wire repeaters and a port buffer drive the copies' ``test_mode`` pins. The tile
  does not read that pin (its sign-off lists it as an unread input), so the net's only real load is one gate of the
  reset bypass. Keeping the net out of ``repair_design`` would save them.

Some static nets carry repeaters that answer electrical limits rather than timing, which sign-off checks on every net.
The strap nets carry 159 repeaters and 11 port buffers at the top (``cluster_row``, ``cluster_column``, from the pins
to the strap registers beside each copy) and 31 cells in the tile. ``scan_en`` carries 497 electrical repair buffers in
the tile (8,000 SE and TE loads) and 60 at the top. The reset carries the tile's 68-buffer tree. None of these came
from a false slew or load limit. The tile's electrical repair is almost all the ``scan_en`` tree, and the top's 2,001
repeaters come from the 60 um wire length limit. About 1,400 of them sit on the configuration bus, and the rest on
strap, reset, scan and test nets. No repair traces back to an output load setting.

Classes we could not tell apart
-------------------------------

- Placement repair and electrical repair buffers in the tile. The ``place*``, ``load_slew*`` and ``wire*`` buffers of
  global placement all come from the one repair pass inside timing-driven placement (``RSZ-0038``, 1,710 inserted).
  The database does not record which violation each one fixed.
- Master changes. Flavour swaps and size changes are told apart by master. Setup repair, electrical repair and hold
  repair in the same stage are counted together. Only the ECO (its own stage) and the 48 clock gate swaps stand apart.
- The two passes of hold repair in the tile (5 ps with the scan inputs excluded, then 2 ps on everything) give their
  buffers the same names.
- Antenna diodes. There are none at either level. The kit has no diode cell (``GRT-0246 No diode with LEF class CORE
  ANTENNACELL found``), and the antenna checks found 0 violations, so the class is empty rather than hidden.
- A buffer behind a logic gate is described by the startpoints in its fan-in cone up to six levels, not by a timed
  path.

What was run and what was not
-----------------------------

``make cell-census`` ran on the tile's build folders and on the cluster's (32 s and 25 s). No timing session of the
census's own was run. The slacks above are read from the sign-off reports of ``tile_request_skew_route`` and
``cluster_grid_margins``, not from the rebuilt tile, which had no sign-off yet. The cluster rebuild that follows the
tile was not counted, and its figures will differ. The edge band of a quarter of the die side is the census's own choice.

The census fails when a stage database is missing, when a stage is older than the one before it (a mixed run), when
the tile's placement differs from the one the back end routed, when a table line is not understood, and when an
instance fits no class. We saw each of the first, second, third and last fail once, on a missing route database, a
route database from an earlier run, the cluster's placement given as the tile's, and a database with one added buffer
named ``mystery_0``.


Final databases (run ``release_1``)
-----------------------------------

``make cell-census`` on the databases of run ``release_1`` (the tile rebuilt at ``c36dc28``, the cluster at
``ccec709`` with its hold ECO), the ones that both sign-off runs passed. The sections above are of the earlier runs
that they name. The two tables are copied from the census's ``census.txt`` of each level (``build/census``), which
``scripts/cell_census.py`` writes.

The tile places at 29,655 logic instances and ends at 33,313 (+3,658): 1,285 clock tree cells, 2,359 hold buffers and
15 setup repair cells, and no cell from the scan enable's repair in placement, which the earlier record found and the
flow's constraints no longer ask for.

==========================  =========  ============  ======  ======  =====  ============  =====  =====  =====  ==============
class                       floorplan  global_place  repair  placed  cts    global_route  route  eco    final  final - placed
==========================  =========  ============  ======  ======  =====  ============  =====  =====  =====  ==============
synthesized logic           29572      26647         26647   26647   26647  26647         26647  26647  26647  +0            
tie cell                    149        141           141     141     141    141           141    141    141    +0            
clock gate                  48         48            48      48      48     48            48     48     48     +0            
clock tree buffer (CTS)     0          0             0       0       1274   1274          1274   1274   1274   +1274         
clock tree dummy load       0          0             0       0       5      5             5      5      5      +5            
clock buffer (flow script)  0          0             0       0       6      6             6      6      6      +6            
port buffer                 0          1255          1255    1255    1255   1255          1255   1255   1255   +0            
placement repair buffer     0          780           779     779     778    776           776    776    776    -3            
electrical repair buffer    0          760           716     716     716    718           718    718    718    +2            
reset tree buffer           0          0             68      68      68     68            68     68     68     +0            
setup repair buffer         0          0             1       1       12     14            14     14     14     +13           
setup repair clone          0          0             0       0       2      2             2      2      2      +2            
hold buffer                 0          0             0       0       2076   2359          2359   2359   2359   +2359         
tap                         750        750           750     750     750    750           750    750    750    +0            
endcap                      746        746           746     746     746    746           746    746    746    +0            
fill                        0          0             0       0       0      0             20828  20828  20828  +20828        
decap                       0          0             0       0       0      0             22266  22266  22266  +22266        
logic instances             29769      29631         29655   29655   33028  33313         33313  33313  33313  +3658         
==========================  =========  ============  ======  ======  =====  ============  =====  =====  =====  ==============

The top places at 16,141 and ends at 22,133 (+5,992): 635 clock cells, 5,231 hold buffers (12 of them from the ECO
stage), 64 lockup latches and 62 further electrical repair buffers from the scan chain stage. The hold buffers sit on
the inputs into the copies and on the copies' outputs into the link registers, for the reasons given above: the
tile's models carry the true hold of the copies' inputs and their earliest clock to output.

==========================  =========  ============  ======  ======  ===========  =====  ============  =====  =====  =====  ==============
class                       floorplan  global_place  repair  placed  scan_chains  cts    global_route  route  eco    final  final - placed
==========================  =========  ============  ======  ======  ===========  =====  ============  =====  =====  =====  ==============
synthesized logic           9015       9015          9015    9015    9015         9015   9015          9015   9015   9015   +0            
tie cell                    9          9             9       9       8            8      8             8      8      8      -1            
clock tree buffer (CTS)     0          0             0       0       0            315    315           315    315    315    +315          
clock tree dummy load       0          0             0       0       0            157    157           157    157    157    +157          
clock buffer (flow script)  0          0             0       0       0            163    163           163    163    163    +163          
port buffer                 0          0             5489    5489    5490         5490   5490          5490   5490   5490   +1            
electrical repair buffer    0          0             1628    1628    1690         1690   1690          1690   1690   1690   +62           
hold buffer                 0          0             0       0       0            4256   5219          5219   5231   5231   +5231         
scan lockup latch           0          0             0       0       64           64     64            64     64     64     +64           
tap                         107        107           107     107     107          107    107           107    107    107    +0            
endcap                      13438      13438         13438   13438   13438        13438  13438         13438  13438  13438  +0            
fill                        0          0             0       0       0            0      0             21147  21144  21144  +21144        
decap                       0          0             0       0       0            0      0             61551  61545  61545  +61545        
logic instances             9024       9024          16141   16141   16267        21158  22121         22121  22133  22133  +5992         
==========================  =========  ============  ======  ======  ===========  =====  ============  =====  =====  =====  ==============
