Interface
=========

This page gives everything that is seen at the ports and registers of the switch tile (``noc_tile``) and of the cluster
(``noc_cluster``). Times are in cycles of ``clk`` unless an ``fclk`` cycle is named. A cycle is the interval between two
rising edges, and a signal "in cycle t" is the value that the edge ending cycle t samples.

Sizes
-----

============================  =======  ==================================================
Name                          Value    Meaning
============================  =======  ==================================================
``BUFFER_DEPTH``              5        flits per channel per input (set at sizing)
ports per tile                4        north 0, south 1, east 2, west 3
channels                      2        guaranteed (GT) 0, best effort (BE) 1
slots per frame               32       one slot per cycle
connections                   16       at the west input
age bound                     63       cycles, BE age saturates here
============================  =======  ==================================================

Ports and inputs are numbered in the order north, south, east, west wherever a field, a table or an error bit is indexed by
port.

Flit
----

====================  ====================================================
Bits                  Field
====================  ====================================================
127:0                 payload
134:128               destination row within the column (0 to 47)
138:135               destination column
142:139               connection (read only by the west ingress)
143                   channel, 0 GT, 1 BE
====================  ====================================================

A tile routes row first. With its own row ``tile_row`` and column ``tile_column``, a flit goes north when its destination
row is lower than ``tile_row``, south when it is higher, east when the rows match and the columns differ, and west when both
match.

Tile ports
----------

The tile has one link in each direction on each side P (``north``, ``south``, ``east``, ``west``).

========================  =====  =====  ======  ===============================================================
Port                      Dir    Width  Side    Function
========================  =====  =====  ======  ===============================================================
``P_in_valid``            in     1      P       inbound flit valid
``P_in_flit``             in     144    P       inbound flit
``P_in_ready``            in     1      P       the partner on side P is out of reset
``P_in_credit``           out    2      P       credits returned on the inbound link, bit 0 GT, bit 1 BE
``P_out_valid``           out    1      P       outbound flit valid, from the output register
``P_out_flit``            out    144    P       outbound flit, from the output register
``P_out_ready``           out    1      P       this tile is out of reset
``P_out_credit``          in     2      P       credits returned by the partner, bit 0 GT, bit 1 BE
``west_in_token``         out    5      west    token hand-out, bit 4 valid, bits 3:0 connection
``frame_start``           in     1      west    frame alignment pulse
``cfg_valid``             in     1      west    configuration access, one cycle
``cfg_write``             in     1      west    1 write, 0 read
``cfg_addr``              in     10     west    word address
``cfg_wdata``             in     32     west    write data
``cfg_rdata``             out    32     west    read data
``tile_row``              in     7      west    static strap
``tile_column``           in     4      west    static strap
``clk``                   in     1      west    core clock, at mid-height
``rst_n``                 in     1      west    reset, active low, synchronous to ``clk``
``scan_en``               in     1      west    scan shift enable
``test_mode``             in     1      west    test mode
``scan_in``               in     8      west    scan chain inputs
``scan_out``              out    8      west    scan chain outputs
========================  =====  =====  ======  ===============================================================

Every output of the tile comes straight from a register. Every input is sampled by a register, with the static straps and
``test_mode`` as the only exceptions. ``scan_out`` is driven low in the RTL. The scan chains are stitched in the layout.

Link protocol
-------------

A link carries flits from a sender to a receiver and returns credits, one credit line for each channel. The ready line that
travels beside the flits tells the receiver that the sender is out of reset. Both ends of a link pair therefore see each
other's ready, and each end obeys the rules below on its own.

Sender. The sender keeps one credit counter per channel, from 0 to ``BUFFER_DEPTH``. It may send a flit of channel c only
while it holds a credit for c, and sending spends that credit. A credit that arrives in cycle t is added at the end of
cycle t, so it can be spent from cycle t+1, and a flit sent in cycle t can't use it. From the cycle after the
receiver's ready falls, the sender sends nothing and discards the flits it had granted towards that receiver, and its
counters stay at 0 until the receiver's ready is high again and new credits arrive. Credits beyond ``BUFFER_DEPTH`` from
a faulty partner are not checked.

