Specification
=============

Dragontail-NOC is one cluster of the FPGA's hard network on chip. It holds eight four-port switches stacked in one
column and joins them to the clusters above and below, to the matching switches of the other NoC column, and to eight
fabric endpoint bridges. The device has two NoC columns of six clusters each, which makes 96 switches and 48 switch rows
per column. The cluster is built in ASAP7. Its switches run at 1.2 GHz, so that one link carries a DDR5-4800
sub-channel, and its configuration slave runs on the 400 MHz fabric clock.

We harden the switch tile (``noc_tile``) once and place it eight times, from ``u_tile_0`` at the north end to
``u_tile_7`` at the south end. The top (``noc_cluster``) holds the eight copies, one register stage on every signal that
leaves the cluster, a 32-bit AHB-Lite configuration slave with its crossing into the core clock, the clock, reset and
frame distribution, and the scan stitching between tiles. All storage is in flip-flops, so the design has no memory
macros.

What is seen at the ports and registers of both levels, cycle by cycle, is given in the Interface document. Here we
explain how the design works and derive its sizes, budgets and margins.

=====================  ==================================================================================
Item                   Value
=====================  ==================================================================================
Core clock             ``clk``, 1.2 GHz (833 ps)
Fabric clock           ``fclk``, 400 MHz (2.5 ns), asynchronous to ``clk``
Modes                  ``func``, and ``shift`` with scan shift at 100 MHz on both clocks
Corners                SS (0.63 V, 100 C) for setup and hold, FF (0.77 V, 0 C) for hold, TT for power and IR
Resets                 ``core_rst_n`` (``clk``) and ``fabric_rst_n`` (``fclk``) at the cluster, ``rst_n`` at the tile
Sizing parameter       ``BUFFER_DEPTH``, flits per channel at each input, 5 after sizing
=====================  ==================================================================================


Switch tile
-----------

Routing
~~~~~~~

Every flit is routed on its own, so there is no packet lock. A tile compares the destination with its own row and column
and sends the flit north or south until the row matches, then east if the column differs, and west to the endpoint when
both match. A flit therefore crosses between the columns at most once and turns only from a column link to the cross
link or to the endpoint. The channel dependencies have no cycle, and the routing cannot deadlock. Flits of one channel on
one path stay in order because every buffer is a FIFO. The crossbar is a full 4x4, so a U-turn is legal. The only one
that this routing produces is a west flit addressed to its own tile, which goes back out to the endpoint.

The tile takes its row and column from strap inputs. The top ties copy k to ``cluster_row`` + k and ``cluster_column``.

Pipeline
~~~~~~~~

A tile has an input unit on each side with a guaranteed (GT) and a best-effort (BE) FIFO of ``BUFFER_DEPTH`` entries, a
4x4 crossbar, an output register per side, and an allocator between them. A flit that meets no contention takes three
cycles from the input pins to the output register. If it is on the input pins in cycle t, it is on the output pins in
cycle t+3.

=====  =====================  =====================================================================================
Cycle  Stage                  Work
=====  =====================  =====================================================================================
1      Buffer write, route    The flit is taken into the FIFO of its channel. Its output is computed from the
                              destination, and a BE entry stores its arrival time. If the flit becomes the head, its
                              request register is loaded in the same cycle. Flit and route are held in the input's
                              staging register and reach their entry in the next cycle.
2      Switch allocation      Request registers to grant registers in one cycle. A grant pops the head and loads the
                              stored request of the next head, so an input can be granted in every cycle. The grant
                              register also drives the credit return for the popped entry.
3      Switch traversal       The grant registers steer the crossbar, and the flit is captured in the output register,
                              which drives the link directly.
=====  =====================  =====================================================================================

The tile keeps the following state in the ``clk`` domain. Payload and buffer storage have no reset. Control state has a
synchronous reset, because the ASAP7 scan flops have no reset pin.

======================  ==========================================  =================================================
State                   Size per tile                               Use
======================  ==========================================  =================================================
Slot tables             4 outputs x 32 slots x 3 bits               Owning input and valid bit for every slot. The
                                                                    owner of the next slot is read one cycle early
                                                                    into a register, which keeps the table off the
                                                                    allocation path.
