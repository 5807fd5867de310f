Verification plan
=================

We verify the design at two levels with two self-checking testbenches, one for the tile (``noc_tile_tb``) and one for
the cluster (``noc_cluster_tb``). Both are written from the Interface document and the Specification by engineers other
than the RTL's authors, and both run in Verilator with ``--binary --timing``. A run is chosen with ``+test=NAME`` and
takes the ``clk`` period from ``+period_ns``. It prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the
reason. The tile runs together take under 15 seconds of wall time and the cluster runs under 25, so that the sign-off
checks can repeat them for netlists and mutants.

Before the RTL, the link protocol and the tile pipeline are model-checked in Murphi, and a cycle-level Python reference
model of the tile predicts the figures that the directed runs must print.

Checks in every run
-------------------

The benches play every partner of the design under test. Each delivered flit is checked against a scoreboard. It must
arrive exactly once, in order per channel and path, at the port its route names, and with its payload intact. At both
ends of every link the credit counters must stay within 0 and ``BUFFER_DEPTH``. The ready lines, credit hand-out and
owed credits follow the Interface document, section Link protocol. A watchdog ends a run that stops making progress.

Tile bench
----------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Drives
     - Checks
   * - ``workload``
     - The peak workload. All four inputs stream random payload at full rate, each to a different output. Every table
       owns alternate slots, GT flits are injected for their slots and BE fills the rest. Credits return with a loop of
       5 on north and south and 7 on east and west.
     - Prints ``FIGURE tile_flits_per_kcycle`` (at least 4000) and ``FIGURE guarantee_shortfall_flits`` (0), measured
       after warm-up. Gives the activity for power.
   * - ``window_rule``
     - A full table with the most owned slots that the window rule allows, then a table that breaks the rule.
     - Shortfall 0 for the legal table, and the reference model's predicted shortfall for the other.
   * - ``aligned``
     - Aligned tables, slot s at one output and s+3 at the next tile's output, played through the tile and a modelled
       neighbour.
     - Flits per frame of each connection, and a hop of 3 cycles without contention.
   * - ``partner_reset``
     - Partner ready low in mid-traffic, staggered releases with the partner 10 cycles after the tile and the other way
       round, a three-cycle reset of each partner timed to a flit on the link, a tile reset alone in mid-traffic, and
       a flit in the first cycle that a credit allows.
     - No credit lost or duplicated (the partner's counters end at ``BUFFER_DEPTH`` once idle, no error bit). No flit
       or credit leaves after the partner's ready falls, at most the flits granted by then are lost, and the first
       flit is accepted.
   * - ``pacing``
     - Paced and unpaced connections interleaved on the west input, a rate change and rate 0 in mid-traffic, and four
       flits of connections without a token.
     - Token rates and the bucket bound. Each tokenless flit is dropped, sets error bit 8 and has its credit returned,
       and the channel keeps running.
   * - ``reclaim_age``
     - BE heads of different ages at one output with various deficits, exhausted deficits, equal ages, and frame
       boundaries.
     - Oldest among inputs with deficit, fallback to the oldest, round-robin ties, deficit reload at slot 0.
   * - ``streaming``
     - One channel streaming alone through a link with a loop of 5 and of 7.
     - Rate equal to min(1, ``BUFFER_DEPTH`` / loop).
   * - ``link_errors``
     - Flits without a credit (also in the tile's first cycle after reset), back-to-back flits at one credit, a west
       flit without a credit or without both, writes to the error register in the cycle a bit is set and after.
     - The flit is dropped, the error bit of its port and channel is set and clears on a write of 1. A clear in the
       cycle of the set leaves the bit set. A west flit without a credit still spends its token.
   * - ``refused_flits``
     - Flits refused while their sender holds a credit, with the channel FIFO one or two entries short of full behind
       an output that withholds its credits. A GT and a BE flit arrive in the first two cycles of a three-cycle low
       phase of the north sender's ready, and two west flits arrive without a token, one of them followed in the next
       cycle by an accepted flit. Six more west flits without a token are mixed into a stream that drains as it fills.
     - The sender holds one credit per free entry before and after every refused flit. The queued flits and the next
       accepted flit leave intact and in order, and no refused flit leaves. Only the token error bit is set.
   * - ``frame_start``
     - ``frame_start`` pulses in mid-frame and on a frame boundary.
     - The slot field of the identity register and the ownership seen at the ports follow the pulse.
   * - ``config``
     - Every register written and read back, unused addresses, an access in the first cycle after reset.
     - Read data and its timing, reset values, unused addresses read 0.

Cluster bench
-------------

The cluster bench acts as the AHB-Lite master, the eight endpoint bridges (credits, tokens, readies and GT injection by
slot counted from ``frame_start``), the cross-link partners, and the column partners north of copy 0 and south of copy
7. ``fclk`` runs at 2.5 ns with a phase that each run derives from its name. ``+fabric_period_ns`` and
``+fabric_phase_ns`` set the ``fclk`` period and the delay of its first rising edge, for measurements away from the
rated clocks, and the sign-off runs leave them at their defaults. The bench rounds each half period of both clocks to
1 ps on its own, so ``clk`` runs at exactly 833 ps (417 ps low, 416 ps high).

At power-on both resets are released together, and an access ends with ERROR until the slave sees the core ready, a
few cycles of each clock later. Every run except ``first_access`` therefore ends its power-on by repeating an identity
read until it ends with OKAY, so that its own accesses meet a ready core.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Drives
     - Checks
   * - ``workload``
     - The peak workload at every tile, with the tables written over AHB first.
     - Prints ``FIGURE tile_flits_per_kcycle`` as the lowest of the eight tiles (at least 4000) and ``FIGURE
       guarantee_shortfall_flits`` summed over the tiles (0). Its window of full load, from ``peak_start_ns`` to
       ``peak_end_ns``, gives the activity of the top's own cells for power.
   * - ``aligned``
     - Aligned tables across tiles and across the cluster edge (s, s+3, s+4).
     - Flits per frame of each connection, and at most 4 cycles from a cluster input to the cluster output for a flit
       that passes one tile.
   * - ``core_reset``
     - ``core_rst_n`` alone in mid-traffic, with staggered bridge releases and a flit in the first cycle a credit
       allows.
     - No credit lost or duplicated afterwards, and the first flit accepted.
   * - ``fabric_reset``
     - ``fabric_rst_n`` alone in each phase of an AHB access (address phase, wait states, last cycle) while flits flow.
     - A read-back of every table entry of one tile, and no disturbance of the traffic.
   * - ``core_reset_ahb``
     - ``core_rst_n`` during an AHB access, with pulses down to one ``clk`` cycle.
     - ERROR, or OKAY if the acknowledge came first. The bus never hangs, and the next access after the core is ready
       works.
   * - ``first_access``
     - An AHB access in the first ``fclk`` cycle after both resets at power-on (a write, in the cycle of the core's
       release), and after each reset alone.
     - After both resets the write ends with ERROR and is not performed, and the first OKAY ends after the 64-cycle
       hold. After a fabric reset alone the access completes once the hold has passed. After a core reset alone it
       gets ERROR until the core is ready, and OKAY from then on.
   * - ``ahb_errors``
     - Non-word sizes, unaligned addresses, ``ahb_haddr[15]`` set, IDLE and BUSY transfers. Pacing, a west flit
       without a token and a flit without a credit at copy 4. Thirteen W1C writes of a clear ``error`` bit, each
       followed by a flit without a token at a later offset, from after the write is in force to past the
       transfer's end.
     - Two-cycle ERROR for the faulty accesses, zero-wait OKAY for IDLE and BUSY. A good access takes 9 ``fclk``
       cycles with its address phase after an idle cycle or an ERROR (``FIGURE ahb_shortest_access_fclk_cycles``),
       and 10 when its address phase is the last cycle of an OKAY access (``FIGURE ahb_access_fclk_cycles``), as
       measured at the rated clocks (see AHB access length). The dropped flits set their error bits, and a bit
       raised after a W1C write is in force reads back set.
   * - ``stale_ack``
     - A short fabric reset right after the request of a read is raised, so that the acknowledge comes after the reset
       ends.
     - The next write is performed and the next read returns its own data.
   * - ``frame_start``
     - A ``frame_start`` pulse in mid-frame, then six identity reads of copies 0, 3 and 6 each on an idle bus.
     - All eight slot counters take the same phase, seen in the ownership at the ports. The slot field of each
       identity read is the counter of the sixth or seventh ``clk`` cycle after the ``fclk`` edge at which the request
       rose, the end of the second data-phase cycle (Interface, section Configuration port), or of the fifth where the
       two edges meet. An access that reached its copy twice would return a later slot.
   * - ``test_mode``
     - ``test_mode`` held high, so that both reset synchronizers are bypassed. A core reset in mid-traffic and a fabric
       reset with traffic running, each followed by an AHB access in the first cycle after it.
     - The readies rise at the fourth ``clk`` edge after the core reset is released, two edges earlier than in
       functional mode. The access after the core reset gets ERROR until the core is ready and then reads the reset
       value. The access after the fabric reset completes after the 64-cycle hold with the data written before it.
   * - ``held_core_reset``
     - A fabric reset across one ``fclk`` edge, an AHB access in the first cycle after its release, and a core reset
       of 1 to 4 ``clk`` cycles that falls 0 to 80 ``clk`` cycles after the address phase (0, 1, 2, 3, 5, 7, 9, 12,
       15, 40, 64 and 80), while the access waits out the hold. Twelve trials over several copies and words, writes
       and reads in turn.
     - The access is still waiting when the core reset falls and ends with ERROR by the fifth ``fclk`` edge after the
       fall, or by the eighth after the fabric release where that is later, because the slave's view of
       ``core_ready`` is valid only from the second cycle after its synchronized reset releases. Once the core
       answers, the word reads its reset value, and a write and a read of it end with OKAY.

AHB access length
~~~~~~~~~~~~~~~~~

The slave raises the crossing's request at the end of the second data-phase cycle, and the access ends once the
acknowledge has come back through its synchronizer. We count the length of an access in ``fclk`` cycles from its
address phase to its last data-phase cycle, both included. An access whose address phase is the last cycle of an OKAY
access finds the acknowledge of that access still high, so it takes one cycle more than an access with an idle cycle
or an ERROR in front. The ``ahb_errors`` run tells the two kinds apart and holds each to the lengths below at the rated
clocks.

We measured the lengths with the ``ahb_errors`` run at ``4c27f20`` for each pair of clock periods in the table,
setting ``+period_ns`` and ``+fabric_period_ns`` and sweeping ``+fabric_phase_ns`` over one ``clk`` period in steps of
1 ps, one run per step. Each run makes 44 OKAY accesses, and as the clocks drift apart they meet many phases.

==========  ==========  ====================  =====================  =====
``clk``     ``fclk``    After an idle cycle   After an OKAY access   Runs
==========  ==========  ====================  =====================  =====
833 ps      2,500 ps    9                     10                     833
833 ps      2,499 ps    9 to 11               10 to 12               833
834 ps      2,500 ps    9 or 10               10 or 11               834
840 ps      2,500 ps    9 or 10               10 or 11               840
845 ps      2,500 ps    9 or 10               10 or 11               845
850 ps      2,500 ps    9 or 10               10 or 11               850
==========  ==========  ====================  =====================  =====

At the rated clocks the length does not depend on the phase. Once three ``clk`` periods are longer than one ``fclk``
period, some phases add a cycle. At 2,499 ps the clocks keep their phase, and at the one phase that puts every ``fclk``
edge on a ``clk`` edge (``+fabric_phase_ns=0.823``) both synchronizers take the other side's change one cycle late, as
a real synchronizer may when it resolves late. Those runs gave 10 or 11 cycles after an idle cycle and 12 after an OKAY
access, and every other phase gave 9 and 10. Before the request was moved to the second data-phase cycle, every length in the table was one cycle shorter.

``make access-lengths`` repeats the sweep in ``build/access_lengths``, outside ``make test`` because it takes about five
minutes. It builds the cluster bench once and runs ``ahb_errors`` at the pairs of the table, in 1 ps phase steps at 833
and 2,500 ps and at 833 and 2,499 ps and in 10 ps steps at the others, 2,004 runs four at a time. The run prints how
many accesses of each kind took each length, and the script prints these counts for each pair. It fails if an access at
the rated clocks takes other than 9 cycles after an idle cycle or 10 after an OKAY access, if an access at another pair
takes fewer than 9 (10 after an OKAY access) or more than 12, and if a run times out, prints a line that the script does
not read, or ends with anything but ``BENCH PASS``. Away from the rated clocks the bench's own length check, which holds
the rated figures, may end the run instead. At ``e0ba53d`` it passed with the lengths of the table, except that after an
OKAY access at 2,499 ps only 10 and 12 occurred. Given a copy of the RTL in which the acknowledge synchronizer feeds one
more ``fclk`` flop, it failed at every pair.

Reference model
---------------

``model/noc_model.py`` is a cycle-level model of the tile written from the Specification. It covers the allocation
rules, credits with readies and owed credits, the token buckets, the slot counter and the error bits. It reads the
scenarios of the directed runs from ``tests/cases/`` and prints the figures they must give: the shortfall of a
window-breaking table, the flits per frame of aligned tables, the streaming rate against depth and loop, and the reclaim
order. Those figures are typed into the benches as constants. The model sets tables, quanta and rates at once, and it
prints the cluster's configuration access timing separately (tile port, read data and capture in ``clk`` cycles from
the crossing's issue, and the spacing of accesses at a copy), with an error if that spacing falls below four cycles.
``model/check_bench.py`` compares the ``FIGURE`` lines of a bench log with the model and exits with an error on a
mismatch.

Model checking
--------------

``make model`` generates C from each Murphi model with rumur, compiles it with ``-O2 -mcx16`` and runs it with four
threads. Each run must finish within five minutes, or the model is cut down and the Model checking document says what it
leaves out.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Model
     - Holds
     - Checks
   * - ``link.m``
     - One link pair at depth 2 with both channels, two token connections on one direction, one-cycle wires and
       independent resets of each end.
     - Credit invariant, no overflow, no lost or duplicated flit, order per channel, token bound, no deadlock. The
       variant without ready lines must fail.
   * - ``pipeline.m``
     - The tile pipeline cycle by cycle at the smallest colliding size, with slot table, deficits, credits and the
       stated bypasses.
     - GT ownership, one grant per output and input, data, reclaim order, no deadlock under row-first routing.

Every counterexample becomes a directed bench run or a case in an existing one.

Sign-off checks
---------------

The ``signoff`` command runs both benches on the RTL (bench), on the synthesized and final netlists from random starts
and from all ones (gatesim), and against mutants and coverage. CI runs the lock, design and bench checks on every landing,
and the mutants check from the first landing whose testbench passes. A surviving mutant is answered with a better test.
Coverage joins at RTL freeze.

=============  ===================================================================================================
Check          Bar
=============  ===================================================================================================
mutants        26 of 30 mutants over all modules and 14 of 20 more in control logic caught by the benches
coverage       90% of lines and of branches over all runs
goals          ``bench_tile_flits_per_kcycle`` at least 4000, ``bench_guarantee_shortfall_flits`` at most 0
=============  ===================================================================================================

The cluster's mutants fall in the top's own modules, because the tile is a hardened block whose modules are mutated
at the tile level. The port registers of the configuration bus changed the cluster's draw, which left two survivors.
One is left. It changes nothing at the cluster's ports under legal stimulus, so the bench, which sees only the ports,
can't catch it:

=========================================  ======================================================================
Survivor                                   Why no test reaches it
=========================================  ======================================================================
AHB slave ``error_first_cycle`` stuck 0    It changes ``access_pending`` only in the first cycle of an ERROR
                                           response, and only for a transfer with ``ahb_hready`` high in that
                                           cycle. AHB-Lite drives ``ahb_hready`` from this slave's own
                                           ``ahb_hreadyout`` there, which is low. The two-cycle ERROR response
                                           itself is checked on every access of every run.
=========================================  ======================================================================

The survivor was first seen at commit ``27c35eb``. The second survivor of the draw, the fabric side's request
dropped after one ``fclk`` cycle (``'access_done | access_abort'`` stuck at 1), raises the request again in every other
``fclk`` cycle while the access is pending, so the core repeats the access about twelve ``clk`` cycles after the first
one, while the transfer still waits or just after it ends. It had been held to change no register, since a repeated
write carries the same value. That holds for the read-write registers but not for the W1C ``error`` register: a
repeated clear also clears a flag that was raised between the access and its repeat. The ``ahb_errors`` run now checks
this. It writes 1 to a clear ``error`` bit of copy 4 thirteen times and sends a west flit without a token at a
different time after each write's second data-phase cycle, from after the write is in force by the access timing of the
Interface (section Configuration port) to past the transfer's end, and each time reads the bit back set. The mutant
fails it at the first offset. Before that check the survivor showed only at the copies' configuration pins (one tile
access per transfer). The sign-off command runs the bench unchanged on the
mutated design, which it writes out with other instance names, and its design check rejects a bench that reaches
inside the design, so the bench itself watches only the cluster's ports. The configuration port monitor (section
Configuration port monitor), bound to every copy over the same bench runs, fails on this mutant in all ten runs, but the
mutants check does not run it. An earlier draw, before the port registers stopped loading in reset, also left an
inverted bit 24 of the write data of copies 0 to 3 (no tile field uses that bit) and copy 5's address register loading
in every cycle (seen only on its ``cfg_addr`` pins while ``cfg_valid`` is low). The monitor catches both.

