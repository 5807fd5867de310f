Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements
and the plan. They worked concrete cases through it and reported only faults they could show. Findings R1 to R17 came
from that review, and the plan was fixed before the RTL was written. Later work changed the architecture, and the
changed plan was reviewed the same way. Its cases are S1 to S5, each fixed in the design. The later change of the
configuration path, which gives every copy its own port registers, was reviewed the same way, and its cases are C1
to C12.

Bench runs are named ``tile:RUN`` or ``cluster:RUN`` after the testbench and its ``+test`` name. ``make model`` runs the
Murphi models of the link protocol (``link.m``) and of the tile pipeline (``pipeline.m``). Sign-off checks are named by
level and check.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - All owners of an output share its GT credits, but the window rule counted one owner. At depth 4 on a column
       output, an owner of slots 0 to 3 spends all four credits and the owner of slot 4 finds none. Two owners
       alternating over all 32 slots get 12.8 flits per frame each instead of 16.
     - serious
     - The window rule counts every owner of the output, which allows at most floor(32 x depth / loop) owned slots.
     - ``tile:window_rule``, ``tile:workload``, ``cluster:workload``
   * - R2
     - With one GT FIFO per input, an input whose GT flits go to two outputs, or that owns one slot index at two
       outputs, loses most of its slots behind its own head (2 of 16 per frame in one case). A lone GT flit that just
       missed its slot waits 31 cycles, a hop of 34.
     - serious
     - Aligned tables (s, s+3, s+4), GT injected for its slot, one output per slot index and input, GT kept out of
       reclaim.
     - ``tile:aligned``, ``cluster:aligned``
   * - R3
     - Credit counters started full. A partner released a few cycles before the tile sends into it while it is still
       in reset, and that credit is lost for good. Two such resets can stop a channel.
     - serious
     - Counters reset to 0 and credits handed out after reset. A flit without a credit is dropped and flagged.
     - ``tile:partner_reset``, ``cluster:core_reset``, ``make model`` (``link.m``)
   * - R4
     - A paced connection at the head of the shared west FIFO blocks every connection behind it (an unpaced connection
       got 2 of 8 owned slots per frame). Rate 0 with a flit queued stops the channel.
     - serious
     - Tokens are handed to the bridge on ``west_in_token``, and the bridge sends only against a token.
     - ``tile:pacing``
   * - R5
     - A core reset during an AHB access clears the acknowledge. The fabric side never learns of the reset and the bus
       hangs.
     - serious
     - ``core_ready`` line with a synchronizer cleared by the raw core reset. The slave answers ERROR while it is low,
       also during the hold after a fabric reset.
     - ``cluster:core_reset_ahb``, ``cluster:first_access``, ``cluster:held_core_reset``
   * - R6
     - A fabric reset during an access changes the held address and data while the core samples them, which writes a
       value software never wrote.
     - serious
     - Holding registers without reset, loaded only when a new request starts and held until the acknowledge falls.
       The raw fabric reset no longer reaches the load. The request rises one ``fclk`` cycle after the load, and only
       while the fabric reset synchronizer, which an assertion clears at once, reads released, so a load that an
       asynchronous assertion may have torn is never issued.
     - ``cluster:fabric_reset``; ``noc_cluster`` crossings, with the fault ``raw_reset_into_crossing``, which puts
       the raw reset back into the load
   * - R7
     - Depth 3 was allowed but cannot forward four flits per cycle. East and west links leave the cluster (loop 7),
       so such an output carries at most 2 x 3/7.
     - serious
     - ``BUFFER_DEPTH`` is 4 or 5, and 5 after sizing. The peak workload alternates GT and BE slots.
     - ``cluster:workload``, ``tile:workload``, ``tile:streaming``
   * - R8
     - M8 and the tile's M6 straps are both horizontal, and the phase of the M6 straps differs from copy to copy.
       Via stacks from the narrow M8 straps cannot reach the tile straps of every copy.
     - serious
     - Vertical M7 straps over the tiles join M8 to the tile's M6 straps at every offset.
     - ``noc_cluster`` grid and ir, with the IR map of every copy
   * - R9
     - Alternating bumps give each rail one bump per 5,000 um2. The top's drop, estimated at 2.1 to 2.4%, exceeded its
       1.8% share, while the tile used about a third of its 0.6%.
     - serious
     - Split set to 0.3% in the tile and 2.1% at the top. Bumps modelled as 16 um pads with feed points along the
       straps.
     - ``noc_tile`` ir, ``noc_cluster`` ir
   * - R10
     - Port budgets counted from an ideal clock edge fail once the clock latency reaches 400 to 500 ps.
     - serious
     - Budgets count from the mean arrival at the port registers. The top balances its link registers to the tile's
       insertion delay, kept under 200 ps, and budgets hold cells on inbound paths.
     - ``noc_cluster`` clocks, sdc and slack, and the flat timing check across the hierarchy
   * - R11
     - Routing over more than two columns either bounces a flit between two columns or, as a ring, can deadlock.
       Rows 0 to 95 did not fit a device with a cross link.
     - serious
     - Two columns of six clusters with rows 0 to 47 per column. Row-first routing crosses once and has no cycle.
     - ``make model`` (``pipeline.m``, deadlock), route checks of ``tile:workload`` and ``cluster:workload``
   * - R12
     - One age counter per head restarts when a flit becomes head, so a younger flit wins reclaim.
     - minor
     - Age kept per BE entry from its write, saturating at 63 cycles.
     - ``tile:reclaim_age``
   * - R13
     - The credit loop was ambiguous. An extra input register would make it 6 and 8 cycles.
     - minor
     - A returned credit updates the counter at the end of the cycle in which it arrives.
     - ``tile:streaming``
   * - R14
     - A token test from a stale bucket level could pass two flits on one token.
     - minor
     - Moot with tokens held by the bridge. The credit test of the next head takes the same care.
     - ``tile:link_errors`` (back-to-back flits at one credit), ``tile:pacing``
   * - R15
     - A partner that stops returning credits blocks unrelated flits behind a stuck head.
     - minor
     - None in the design. The guarantee assumes every downstream returns credits within the loop, and the
       Integration notes bound the bridge's credit return.
     - documented limit
   * - R16
     - Taps and endcaps along the top's long strips would exceed the top's instance estimate.
     - minor
     - Counts exclude physical-only cells, and the channels have no rows.
     - ``noc_cluster`` size, ``scripts/check_floorplan.py``
   * - R17
     - At depth 5 a copy pitch of about 100 um would put every copy at the same bump offset.
     - minor
     - The channel width keeps the pitch off multiples of 25 um.
     - ``scripts/check_floorplan.py``
   * - S1
     - The two ends of a link are not reset together. Credits handed out while the partner is still in reset are
       lost, and a sender that keeps its credits across the receiver's reset holds credits for entries that no longer
       exist.
     - serious
     - Link ready lines and the owed-credit rule. A sender clears its counters while the receiver's ready is low.
     - ``make model`` (``link.m``, and its variant without ready lines, which must fail), ``tile:partner_reset``,
       ``cluster:core_reset``
   * - S2
     - Two clusters capture the release of the core reset a cycle apart. Their slot counters then differ by one, and
       aligned tables across the cluster edge miss their slots.
     - serious
     - ``frame_start`` input timed to ``clk`` and distributed to every cluster and bridge.
     - ``tile:frame_start``, ``cluster:frame_start``, ``cluster:aligned``
   * - S3
     - After a short fabric reset, the acknowledge of an access from before the reset ends a new access. A write is
       lost or a read returns the old data.
     - serious
     - The slave holds new accesses for 64 ``fclk`` cycles after the fabric reset.
     - ``cluster:stale_ack``, ``cluster:first_access``
   * - S4
     - The ``core_ready`` synchronizer, cleared asynchronously by the raw core reset, drove several slave registers
       directly. A reset near an ``fclk`` edge could leave them disagreeing.
     - serious
     - Two more ``fclk`` flops, not cleared by the core reset, between the synchronizer and the slave.
     - ``cluster:core_reset_ahb`` for the behaviour. The structure is for the ``noc_cluster`` crossings check of the
       full sign-off, which passed 9 of 9 items in run ``release_8``.
   * - S5
     - A west flit dropped for a missing token lost its credit. ``BUFFER_DEPTH`` such drops stop the west channel.
     - serious
     - The credit of the dropped flit is owed back to the bridge.
     - ``tile:pacing``, ``make model`` (``link.m``)