Slot counter            5 bits                                      Advances every cycle. Aligned by ``frame_start``.
Quanta                  4 outputs x 4 inputs x 6 bits               Reclaim grants per frame, written over AHB.
Deficit counters        4 outputs x 4 inputs                        Loaded with the quantum for slot 0, decremented by
                                                                    each reclaim grant, saturating at zero.
BE arrival times        one per BE entry                            Age of a head in cycles, exact up to 63.
Credit counters         4 outputs x 2 channels, 0 to BUFFER_DEPTH   Credits held for the partner's buffers.
Owed credits            4 inputs x 2 channels                       Credits owed to each partner.
Token buckets           16 connections at the west input            Rate, depth, level and tokens still out.
======================  ==========================================  =================================================

Allocation
~~~~~~~~~~

Allocation is input first, so each input offers one flit per cycle and each output grants at most one. A GT head is offered
only in a slot that its input owns at the head's output, and only while that output has a GT credit. A slot that its
owner leaves unused is reclaimed in the same cycle by a BE offer, chosen by age among the inputs with deficit left at
that output. A slot is left idle only when no input offers a BE flit for that output. The deficits share the reclaimed
slots out by the quanta, and the age order serves the longest wait first. The Interface document, section Allocation,
gives the exact rules that the benches check.

GT flits never take part in reclaim. A GT flit sent in someone else's slot would spend a GT credit that the owner of a
later slot needs, and that owner would miss its guarantee.

Age is kept per BE entry as an arrival time, not per head. A counter per head would restart when a flit reaches the head,
and a younger flit behind a long wait could then win a reclaim over an older one. Ages are exact up to 63 cycles and
saturate there. Heads that have both saturated compare as equal and fall to the round-robin pointer, which still serves
each of them in turn.

The grant must settle within one cycle between the request and grant registers, or the bandwidth guarantee slips.
This is the tightest logic of the tile. We keep everything that does not depend on the current cycle's grants in
registers: the owner of the current slot, the deficit-nonzero bits, the pairwise older-than matrix of the heads and the
round-robin masks. What remains is the offer, the pick at each output and the reload of the next request, which we
estimate at about 20 gate levels. This path is expected to need LVT or SLVT cells, within the limit of 35% SLVT cells.

Credits and readies
~~~~~~~~~~~~~~~~~~~

Every link is credit based, with one credit line for each channel. The sender may send a flit of a channel only while it
holds a credit of that channel, and the receiver returns a credit when a grant frees an entry. A returned credit is added
at the end of the cycle in which it arrives, so it can be spent in the next cycle.

The two ends of a link can be reset separately, and credits must survive that. We use two mechanisms. Each end drives a
ready line that is high while it is out of reset, and both ends of a link pair see each other's ready. Credits are handed
out after reset, never assumed. A sender clears its credit counters while the receiver's ready is low and sends nothing.
The receiver counts, per channel, the credits it owes, which are its free entries that the sender holds no credit for.
While the sender's ready is low, everything free is owed, and the receiver ignores flits from that sender. Once the
sender's ready is high, the receiver pays what it owes, one credit per channel per cycle at most, and each grant adds one
to the debt.

After a reset of either end, the sender therefore starts from zero and receives exactly the free entries of the
receiver. The hand-out after reset is the same rule, since a receiver that leaves reset has empty buffers and owes
``BUFFER_DEPTH`` credits per channel. A flit that arrives with its sender ready but without a credit is dropped and sets
a sticky error bit. The exact cycle rules are in the Interface document, section Link protocol.

As an example, take a column link at depth 4 where the receiver holds two flits of the GT channel and the sender holds
two GT credits. The sender is reset.

=====================================  ================  ====================  =============================
Event                                  Sender credits    Receiver occupancy    Receiver owes
=====================================  ================  ====================  =============================
Sender ready falls                     0 (held)          2                     2
Receiver forwards both flits           0 (held)          0                     4
Sender leaves reset, ready rises       0                 0                     4
After five more cycles                 4                 0                     0
=====================================  ================  ====================  =============================

If instead the receiver is reset, the sender sees its ready fall, clears its counters and stops. A flit already on the
wire meets a tile in reset and is lost with the rest of that tile's traffic. After the release the receiver owes four
credits again and hands them out once both readies are high. In neither order is a credit lost or duplicated.