The earlier survivor in which the crossing's ``access_busy`` loses its stage term, so that every access reaches its copy
several times, was drawn again. The identity reads of the ``frame_start`` run now catch it, because the read data comes
from a repeat and its slot field is several cycles late.

The draw at ``4c27f20`` left a survivor in control logic that has since gone: the fabric side's ``core_ready_retimed``
flops without their fabric reset. It changed only accesses that met a core reset in the first cycles after a fabric
reset, where the RTL of that commit still let a held write wait out the hold. Now that the slave takes its view of
``core_ready`` as valid only from the second cycle after its synchronized reset releases, the flops' reset value is
never used, and the draw at ``c947db5`` proved the mutant equivalent.

The latest mutants checks (``signoff run signoff/NAME.toml --only lock,design,bench,mutants``, at the cluster with
``coverage`` as well, and at ``c947db5`` without ``lock``) gave these figures:

=======  ====================  ====================  ================================  ==========
Level    Mutants caught        Control mutants       Measured at                       Wall time
=======  ====================  ====================  ================================  ==========
tile     30 of 30              20 of 20              ``c46b77f``                       90 s
cluster  29 of 30              20 of 20              ``c947db5``                       229 s
=======  ====================  ====================  ================================  ==========

The cluster's miss is the ``error_first_cycle`` survivor above, and three control mutants were proved to change no
output and replaced. At ``4c27f20`` the cluster caught 29 of 30 and 19 of 20. At ``f74dea7``, before the request moved to the second data-phase cycle, the cluster caught 29 of 30 and 20
of 20. At ``10bffce``, before the W1C check, the cluster's figures were 29 of 30 and 19 of 20, the second miss being
the request dropped after one ``fclk`` cycle. In the tile draw the command set aside one mutant by its own rule, an inverted scan enable of an entry clock
gate that shows only in scan mode, and drew another in its place.