Receiver. The receiver owes the sender one credit for each free entry that the sender does not already hold a credit for.
At the end of its own reset, and in every cycle in which the sender's ready is low, the amount owed is the number of free
entries of that channel, so a receiver with empty buffers owes ``BUFFER_DEPTH`` per channel. The tile sees each
partner's ready through a register, which reads low in the last cycle of the tile's own reset (``rst_n`` high and
``P_out_ready`` still low). No credit leaves in the cycle after the sender's ready falls. After the sender's ready
rises, the first owed credit leaves in the third cycle in which both readies are high, and after the receiver's own
reset in the second. A flit that arrives in a tile's first cycle after reset has no credit, so it is dropped and flagged
like any other. A credit that arrives before the partner could
have seen this end's ready is a partner fault and is not checked. While the sender's ready is high, the receiver returns owed credits, at most one per channel per cycle. Popping an entry (a grant) adds one to the
amount owed, and the returned credit normally leaves in the cycle after the grant. A flit that arrives while the sender's
ready is low is ignored. A flit that arrives while the sender's ready is high and the sender holds no credit of its channel
is dropped and sets the error bit of its port and channel, at the end of the cycle after it arrived. The channel bit of
a flit is carried by the buffer it sits in, so a tile rebuilds bit 143 of an outbound flit from that buffer.

A reset of either end, and so the low phase of its ready, must last at least three cycles. Credits and tokens that are
already on their way through the top's register then reach an end that is still in reset, where they are lost as they
should be. The cluster's reset synchronizer makes every core reset at least three cycles long at the tiles in the
functional mode. With ``test_mode`` high the synchronizer is bypassed, and the tester must hold ``core_rst_n`` low for at
least three cycles.

Ready. A tile drives ``P_out_ready`` low while ``rst_n`` is low and high from the first cycle after ``rst_n`` is sampled
high, which is also the first cycle in which the slot counter reads 0. The output valid of every side is low during
reset.

The credit loop between two tiles of the column is 5 cycles. A flit granted in cycle A is in the output register at the end
of cycle A+1, is written into the downstream buffer at the end of A+2, is granted downstream in A+3, and its credit is on
the link in A+4 and usable upstream in A+5. A link that leaves the cluster passes a register of the top in each direction,
which makes the loop 7 cycles.

Token protocol
--------------

The west input paces each of its 16 connections with a token bucket. The tile hands tokens to the endpoint bridge on
``west_in_token``, at most one per cycle, choosing round robin among the connections whose bucket holds a whole token. The
bridge may send a west flit of connection n only against a token of n that it holds, and sending spends it. This holds for
both channels, and the flit also needs a credit of its channel.

Each bucket holds a level in units of 1/256 flit. In every cycle it gains its rate, up to a cap of (depth minus the tokens
held) whole tokens, and loses 256 for each token handed out. A rate of 256 or more gains a whole token per cycle, and a
rate of 0 stops the connection. A token counts as held from its hand-out until the flit that spends it reaches the
tile, and the bucket gains nothing toward it meanwhile. So the tokens in a bucket plus the tokens held never exceed the
bucket depth, and at the cluster's ports a bucket hands out at most depth tokens in any five cycles. A token handed out
in cycle t is on ``endpoint_in_token`` in t+2 and can be spent by a flit in t+3, and the token that replaces it can be
handed out in t+5 at the earliest. At rate 256 the tokens therefore allow a flit in every cycle only at a depth of 5 or
more, and a bucket whose depth does not cover its tokens in flight delivers less than its rate. The bridge drops all the
tokens it holds while its own ready is low and while ``west_out_ready`` is low, since the tile's buckets restart empty
after its reset.

Buckets reset empty, and the token round robin starts at connection 0. The buckets gain once in the last cycle of reset,
in which ``rst_n`` is high and ``west_out_ready`` still low. A token is handed out when the level at the start of the cycle,
before that cycle's gain, holds a whole token, the held count at the start of the cycle is below the depth, and the
registered ``west_in_ready`` (section Link protocol) is high. The cap also uses the held count at the start of the
cycle, and a fraction above the cap is lost. In the cycle in which ``west_in_ready`` falls, the tile may still hand out
a token. That token never appears on ``west_in_token`` and is lost, but the round robin moves past it. The held count is
cleared at the end of the next cycle, and the first token after the ready rises is handed out in the cycle after the
rise.

A west flit whose connection holds no token is dropped and sets the token error bit at the end of the cycle after it
arrived, like the credit error bits. If the flit had a credit, that credit is owed back to the bridge as if the flit had
been granted in the cycle after it arrived, so the channel does not lose buffer space. A west flit that has a token but
no credit still spends the token, and a flit with neither sets both error bits.

Frame and slot counter
----------------------