Counters that start full, without ready lines, would not survive this. A partner that left reset a few cycles before its
neighbour could send into a tile still in reset, and the credit of that flit would be lost for good. Two such resets
could stop a channel.

Token pacing
~~~~~~~~~~~~

The west input carries 16 connections and paces each one with a token bucket. We hand the tokens to the endpoint bridge,
as we do credits, so a paced connection waits in the bridge and never at the head of the west FIFO, where it would block
every connection behind it. Each bucket fills at its rate in units of 1/256 flit per cycle, up to its depth less the
tokens still out, which are those handed out whose flits have not yet reached the tile. The tile hands out at most one
token per cycle on ``west_in_token``, round robin over the connections that have a whole token. The bridge spends a
token of the flit's connection, as well as a credit of its channel, on each west flit. The tokens in a bucket and the
tokens out therefore never exceed the depth.

When a west flit arrives for a connection that has no token, the tile drops it and flags the token error, but it still
owes the flit's credit back to the bridge, as it would for a grant. Without this return, each such drop would cost the
channel one entry for good, and ``BUFFER_DEPTH`` drops would stop the west input. The Interface document, section Token
protocol, gives the bucket arithmetic.

Frame alignment
~~~~~~~~~~~~~~~

Each tile's 5-bit slot counter names the current slot of its tables. It restarts at 0 after reset and after every
``frame_start`` pulse (Interface, section Frame and slot counter). On its way from the cluster port to each copy the
pulse passes three registers, the same for every copy. Every tile's counter therefore reads 0 in the fourth cycle after
the pulse is high at the cluster port.

The counters are aligned to this pulse and not to the reset release. The core reset passes a synchronizer in each
cluster, and two clusters can capture the same release a cycle apart. Their counters would then differ by a cycle, and
aligned tables across the cluster edge would fail. ``frame_start`` is timed to ``clk`` and sampled by plain registers, so
every cluster and bridge that receives it in the same cycle agrees on the slot. A pulse that arrives when the counter
would read 0 anyway changes nothing. Pulses at multiples of 32 cycles are therefore harmless, and they realign a cluster
whose core was reset alone.


Resets
------

The core and fabric domains are reset separately, and a reset of one domain leaves the other running. Each reset takes
effect at once and is released through a synchronizer of its own domain. The released core reset travels to every copy
through equal register stages, so the eight slot counters start together. ``test_mode`` bypasses both synchronizers.
No port accepts a transfer while the logic behind it is in reset.

======================  ==========================================  ===========================================
Reset                   What it does                                What the other side sees
======================  ==========================================  ===========================================
``core_rst_n`` alone    Resets every tile, the link registers and   Link partners see the cluster's readies
                        the core side of the configuration          low, hold their credits for us at zero and
                        crossing. Buffered flits are lost. Tables,  send nothing. The AHB slave ends a pending
                        quanta and rates return to their reset      or new access with ERROR until the core is
                        values. After the release each input        ready again. The fabric side is not reset.
                        hands out its credits again.
``fabric_rst_n`` alone  Resets the AHB slave and the fabric side    The core finishes an access in progress
                        of the crossing. For 64 ``fclk`` cycles     with the held address and data and then
                        after the release the slave holds every     sees no request. Tiles keep forwarding
                        new word access to a valid address in wait  flits, and the link readies stay high.
                        states.
======================  ==========================================  ===========================================

Core reset during a configuration access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing is a four-phase request and acknowledge, with each line passing a two-flop synchronizer. A core reset in
the middle of an access clears the acknowledge, and without help the fabric side would wait for it forever. A third line,
``core_ready``, tells the slave that the core can take an access. It is a ``clk`` flop that the core reset clears and that
is set once the core has seen the request low. While the slave sees it low, it ends a pending or new access with ERROR
and drops the request.

This also holds during the hold after a fabric reset. The slave's view of ``core_ready`` is valid from the second
``fclk`` cycle after its own reset, and from then a low ``core_ready`` ends the access that waits out the hold. A write
that meets a short core reset during the hold therefore ends with ERROR and is never performed. At power-on an access
likewise ends with ERROR until the core is ready.