Found by verification
---------------------

Two more faults were found by the benches and the link model, after the plan was fixed. They are kept here because
they changed the design's rules.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - A one-cycle core reset during a write's address phase. The slave sees the reset up to three ``fclk`` cycles
       late and raises the request meanwhile, the core is already out of reset and performs the write, and the
       slave then answers ERROR.
     - serious
     - The core side takes requests only after it has seen the request low for 32 ``clk`` cycles after its reset.
     - ``cluster:core_reset_ahb``
   * - V2
     - A partner reset of one or two cycles on a link that leaves the cluster. Credits and tokens already in the
       link register reach the partner after its release, which then holds more credits than the receiver has
       entries.
     - serious
     - Resets, and so the low phase of a ready, last at least three cycles. The cluster's reset synchronizer
       guarantees it for the core reset, and the Integration notes require it of the partners.
     - ``make model`` (``link.m`` and its two-cycle variant, which must fail), ``tile:partner_reset``

Configuration path change
-------------------------

The change puts a port register stage in the west strip beside each copy. A copy's ``cfg_valid``, ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` come from its own registers, which load only with its own access, and an access
completes one ``clk`` cycle later than before. The cases below were worked through the changed plan, and each of them
runs against the cluster RTL. The testbench drives the cluster at its AHB port and watches every copy's configuration
pins and reset by hierarchical reference. ``scripts/run_config_review.sh`` runs it in Icarus with the file list of
``design.json`` and prints one ``config-review:CN`` line with PASS or FAIL per case.