Coverage is measured with ``signoff run signoff/NAME.toml --only coverage`` over every run of the level's bench. The
cluster bench also runs the tile's modules, so they count at both levels.

=======  ===================  ===================  ================================  ==========
Level    Lines                Branches             Measured at                       Wall time
=======  ===================  ===================  ================================  ==========
tile     100% (278 of 278)    100% (119 of 119)    ``c46b77f``                       52 s
cluster  100% (433 of 433)    100% (174 of 174)    ``c947db5``                       233 s
=======  ===================  ===================  ================================  ==========

Each wall time is for the whole check on a machine that other jobs were loading, and most of it goes to Verilator's
build with coverage. Under a
lighter load and before the ``test_mode`` and ``refused_flits`` runs were added, the same checks took 68 s and 137 s.

Before the ``test_mode`` run the cluster missed one branch (99.4%), the test mode arm of the output multiplexer in
``reset_synchronizer``, because every other run holds ``test_mode`` low. The tile had no gap, and no line or branch is
left that we hold to be unreachable.

The ``refused_flits`` run was not written for coverage, since the tile was at 100% before it. A refused flit opens the
clock gate of the free entry and is written there uncounted, and no line or branch count can tell that from a flit that
is counted or written into the wrong entry. The run therefore checks the outcome at the ports. We ran it against four
edited copies of the RTL:

=====================================================  ================================================================
Edit                                                   First failure in ``refused_flits``
=====================================================  ================================================================
Write counted without the sender's ready               North holds no credit after its ready rose, where one entry
                                                       per channel is free
Write counted without the token                        West holds no BE credit after a flit without a token, where
                                                       one entry is free
Write pointer moved by a refused flit                  The queued flits leave out of order
Refused flit written into the entry after the pointer  The head of the queue is overwritten and the refused flit
                                                       leaves in its place
=====================================================  ================================================================

With its credit checks switched off, the run still catches the first two at the output, where the refused flit leaves.
Of the other runs, ``partner_reset`` catches all but the second, and ``pacing`` the second and third.

Our own scripts cover what the command does not measure:

- a scan shift simulation through every chain (``make scan-shift``, the tile only until the top's chains are stitched),
- a short four-state simulation in Icarus in which no control output is unknown after reset (``make four-state``, both
  RTL levels and the placed tile netlist),
- flat timing across the hierarchy, on paths between tiles and between the tiles and the top, and ``make
  flat-compare``, which compares it with sign-off's timing through the tile views port by port (outside the release),
- ``scripts/check_floorplan.py``, which holds the placed design and the flow's settings to the floorplan and scan
  targets (utilization, keep-outs, pin sides, reserved M6 bands, copy orientation, chains, routing layers),
- the share of SLVT cells.

Configuration port monitor
--------------------------

The second survivor above and the two of the earlier draw show only at the copies' configuration pins. A monitor that
we bind into the design, in a build of the cluster bench of our own, catches all three. ``tb/checks/cluster_copy_port_monitor_bind.sv`` binds
``cluster_copy_port_monitor`` into every ``noc_tile`` instance and ``cluster_ahb_transfer_monitor`` into
``noc_cluster``. Both connect to ports only. The first sees a copy's ``cfg_*`` pins, ``rst_n`` and ``tile_row``, and the
second sees the cluster's AHB port, ``fabric_rst_n`` and ``cluster_row``. A copy is known by its row, since copy k has
row ``cluster_row`` + k. The bench files and ``design.json`` are unchanged, so the sign-off runs never see the monitor
and the bench stays free of references into the design.

The monitor checks the rules of the Interface, section Configuration port, at every copy from the copy's first reset
on. A tile access is ``cfg_valid`` high at a ``clk`` edge at which the copy is out of reset.

=======================  ===========================================================================================
Rule                     Check
=======================  ===========================================================================================
Spacing                  At most one access every four ``clk`` cycles.
Held lines               ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` change only at the edge that raises
                         ``cfg_valid``. There is no exception for reset, because the port registers do not load in
                         reset.
One access per transfer  An AHB transfer that ends with OKAY makes exactly one access, at the copy and word that it
                         addresses, with its write flag and, for a write, the ``ahb_hwdata`` of its first data-phase
                         cycle. One that ends with ERROR makes none, unless the copy is reset after the access (a core
                         reset that meets the access). One that a fabric reset aborts makes one or none, no later than
                         20 ns after the reset. An access that answers no open transfer is an error.
Hold                     A transfer whose address phase comes after a fabric reset makes no access within 64 ``fclk``
                         edges of the release.
=======================  ===========================================================================================

``make copy-port-monitor`` runs ``scripts/run_copy_port_monitor.sh build/copy_port_monitor``, and ``make test``
includes it. The script builds the bench in Verilator from the files that ``design.json`` names, with the kit clock
gate's model and the two monitor files, and runs every ``+test`` of the bench one after the other. A run passes when
the bench prints ``BENCH PASS`` and the monitor reports eight copies, at least one access and OKAY transfer, and no
error. A missing tool or source, a failed build, a run that ends without both result lines, and a run over the bench's
25 s limit all fail the script. A second argument stands in for ``rtl/``, which is how a mutated copy is run. The whole
script takes about 100 s, of which 82 s is the build. The C++ is compiled without optimization, because the bench's
test process becomes one very large function that takes several minutes to compile at ``-O1``.

At ``c947db5`` every run passed, with these counts over the eight copies. The power-on of each run adds about two
ERROR transfers, ended before the core is ready.

===================  ========  ====  ==============================  ==============================
Run                  Accesses  OKAY  ERROR (taken before the reset)  Aborted by a fabric reset
                                                                     (taken)
===================  ========  ====  ==============================  ==============================
``workload``         521       521   2                               0
``aligned``          61        61    2                               0
``core_reset``       17        17    2                               0
``fabric_reset``     336       334   2                               4 (2)
``core_reset_ahb``   165       159   134 (6)                         0
``first_access``     145       145   9                               0
``ahb_errors``       138       138   14                              0
``stale_ack``        191       186   2                               7 (5)
``frame_start``      75        75    14                              0
``test_mode``        22        22    5                               0
``held_core_reset``  81        81    38                              0
===================  ========  ====  ==============================  ==============================

None of the 38 ERROR transfers of ``held_core_reset`` reached a copy, so the twelve held accesses made no tile access
between their address phase and their ERROR.

We ran the script on edited copies of the RTL, each with one line changed. It failed on every one, and the monitor
reported errors in the runs below.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 44

   * - Edit
     - Runs the monitor fails
     - Runs the bench fails
     - First monitor error
   * - Crossing's ``access_busy`` without its stage term
     - 10 of 10
     - 1
     - Two accesses at copy 0 two cycles apart
   * - Configuration bus ``selected`` stuck at 1
     - 10 of 10
     - 5
     - A read of copy 0 with no transfer
   * - Port registers loading on any access to their half
     - 10 of 10
     - 0
     - Copy 1's lines change with ``cfg_valid`` low
   * - Port registers loading in reset (the RTL before the present one)
     - 1 of 10
     - 0
     - Copy 2's lines change in a core reset (``core_reset_ahb``)
   * - Crossing's ``core_ready`` without the 32-cycle idle count
     - 1 of 10
     - 1
     - A write that ends with ERROR reached copy 0 with no reset after it (``core_reset_ahb``)
   * - Earlier survivor: bit 24 of the write data inverted at copies 0 to 3
     - 8 of 10
     - 0
     - Copy 0 takes 0x01000007 for a write of 0x00000007
   * - Earlier survivor: copy 5's port registers loading in every cycle
     - 10 of 10
     - 0
     - Copy 5's lines change with ``cfg_valid`` low
   * - Former survivor: fabric side request dropped after one ``fclk`` cycle (with the W1C check of ``ahb_errors``)
     - 10 of 10
     - 1
     - A repeated write at copy 0 with no transfer
   * - Fabric side ``request_start`` without ``settled`` (the hold)
     - 9 of 11
     - 3
     - Copy 0 takes a write 20 ``fclk`` edges after the power-on release (``workload``)

The ``core_reset`` and ``fabric_reset`` runs write no register of copies 0 to 3, so they miss the bit 24 edit. Only
``core_reset_ahb`` has a core reset arrive while an access sits in the half registers, so only it catches the loads in
reset.

Link reset credit timing
------------------------

``make link-reset`` runs ``scripts/run_link_reset.sh build/link_reset``, and ``make test`` includes it. The script
builds ``tb/checks/noc_tile_link_reset_check.sv`` around the tile in Verilator and checks the credit return of the
Interface, section Link protocol, at every port and on both channels. The bench plays a power-on reset of six cycles and
a tile reset of three with the senders' readies high, sender resets of three to six cycles on an idle tile, and a
sender reset of three cycles that cuts a credit return short, once after a tile reset and once after a sender reset.
We number the cycles in which both readies are high from 1 at the rise. The first owed credit must leave in cycle 2
after the tile's own reset and in cycle 3 after the sender's, with ``BUFFER_DEPTH`` credits per channel in all and
none in the cycle after the sender's ready falls. A flit in the last cycle of the tile's reset must leave its error bit
clear, and one in the first cycle after it must set the bit. That flit can't tell the partner-ready register from
the tile's own ready, which is low in the same cycle. The register's reset value shows in the first credit instead: a
copy of the RTL whose register loads in reset, and so reads high in the last reset cycle, sends it in cycle 1. Each
rise and each first credit is printed as a ``FIGURE`` line. On the RTL of ``31cc5f0`` all 56 first credits are where
the Interface puts them, and the script takes about 15 s. The patches named in the script's usage line move the first
credit by one cycle, later after the tile's own reset, earlier after both kinds of reset, and earlier through the
register above, and the script fails on each.

What is not covered
-------------------

- The endpoint bridges, the cross-link partners and the other clusters are modelled by the cluster bench. Only one
  cluster is simulated, so alignment across clusters is checked against the bench's own partners.
- The cluster bench sees only the cluster's ports. It checks the rules of the copies' configuration pins (at most one
  access every four cycles, lines that hold while ``cfg_valid`` is low, one tile access for each AHB access) only where
  they change what the ports show, for the reason given with the mutant survivors above. ``make config-review`` checks
  them at the pins on the RTL.
- Metastability is not simulated. The benches run two-state, and the synchronizers are held to their schemes
  structurally by the crossings check.
- The benches run at the package's ``BUFFER_DEPTH``. The tile bench and the reference model carry their expected
  figures for depths 4 and 5, and the tile bench was run at both. The cluster bench was run at depth 5 only.
- The scan chains are checked by shift simulation. No test patterns are generated and no fault coverage is measured.
- Unknown values are checked only by the four-state simulation after reset.