The ``fclk`` synchronizer of ``core_ready`` is cleared asynchronously by the raw ``core_rst_n``, so a reset pulse of any
length is seen, even one shorter than an ``fclk`` cycle. That clear arrives at any time relative to ``fclk``, and a
synchronizer output that changes asynchronously must not drive several slave registers, or they could take different
values at the same edge. We therefore pass the synchronizer output through two more ``fclk`` flops that the core reset
does not clear, and only their output reaches the slave. This delays the slave's view of a core reset by two ``fclk``
cycles, which is harmless because the core side in reset does not acknowledge anything.

After its own reset, each side of the crossing ignores the other side's handshake line until it has seen it low once.
The address and write data registers on the fabric side have no reset. They load only when a new request starts and
hold until the acknowledge has fallen, so a fabric reset cannot change them while the core samples them. The read data
register in ``clk`` works the same way.

A fabric reset may be asserted at any time, and the master enters its own reset at the same instant, so the ``fclk``
edge that loads the held registers can leave some bits old and others new. The request therefore rises one cycle after
the load, and only while the fabric reset synchronizer, which the assertion clears at once, still reads released. A
load that an assertion may have torn is never issued.

Fabric reset during a configuration access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fabric reset drops the request, and the core still completes the access it has started. A short fabric reset can end
before the core has raised the acknowledge of that old access. The fabric side would then see the acknowledge low once,
start a new access, and take the old acknowledge as the end of the new one. A write would be lost and a read would return
the old data. To avoid this, the slave accepts a word access to a valid address after its release but holds
``ahb_hreadyout`` low until 64 ``fclk`` cycles have passed, and only then waits for the acknowledge to be low before it
raises the request. The hold lasts 192 ``clk`` cycles, which must be longer than the core side takes to finish an
access through the configuration bus.

With the port registers beside each copy, an access completes five cycles after it is issued (Interface, section
Configuration port). Because of its synchronizer, the core can still issue an access in the third ``clk`` cycle after
the request has fallen, or in the fourth when the synchronizer resolves late, so the last access of an interrupted
transfer completes at most nine ``clk`` cycles (7.5 ns) after the fall. The next request rises at least 64 ``fclk``
cycles after the release, so the hold leaves more than 180 ``clk`` cycles of margin.


Sizes and margins
-----------------

Credit loop and streaming rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between two tiles of the column, a credit spent in allocation cycle A can be spent again in cycle A+5. The flit
traverses the crossbar in A+1, is on the link and written downstream in A+2, and is granted downstream in A+3. The
downstream grant register drives the credit in A+4, and the counter takes it at the end of A+4. A link that leaves the
cluster passes a top register in each direction, which makes its loop 7 cycles.

One channel can therefore stream at min(1, ``BUFFER_DEPTH`` / loop) flits per cycle.

=============  ================  =========================
Depth          Column link (5)   Link leaving cluster (7)
=============  ================  =========================
3              60%               43%
4              80%               57%
5              100%              71%
=============  ================  =========================

Depth 3 is excluded. The east and west links of every tile leave the cluster, so at depth 3 such an output could carry
at most 2 x 3/7 = 0.86 flits per cycle over both channels, and no tile could forward four flits per cycle. At depth 4 an
output that leaves the cluster runs at full rate only while each channel takes between 3/7 and 4/7 of the slots, so the
GT slots must be spread evenly.

Window rule
~~~~~~~~~~~

The GT credits of an output are shared by every owner of that output, so the guarantee is a property of the output's
whole table. If one owner held slots 0 to 3 and another slot 4 at a column output of depth 4, the first owner would spend
all four credits and the second would find none in its slot. We therefore require that no window of ``loop`` consecutive
slots, counted cyclically, holds more than ``BUFFER_DEPTH`` owned slots over all owners. An output can then own at most
floor(32 x ``BUFFER_DEPTH`` / loop) slots.

=============  ================  =========================
Depth          Column output     Output leaving cluster
=============  ================  =========================
4              25 of 32          18 of 32
5              32 of 32          22 of 32
=============  ================  =========================

A table that obeys the rule gives each owner of k slots at least k flits per frame, provided that every downstream on the
path returns its credits within the loop. The endpoint bridges are held to that in the Integration notes.