All twelve cases passed on the RTL of commit f13af46, in about 70 s. Two mutated copies of the RTL, given to the
script as a second argument in place of ``rtl/``, made the testbench fail. With bit 0 of each copy's ``cfg_addr``
inverted, the first read after reset returned the wrong register and the run stopped there. With the copies' reset
tied inactive, C5, C7, C9 and C11 failed. The figures below come from the passing run.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - One access at a time at every copy. A bucket word and a slot entry are written and read back, and the
       identity register is read. Each OKAY transfer must make exactly one access, at its own copy, with its own
       write, address and data.
     - none
     - Held at all eight copies.
     - ``config-review:C1``
   * - C2
     - Twelve back-to-back transfers to one copy (each address phase during the previous data phase), writes and
       reads of two bucket words, at copies 2, 5 and 7.
     - none
     - Held. Every read returned the last value written, and the accesses reached the copy in order.
     - ``config-review:C2``
   * - C3
     - Back-to-back writes to one word of all copies in the order 0, 4, 1, 5, 2, 6, 3, 7, reads that alternate
       between the halves, and reads and writes alternating between copies 3 and 4 at the boundary of the halves. A
       stale half read register or copy select would return another copy's value.
     - none
     - Held. Every read returned its own copy's value.
     - ``config-review:C3``
   * - C4
     - A read right after a write to the same word, then reads of that word at the copy in the other half, a write
       to the neighbouring copy in the same half and reads of both, for every copy.
     - none
     - Held.
     - ``config-review:C4``
   * - C5
     - ``ahb_hrdata`` after a read, across writes to the same copy, to another copy of the same half and to the other
       half, idle cycles, two ERROR transfers, a core reset, and a read that ends ERROR while the core is in reset.
     - none
     - Held. In every ``fclk`` cycle of the run, ``ahb_hrdata`` changed only in the last cycle of an OKAY read.
     - ``config-review:C5``
   * - C6
     - Transfers with a byte size, an unaligned address or bit 15 set, back-to-back with good writes, reads and an
       IDLE transfer.
     - none
     - Held. Each took the two-cycle ERROR response, made no access at any copy and left its word unwritten.
     - ``config-review:C6``
   * - C7
     - A core reset pulse of 0.3, 2.5 or 10 ns, starting from 1 ns before the address phase of a write or a read to
       22.5 ns after it in steps of 0.5 ns (96 points). At 12 points a transfer that ended ERROR had already reached
       its copy, at most four cycles before that copy's reset. In one example a write with the reset 8.0 ns into the
       access reached copy 3 one cycle before the copy entered reset. So the changed plan's rule that a transfer
       ending ERROR makes no access does not hold against a core reset.
     - minor
     - None in the design. The copy's reset follows and clears what the access wrote, which is the rule of the
       Interface (an access that ends with ERROR is not performed after the reset). That rule held at every point.
       No write reached a copy after its reset, every register read back its reset value, and each OKAY transfer made
       exactly one access before the reset. Two further accesses arrived while their copy was in reset and were
       ignored.
     - ``config-review:C7``
   * - C8
     - A fabric reset of one or two ``fclk`` edges, starting from 1 ns before the address phase of a write or a read to
       22.5 ns after it in steps of 0.5 ns (96 points), then reads of the same word at the copy in the other half and
       at the copy itself.
     - none
     - Held. A write reached its copy at most once (38 of 48 crossed), and it read back new exactly when it had
       crossed. No other write appeared, and no read after the reset returned the data of the access before it.
     - ``config-review:C8``
   * - C9
     - An access in the first ``fclk`` cycle after a fabric reset, after a core reset, and after both together.
     - none
     - Held. After the fabric reset the write waited out the hold and ended 73 ``fclk`` cycles after the release.
       After the core reset the write ended ERROR until the core was ready, with no access for those attempts and one
       for the OKAY attempt.
     - ``config-review:C9``
   * - C10
     - ``fclk`` stepped against ``clk`` in 48 steps of 17 ps across one ``clk`` period, with a write and two reads at
       each step.
     - none
     - Held. Data was right at every step. With the request one ``fclk`` cycle after the load (``c947db5``), 141
       accesses took 9 ``fclk`` cycles and 3 took 10, address phase included, the 10 only with the ``fclk`` edge
       just after a ``clk`` edge, within the nine or ten of the Interface. The bench's ``clk`` runs at 834 ps there.
       RTL simulation models no metastability, so a synchronizer that takes an extra cycle is not covered.
     - ``config-review:C10``
   * - C11
     - Each copy's ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, watched in every ``clk`` cycle, must change only in
       the cycle in which its own ``cfg_valid`` is high. After a write to copy 2 and accesses at every other copy,
       copy 2 must still show its own write, where lines shared across a half would show the half's last access.
     - none
     - Held outside core resets. Inside a core reset the lines loaded 5 times with an access whose ``cfg_valid`` the
       copy's reset held low. The copy does not read its lines while ``cfg_valid`` is low.
     - ``config-review:C11``
   * - C12
     - The spacing between accesses at each copy over the whole run, with a burst of 16 back-to-back reads to copy 5.
     - none
     - Held. The shortest spacing was 23 cycles, against at least four in the Interface and six in the changed plan.
     - ``config-review:C12``

These cases do not cover the top's delay from the port registers to the tile pins, which is left to the cluster's
timing sign-off, nor test mode or a netlist simulation.