Each tile has a 5-bit slot counter that advances every cycle. It reads 0 in the first cycle after reset and in the cycle
after ``frame_start`` is high, and it stays at 0 while ``frame_start`` is held high. The slot field of the ``identity``
register returns the counter's value in cycle t+1 of a read issued in cycle t. Output o is owned in slot s by the input that entry s of table o names, if that entry is
valid. Deficits are loaded with their quanta at the end of slot 31, or of a cycle with ``frame_start`` high, so that
allocation in slot 0 sees the full quantum. A reclaim grant in the loading cycle does not count against the new
deficit, and a written quantum is used from the first load after the write is in force.

Configuration port
------------------

A tile access is a single cycle with ``cfg_valid`` high. The tile registers the access at the end of that cycle (t) and
applies a write at the end of cycle t+1, so the written value is in force from cycle t+2. A read returns its data on
``cfg_rdata`` in cycle t+2 and holds it until the data of the next read replaces it. ``cfg_rdata`` is 0 from reset until
the first read. A tile takes at most one access every four cycles.

``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` change only at the clock edge that raises ``cfg_valid``. While
``cfg_valid`` is low they hold the values of the last access, and before the first access their values are undefined.
The tile reads them only with ``cfg_valid`` high. A core reset that cuts an access off on the configuration bus leaves
them unchanged, since the port registers do not load in reset.

In the cluster, each copy's four lines come from port registers of its own. The AHB slave loads an access into the
crossing's held registers at the end of its first data-phase cycle and raises the request at the end of the second,
unless the hold after a fabric reset or the fall of the previous acknowledge keeps it waiting. The core side sees the
request through a two-flop synchronizer and issues the access in the third ``clk`` cycle that starts after that ``fclk``
edge, or in the fourth when the synchronizer resolves late. It issues one access at a time, and an access issued in
cycle c moves through the top as follows.

=====  =========================================================================================================
Cycle  Stage
=====  =========================================================================================================
c      The crossing issues the access with its copy, write flag, word address and write data.
c+1    The half registers of the copy's half of the column hold it.
c+2    The copy's port registers drive it, with ``cfg_valid`` high (cycle t of the tile).
c+4    The read data is on ``cfg_rdata``, and a write is in force.
c+5    The half read register holds the read data, and the read data register of the crossing captures it at the
       end of the cycle.
c+6    The acknowledge to the fabric side is high.
=====  =========================================================================================================

The crossing issues nothing while an access is in flight or acknowledged, so a copy sees its accesses at least six
cycles apart. Each AHB access that ends with OKAY makes exactly one tile access, at the copy and word it addresses, with
its write flag and, for a write, its data. An access that ends with ERROR because of its address or size, or because the
core was not ready, makes none. Section Where requests meet gives the outcome when a reset meets an access.

Tile registers
--------------

Addresses are word addresses on ``cfg_addr``. Unused addresses read 0 and ignore writes. Fields not listed read 0.

=============  ===============  ================================================  ======  ===========================
Address        Name             Fields                                            Access  Reset
=============  ===============  ================================================  ======  ===========================
0x000-0x07F    ``slot``         output = addr[6:5], slot = addr[4:0].             RW      0 (no owner)
                                [1:0] owning input, [2] valid
0x080-0x08F    ``quantum``      output = addr[3:2], input = addr[1:0].            RW      0
                                [5:0] reclaim grants per frame
0x090-0x09F    ``bucket``       connection = addr[3:0].                           RW      rate 256, depth 4
                                [8:0] rate in 1/256 flit per cycle,
                                [19:16] depth in tokens
0x0A0          ``error``        [7:0] flit without credit, bit 2 x port +         W1C     0
                                channel; [8] west flit without token
0x0A1          ``identity``     [6:0] ``tile_row``, [11:8] ``tile_column``,       RO      straps
                                [15:12] ``BUFFER_DEPTH``, [20:16] slot counter
=============  ===============  ================================================  ======  ===========================

An error bit that is set and cleared in the same cycle stays set.

Allocation
----------

Allocation runs every cycle from the request registers to the grant registers. Each input offers one flit. It offers its
GT head if the head's output is owned by this input in the current slot and that output has a GT credit. Otherwise it
offers its BE head if that head's output has a BE credit. Each output then grants the GT offer of its owner if there is
one. Otherwise the slot is idle and is reclaimed among the BE offers for that output. The reclaim takes the oldest head
among the inputs whose deficit at that output is above zero, and the oldest head of all offers when none has deficit
left. Ties go to the first input at or after the output's round-robin pointer, which moves to the input after the winner
on every reclaim grant. Every pointer resets to north. A reclaim grant decrements the winner's deficit at that output, saturating at 0.

A BE flit's age is the number of cycles since it was written into the buffer, exact up to 63 and saturating there. It
is 0 in the first cycle in which the flit can be granted. Heads whose ages have both saturated are equal and go to the
round-robin pointer.

Cluster ports
-------------

Per-tile links are packed vectors indexed by copy, copy 0 being the northmost tile. A flit vector holds copy k in bits
144k+143 to 144k, and a credit vector holds copy k in bits 2k+1 to 2k.

=============================  =====  =====  ======  =================================================================
Port                           Dir    Width  Side    Function
=============================  =====  =====  ======  =================================================================
``col_north_in_valid``         in     1      north   inbound link into copy 0 from the north
``col_north_in_flit``          in     144    north
``col_north_in_ready``         in     1      north
``col_north_in_credit``        out    2      north
``col_north_out_valid``        out    1      north   outbound link from copy 0 to the north
``col_north_out_flit``         out    144    north
``col_north_out_ready``        out    1      north
``col_north_out_credit``       in     2      north
``col_south_*``                              south   the same set for copy 7 to the south
``cross_in_valid``             in     8      east    inbound cross links
``cross_in_flit``              in     1152   east
``cross_in_ready``             in     8      east
``cross_in_credit``            out    16     east
``cross_out_valid``            out    8      east    outbound cross links
``cross_out_flit``             out    1152   east
``cross_out_ready``            out    8      east
``cross_out_credit``           in     16     east
``endpoint_in_*``                            west    the same set as ``cross_in_*``, inbound from the bridges
``endpoint_in_token``          out    40     west    tokens, copy k in bits 5k+4 to 5k
``endpoint_out_*``                           west    the same set as ``cross_out_*``, outbound to the bridges
``frame_start``                in     1      west    frame alignment, timed to ``clk``
``ahb_hsel``                   in     1      west    AHB-Lite slave select
``ahb_haddr``                  in     32     west
``ahb_htrans``                 in     2      west
``ahb_hwrite``                 in     1      west
``ahb_hsize``                  in     3      west
``ahb_hburst``                 in     3      west    not used
``ahb_hprot``                  in     4      west    not used
``ahb_hwdata``                 in     32     west
``ahb_hready``                 in     1      west
``ahb_hreadyout``              out    1      west
``ahb_hresp``                  out    1      west
``ahb_hrdata``                 out    32     west
``cluster_row``                in     7      west    static strap, row of copy 0
``cluster_column``             in     4      west    static strap
``clk``                        in     1      west    core clock, 1.2 GHz, at mid-height
``fclk``                       in     1      west    fabric clock, 400 MHz, asynchronous to ``clk``
``core_rst_n``                 in     1      west    core reset, active low, asynchronous assertion
``fabric_rst_n``               in     1      west    fabric reset, active low, asynchronous assertion
``scan_en``                    in     1      west
``test_mode``                  in     1      west
``scan_in``                    in     9      west    chains 0 to 7 on ``clk``, chain 8 on ``fclk``
``scan_out``                   out    9      west
=============================  =====  =====  ======  =================================================================

Copy k has row ``cluster_row`` + k and column ``cluster_column``. Its south link joins the north link of copy k+1 inside
the cluster.

Every outbound flit, valid, ready, credit and token signal passes one register of the top before it leaves the cluster.
Inbound signals go straight to the tiles. A link that leaves the cluster therefore adds one cycle in each direction, and a
flit that meets no contention leaves the cluster four cycles after it enters a tile.

``frame_start`` is sampled by a register of the top and reaches every tile through the same number of registers, three in
all. So every tile's slot counter reads 0 in the fourth cycle after ``frame_start`` is high at the cluster port, and the
slot counters of all clusters that share the pulse agree. A bridge that injects GT flits counts its slots from the same
pulse. Without a pulse the counters run from the reset release.

AHB-Lite slave
--------------

The slave runs on ``fclk`` and serves word accesses. An access is a transfer with ``ahb_hsel`` high, ``ahb_htrans`` NONSEQ or
SEQ and ``ahb_hready`` high. IDLE and BUSY transfers get a zero-wait OKAY.

==========================  ==============================================
``ahb_haddr`` bits          Use
==========================  ==============================================
31:16                       ignored
15                          must be 0, else ERROR
14:12                       copy
11:2                        tile word address (``cfg_addr``)
1:0                         must be 0, else ERROR
==========================  ==============================================

An access ends with the two-cycle ERROR response when ``ahb_hsize`` is not word, when the address is unaligned or has
bit 15 set, and when the core domain is not ready. For a bad size or address the two ERROR cycles follow the address
phase at once, also during the hold after a fabric reset. Otherwise the slave holds ``ahb_hreadyout`` low while the
access crosses to the core domain and back, and ends with OKAY, with the read data on ``ahb_hrdata`` in the last cycle.
``ahb_hrdata`` then holds that data until the next read completes, or until a fabric reset cuts off a read, which may
load that read's data. A write or an access that ends with ERROR leaves it unchanged. An access that ends with OKAY
takes nine or ten ``fclk`` cycles, the address phase included, depending on the phase of the two clocks, and one more
when its address phase is the last cycle of the previous access, because it waits for the previous acknowledge to fall.
At the rated clocks, whose periods are exactly three to one, the two cases take nine and ten cycles. Each of the two synchronizers that
resolves a cycle late adds one more.

Resets
------

==================  ==================================================================================================
Reset               Effect
==================  ==================================================================================================
``core_rst_n``      Resets every tile, the link registers and the core side of the configuration crossing.
                    The core side takes requests again once it has seen the request low for 32 ``clk``
                    cycles after the release, which outlasts the slave's view of the reset. The
                    cluster's link ready, valid, credit and token outputs are low while it is asserted and until the
                    synchronized release reaches the tiles. The AHB slave answers ERROR to a pending or new access,
                    also to one that waits out the hold after a fabric reset, until the core is ready again. All tile
                    registers return to their reset values.
``fabric_rst_n``    Resets the AHB slave and the fabric side of the crossing. The core finishes an access that is in
                    progress with the held address and data. For 64 ``fclk`` cycles after the release the slave
                    accepts a word access to a valid address but holds ``ahb_hreadyout`` low, so that an acknowledge
                    of an access from before the reset has ended before the next one starts.
==================  ==================================================================================================

Both resets may be asserted asynchronously. The core reset is released through a synchronizer in the ``clk`` domain. The
AHB slave follows the AHB-Lite convention for its reset and takes ``fabric_rst_n`` directly, so the fabric reset must be
released synchronously to ``fclk`` and must hold for at least one rising edge of ``fclk``. Then a transfer in the first
cycle after the release is seen by the slave. The fabric side of the crossing uses a synchronized copy, and it raises a
request only while the synchronizer reads released, so a fabric reset asserted at any time never issues an access with a
torn address or data. The synchronized core reset reaches every tile through the same number of registers, so all slot
counters start together. The cluster's link outputs are low from the third ``clk`` edge after ``core_rst_n`` falls, and
the readies rise at the sixth rising ``clk`` edge after its release. ``test_mode`` bypasses both synchronizers, so with
it high the readies rise at the fourth rising ``clk`` edge after the release.

Where requests meet
-------------------

=========================================================  ==============================================================
Case                                                       Outcome
=========================================================  ==============================================================
Two inputs offer to one output in one cycle                The allocation rules above pick one. The other keeps its
                                                           offer and competes again next cycle.
GT and BE heads of one input                               GT is offered if owned and credited, else BE. One flit per
                                                           input per cycle.
Slot table write to the entry being read                   The owner register reads the table in the cycle before the
                                                           slot. A write in force from cycle t+2 is used for slots
                                                           whose owner is read in cycle t+2 or later.
Quantum write during a frame                               The deficit uses the new quantum from the next slot 0.
Bucket rate or depth write                                 In force from cycle t+2. Tokens already handed out stay
                                                           valid. A depth below the held count stops the bucket until
                                                           the bridge has spent enough tokens.
Credit returned and spent on one counter in one cycle      Both apply.
Grant credit and owed credit on one credit line            One credit leaves, the other stays owed for the next cycle.
Token handed out and a flit spending one in one cycle      Both apply.
Error bit set and cleared in one cycle                     It stays set.
``frame_start`` and reset release together                 The counter reads 0 in the following cycle either way.
AHB access against a core reset                            ERROR if the reset is seen before the acknowledge, else
                                                           OKAY. Which one is not fixed. Either way every tile register
                                                           holds its reset value after the reset, and an access that
                                                           ends with ERROR is not performed after the reset. It may
                                                           reach its copy before the copy's reset, which then clears
                                                           what it wrote.
AHB access against a fabric reset                          The access ends with the reset. The core still completes it,
                                                           so a write that had crossed is performed. It makes one tile
                                                           access if its request reached the core, else none.
AHB access in the first cycle after either reset           Accepted. After a fabric reset it waits out the 64-cycle
                                                           hold, unless its size or address ends it with ERROR at
                                                           once. After a core reset, or after both as at power-on, it
                                                           ends with ERROR until the core is ready, which takes a few
                                                           cycles of each clock.
=========================================================  ==============================================================