Aligned tables and hop latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input has one GT FIFO, so a GT flit that misses its slot blocks the GT flits behind it and waits up to 31 cycles for
its slot to come round. We avoid this with aligned tables. A connection that holds slot s at one output holds slot s+3
(modulo 32) at the next tile's output, which is when its flit reaches allocation there, and s+4 across the cluster edge,
where the top's register adds a cycle. The bridge injects each GT flit for its slot. An input owns a given slot index at
one output at most. With these rules a GT flit never waits behind another while the connection's earlier flits have
kept their slots, and a GT hop takes three cycles like an uncontended BE hop. After a disturbance, such as a reset of a
partner on the path, the flits that queued meanwhile delay the later ones until the connection has left one of its slots
unused for each of them.

======================================  ==================================  =======================
Hop                                     Cycles from input to output pins    Slot at the next output
======================================  ==================================  =======================
Through one tile                        3                                   s+3
Through a tile and out of the cluster   4                                   s+4
======================================  ==================================  =======================

As an example, let ``frame_start`` be high at the cluster port in cycle 100, so every tile's counter reads 0 in cycle
104. A connection from a bridge owns slot 10 at the east output of its tile. The bridge puts the flit on the endpoint
link in cycle 113, the tile allocates it in cycle 114 (slot 10), and the flit is on the cross link at the cluster port
in cycle 117. The tile of the neighbouring cluster allocates it in cycle 118, which is slot 14 there.

Peak workload
~~~~~~~~~~~~~

The peak workload has all four inputs of every tile streaming random-payload flits at full rate, each output fed by one
input. Every output's table owns alternate slots (16 of 32), which carry GT, and the other 16 slots are reclaimed by BE.
Any 5 consecutive slots then hold at most 3 owned slots and any 7 hold at most 4, so the table obeys the window rule at
depth 4 and 5. Each channel needs half a flit per cycle, which fits within 4/7 on a link leaving the cluster at depth 4.
Every output then carries a flit in every cycle, so a tile forwards 4 flits per cycle, or 4000 per thousand cycles.

The requirements describe this workload as every slot owned and half of them reclaimed. Taken literally, 32 owned slots
break the window rule at depth 4, where a link leaving the cluster may own at most 18. We read it as every slot in use,
half by their owners and half by reclaim. This workload is the ``workload`` run of both benches, and its activity drives
the power and IR analysis.

Instance budget and buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We plan for 28,000 placed instances per tile and 14,000 at the top, counted without taps, endcaps and fill. The input
buffers dominate the tile. They hold 4 inputs x 2 channels x ``BUFFER_DEPTH`` entries of a 144-bit flit, which is 4,608
flops at depth 4 and 5,760 at depth 5, before the stored routes and arrival times. The top holds 2,704 link flops (18
outbound links of 146 bits, 36 returned credit bits and 40 token bits) and has 5,517 ports, each with a buffer, plus the
hold cells of the inbound paths.

``BUFFER_DEPTH`` is set to 4 or 5 after the first synthesis, whichever comes nearer to 28,000 placed instances. If
neither is near, we correct the budget rather than pad or cut the logic.

=============  ===========================  =========================  ==========================
Depth          Tile cells after synthesis   Tile placed instances      Run
=============  ===========================  =========================  ==========================
4              25,459                       25,435                     ``tile_place``
5              27,630                       27,758                     ``tile_place_depth5``
=============  ===========================  =========================  ==========================

Depth 5 comes within 242 instances of the budget and depth 4 falls 2,565 short, so ``BUFFER_DEPTH`` is 5. The counts
are from the placement runs in the project's run records, before the clock tree. At depth 5 every column link streams
at full rate and a link leaving the cluster at 5/7, and an output may own all 32 slots on a column link and 22 on a
link leaving the cluster.

The depth 5 RTL that fixed the input paths synthesizes to 28,259 cells and places at 28,202 instances (run
``tile_depth5_place``), 0.7% over the budget, and the top places at 14,801 (run ``cluster_depth5_place``), 5.7% over.
Both are near enough to keep the plan's figures.


Timing budgets
--------------

The core clock has a period of 833 ps, with 25 ps setup and 8 ps hold uncertainty and 5% on-chip variation. Port budgets
count from the mean clock arrival at the port registers, at both levels. The top's clock tree balances its link
registers to the tile's internal insertion delay, which the tile keeps under 200 ps. A 5% derate on 200 ps of clock path
then costs at most 10 ps on each side of a path between a tile and the top.

Cluster ports
~~~~~~~~~~~~~

The budgets below are the delays outside the cluster. The time left inside is the period less the budget and the setup
uncertainty.

===============================  ==========  ===================  ================================
Interface                        Clock       Budget in and out    Time left inside the cluster
===============================  ==========  ===================  ================================
Column links (``col_*``)         ``clk``     330 ps               833 - 330 - 25 = 478 ps
Cross links (``cross_*``)        ``clk``     420 ps               833 - 420 - 25 = 388 ps
Endpoint links (``endpoint_*``)  ``clk``     300 ps               833 - 300 - 25 = 508 ps
``frame_start``                  ``clk``     300 ps, as endpoint  508 ps
AHB-Lite (``ahb_*``)             ``fclk``    1.1 ns               2500 - 1100 - 25 = 1375 ps
===============================  ==========  ===================  ================================

The minimum input delay is 0 at both levels. The tile fixes hold on its inputs against a zero arrival at its pins, which
covers every driver whose clock is not early against the tile's. The top adds hold cells on the inbound paths where the
skew between its clock and the tiles' needs them.

Tile ports
~~~~~~~~~~

The tile's budgets follow from the cluster's and from the top's share of each path, which we set as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Allowance of the top
     - Value
   * - Cluster input port to tile pin (port buffer, strip wire, hold cells)
     - 80 ps
   * - Tile pin to the D pin of a link register in a strip
     - 50 ps
   * - Setup of a link register
     - 30 ps
   * - Channel wire between two copies
     - 20 ps
   * - Top register to tile pin (clock to output and wire)
     - 170 ps

A tile input fed by a cluster input sees the cluster budget plus the top's wire. A tile output that feeds a link
register has the period left after the top's wire and the register's setup, so its output delay is 50 + 30 = 80 ps. The
column outputs have a second user. Except at copy 0 north and copy 7 south, they feed the neighbouring copy, whose input
budget assumes arrival by 410 ps. The output must then reach its own pin by 410 - 20 = 390 ps, which is an output delay of
833 - 25 - 390 = 418 ps. This is tighter than 80 ps and applies to every copy.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Tile ports
     - Delay outside the tile
     - Time left inside the tile
   * - ``north_in_*``, ``south_in_*``, ``north_out_credit``, ``south_out_credit``
     - input, 330 + 80 = 410 ps
     - 833 - 410 - 25 = 398 ps
   * - ``east_in_*``, ``east_out_credit``
     - input, 420 + 80 = 500 ps
     - 833 - 500 - 25 = 308 ps
   * - ``west_in_*``, ``west_out_credit``
     - input, 300 + 80 = 380 ps
     - 833 - 380 - 25 = 428 ps
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``frame_start``, ``rst_n``, ``tile_row``,
       ``tile_column``
     - input, 170 ps
     - 833 - 170 - 25 = 638 ps
   * - ``north_out_*``, ``south_out_*``, ``north_in_credit``, ``south_in_credit``
     - output, 833 - 25 - 390 = 418 ps
     - 390 ps
   * - ``east_out_*``, ``west_out_*``, ``east_in_credit``, ``west_in_credit``, ``west_in_token``, ``cfg_rdata``
     - output, 50 + 30 = 80 ps
     - 833 - 80 - 25 = 728 ps

Every tile output comes straight from a register, so its budget only has to cover the clock to output delay and an
output buffer. The tightest budget is on the east inputs, where 308 ps must hold the route computation and the request
register load for a flit that arrives at an empty FIFO. The straps ``tile_row`` and ``tile_column`` are static, but the
row feeds the route compare of every input, so the top registers each copy's row and column beside it and they arrive
like the configuration bus. ``scan_en`` and ``test_mode`` are held low in ``func``. In ``shift`` mode the period is 10 ns,
every port takes the cluster's 3 ns scan budget plus 80 ps, and a lockup latch at each tile boundary keeps hold safe
between copies.

The tile reads its slot table for a configuration read straight from ``cfg_addr``, so its timing model asks about 465 ps
of setup on that pin. The top therefore drives every copy's ``cfg_valid``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
from port registers placed beside that copy, and their clock to output delay and short wire fit the 170 ps allowance.
The half registers stay at the middle of their four copies. The wire from them to the outer copies, about 240 ps, now
ends at the port registers, so it is a path of the top alone and never reaches a tile pin.


Floorplan and clocking
----------------------

Tile
~~~~

The tile outline is square at 52% starting utilization, since the crossbar is bound by its wires. Each input buffer and
output register bank sits along the edge of its port, with the crossbar and the allocator in the centre. Pins are placed
by side.

========  ==================================================================  =====
Side      Pins                                                                Count
========  ==================================================================  =====
North     ``north_*``                                                         296
South     ``south_*``, with the same x map as north                           296
East      ``east_*``                                                          296
West      ``west_*``, ``west_in_token``, ``frame_start``, ``cfg_*``,          409
          ``tile_*``, ``scan_*``, ``test_mode``, and ``clk`` and ``rst_n``
          at mid-height
========  ==================================================================  =====

The tile of run ``tile_depth5_place`` has a die of 99.090 um square and a core of 98.010 um (0.54 um margin), and 529
of its 1,549 M6 tracks lie in 18 reserved bands of 30 tracks every 90. Pins are on M5 on the north and south edges and on
M4 on the east and west edges. Every signal port has a port buffer.

The north and south maps are equal along x, so ``south_out_flit[b]`` of one copy lies directly above
``north_in_flit[b]`` of the copy below, and the links between copies are straight wires across the channel. The tile
routes M2 to M6 over M1 rails. A third of the M6 tracks, in evenly spread horizontal bands, are kept free for the top's
inter-cluster express links and the column clock spine, and the tile's abstract leaves those bands open. Three things
compete for the rest of the upper layers: those bands, the tile's own straps and the crossbar's 512-bit buses. The tile's
grid has M1 and M2 rails, 0.216 um M5 strap pairs every 5.4 um, a minimum-width M3 pair halfway between them that
joins the rails of neighbouring rows, and M6 straps in the tile's own M6 tracks: two pairs in every gap between
reserved bands, and one pair in the strip between the outermost band and the core edge where it fits. The supply pins
are on M6. The settings are ``STRAP_M5_PITCH``, ``STRAP_M5_WIDTH``, ``STRAP_M6_WIDTH`` and ``STRAP_M6_PAIRS`` of the
tile's flow configuration, and the floorplan check confirms that no strap or pin lies in a reserved band.

Cluster
~~~~~~~

The eight copies stand in one column, all in R0, separated by plain routing channels of at most 12 um that hold no rows
and no logic. A west strip holds the endpoint link registers beside their tiles, the AHB slave and the crossing at
mid-height, the configuration bus and the scan stitching. An east strip holds the cross link registers, and short strips
at the north and south ends hold the column link registers. The column links leave through the north and south ends, the
cross links through the east edge, and the endpoint links, configuration, clocks, resets and scan through the west edge.
The top routes signals up to M7.

In run ``cluster_closure`` the cluster measures 128.094 x 913.566 um (117,021 um2), a little more than the plan's 120 x
820 to 860 um, because the tile came out at 101.790 um. The strips are 16.128 um wide on the west and 10.176 um on the
east, and the end strips are 8.064 um. The channels are 11.874 um, which makes a copy pitch of 113.664 um. The top has
16,124 placed instances against the planned 14,000, most of the difference being repeaters on nets longer than 60 um
and the configuration port registers of every copy. Registers that only feed tile pins (straps, ``frame_start``, the
tile's reset register and the configuration port registers) are placed beside their copies, and each is kept one per
copy. Each copy's link registers in both strips take a reset register of their own, loaded in the same cycle.

The configuration bus runs along the west strip from the crossing at mid-height. Each half of the column, copies 0 to 3
and copies 4 to 7, has one set of half registers at the middle of its four copies: a valid bit per copy, shared write,
address and write data registers, and the number of the copy accessed. Beside each copy a port register stage takes
the access from the half registers in the next cycle and drives the copy's configuration pins. A copy's port registers
load only with its own access, so its lines hold their values between accesses and an access to another copy never
moves them. Read data returns from the copy last accessed through a half read register in each half.

Every copy's origin is at x = 16.128 um. Bumps lie at (50i, 50j) um from the cluster's origin, VDD where i + j is even.

======  ==============  ===================  ====================
Copy    Origin y (um)   Bump offset (um)     Bump below and left
======  ==============  ===================  ====================
0       803.712         16.128, 3.712        (0, 16) VDD
1       690.048         16.128, 40.048       (0, 13) VSS
2       576.384         16.128, 26.384       (0, 11) VSS
3       462.720         16.128, 12.720       (0, 9) VSS
4       349.056         16.128, 49.056       (0, 6) VDD
5       235.392         16.128, 35.392       (0, 4) VDD
6       121.728         16.128, 21.728       (0, 2) VDD
7       8.064           16.128, 8.064        (0, 0) VDD
======  ==============  ===================  ====================

The copy pitch (tile side plus channel) is not a multiple of the 50 um bump pitch, so the copies sit at different
offsets on the bump grid. We choose the channel width so that the pitch is not a multiple of 25 um either, which keeps
the offsets from repeating every second copy. Copy k starts at y0 + k times the pitch, and its offset is that position
modulo 50 um. The floorplan check holds the pitch to this rule.

Clock
~~~~~

The ``clk`` port is at the middle of the west edge. A spine on M7 runs the height of the column and reaches each tile and
strip over reserved M6 tracks. The target skew between the eight tile clock pins is 10 ps. The top balances its link
registers to the tile's insertion delay as the tile's timing views give it.
``fclk`` has a small tree of its own around the AHB slave and the crossing at mid-height.


Power
-----

VDD and VSS bumps alternate on a 50 um grid fixed to the cluster's origin, with VDD where the sum of the grid indices is
even. Each rail's bumps are therefore 100 um apart along a row and 71 um apart diagonally, one bump per 5,000 um2 of each
rail. The M9 and M8 straps are laid out from this bump map, with each bump modelled as a 16 um pad and feed points along
the straps under it.

M8 and the tile's M6 straps both run horizontally. A via stack from M8 would land on a tile strap only where the two
overlap, and that overlap differs from copy to copy. Vertical M7 straps over the tiles cross both layers and join them at
every copy's offset.

The limit is 21 mV of static drop (3% of 0.7 V) on VDD and on VSS at 1.25 times peak-workload power. Static drop scales
with current, so at the measured peak power the limit is 21 / 1.25 = 16.8 mV, or 2.4%. The drops of the two levels add,
and we share the 2.4% out as follows.

=================================  =========  =========
Share                              Percent    mV
=================================  =========  =========
Inside the tile                    0.3%       2.1
From the bumps to the tile pins    2.1%       14.7
Total at peak power                2.4%       16.8
=================================  =========  =========

The power comes from the ``workload`` run. The IR analysis is run at every copy, since each one sits at a different bump
offset and the limit must hold for all eight.


Test
----

The design has full scan with mux-D flops (SDFH). Each tile has eight chains of about equal length, stitched by
placement. The top threads chain j of every tile from copy 0 to copy 7, with a lockup latch at each tile boundary, and
adds its own ``clk`` flops, which gives eight core chains. The ninth chain holds the ``fclk`` flops. Every chain shifts at
100 MHz.

Clock gates are ICG cells behind a wrapper, one per buffer entry, per input staging register and per output register
bank, with the test enable driven by ``scan_en`` so that every flop shifts. A gate is clocked about 100 ps before the
flops it drives, so a gate enable must be ready that much earlier than a flop's data. The entry gates therefore see
registers only: every valid flit is first held for a cycle in a staging register, whose gate sees the valid bit alone,
and the gate of the entry at the write pointer opens for every flit offered on its channel while the sender holds a
credit. That entry is free then, so a flit that is refused after all lands there uncounted and is overwritten later.
The flit is read two cycles after its arrival at the earliest, so the staging register adds no latency. While an entry
is being written, its route for the next head is taken from the staging register. Synchronizers are behind their own wrapper. ``test_mode`` bypasses the
reset synchronizers, so the resets are controlled from the pins during test.


Model checking
--------------

The link protocol and the tile pipeline are model-checked in Murphi by ``make model``, ahead of the RTL. The link
model holds one link pair at the smallest size where requests collide, with both channels, tokens, ready lines and
independent resets of each end. It checks that credits are neither lost nor duplicated, that no flit is lost, duplicated
or reordered, that tokens never exceed the bucket depth, and that the link cannot deadlock. It keeps a switch for the
first protocol without ready lines, which must fail because credits handed out to a partner still in reset are lost. The
pipeline model runs the tile cycle by cycle with its slot table, deficits and credits, and checks GT ownership, the
reclaim order and the data. The sizes of both models, what they leave out and what they found are in the Model checking
document.
