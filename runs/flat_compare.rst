Flat timing against sign-off on the cross-link inputs
=====================================================

Flat timing of ``release_8`` reads +7.35 ps of setup at SS from ``cross_in_flit[275]`` into copy 1, where the
cluster's sign-off run reads +10.13 ps on the same input (2.78 ps apart; 1.0 ps in ``release_5``, not analysed).
``make flat-compare`` (``scripts/flat_compare.py``, ``flow/scripts/flat_compare.tcl``) times the worst setup path at SS
and the worst hold path at FF from one input port twice: flat, with every copy's netlist and SPEF linked in as flat
timing does (``flow/scripts/flat_load.tcl``), and as sign-off times it, with the top's database and SPEF and the tile
views that ``signoff/noc_cluster.toml`` names, read in the order of sign-off's own session. It splits each path into
four parts whose differences add up to the difference of the two slacks:

- reference: the clock latency of the register that the port's input delay counts from. The functional SDC chooses
  the register nearest the mean clock arrival at the registers (``at_mean_arrival``);
- to driver: from the port to the output of the top's last cell before the copy;
- copy: from that output to the copy's register, less the capture clock from the top's last clock cell, with the
  setup or hold time and the uncertainty;
- capture: the capture clock from its edge to the top's last clock cell before the copy.

Runs
----

All on ``release_8``'s sign-off folders (``build/signoff/noc_tile``, ``build/signoff/noc_cluster``) and the tile views
in ``build/tile_backend/views``, four sessions each (flat in ``sta`` with 4 threads, the views in ``openroad`` with 2):

- ``flat_compare_1``: ``make flat-compare`` at ``b8a885f`` (``cross_in_flit[275]``, the input of sign-off's worst
  setup, +10.13 ps at ``func`` SS), 270 s;
- ``flat_compare_2``: the same with ``PORT='cross_in_flit[137]'``, the input of sign-off's worst hold (+5.19 ps at
  FF), 288 s;
- ``flat_compare_3``: ``make flat-compare PORT=all`` at ``2d19ccc``, every port, 1,818 s;
- ``flat_compare_4``: ``make flat-compare PORT='cross_in_flit[143]'`` at ``2d19ccc``, the input where ``flat_compare_3``
  found the views kindest, 264 s.

The slack columns give flat less views, so a positive figure is a part where flat timing is kinder than sign-off.

``flat_compare_1``, ``cross_in_flit[275]`` into ``u_tile_1`` (driver ``eco_hold_1511705``, clock cell
``clk_spine_8``)::

    setup at SS                  flat      views   slack, flat less views
      reference               413.088    409.117                   -3.971
      to driver                76.528     78.053                    1.525
      copy part               102.709    102.564                   -0.145
      capture                 186.678    186.867                   -0.189
      slack                     7.353     10.133                   -2.780

    hold at FF                   flat      views   slack, flat less views
      reference               244.375    243.404                    0.971
      to driver                30.463     32.418                   -1.955
      copy part              -111.152   -111.575                    0.423
      capture                 148.183    148.201                    0.018
      slack                    15.503     16.047                   -0.544

``flat_compare_2``, ``cross_in_flit[137]`` into ``u_tile_0`` (driver ``input566``, clock cell ``clk_spine_7``)::

    setup at SS                  flat      views   slack, flat less views
      reference               413.088    409.117                   -3.971
      to driver                44.665     44.670                    0.005
      copy part               110.397    110.786                    0.389
      capture                 188.366    188.570                   -0.204
      slack                    33.216     36.997                   -3.781

    hold at FF                   flat      views   slack, flat less views
      reference               244.375    243.404                    0.971
      to driver                19.962     20.070                   -0.108
      copy part              -108.789   -109.253                    0.464
      capture                 149.015    149.028                    0.013
      slack                     6.533      5.193                    1.340

``flat_compare_4``, ``cross_in_flit[143]`` into ``u_tile_0`` (driver ``input573``, clock cell ``clk_spine_7``)::

    setup at SS                  flat      views   slack, flat less views
      reference               413.088    409.117                   -3.971
      to driver                49.069     54.183                    5.114
      copy part                88.600     86.931                   -1.669
      capture                 188.366    188.570                   -0.204
      slack                    50.609     51.339                   -0.730

    hold at FF                   flat      views   slack, flat less views
      reference               244.375    243.404                    0.971
      to driver                17.485     22.243                   -4.758
      copy part              -107.068   -108.258                    1.190
      capture                 149.015    149.028                    0.013
      slack                     5.777      8.360                   -2.583

The views' slacks of ``cross_in_flit[275]`` and ``cross_in_flit[137]`` are sign-off's own (+10.13 ps and +5.19 ps in
``runs/signoff.csv``), so the views' session reproduces sign-off's timing of these paths. The summaries are in
``build/flat_compare_N/flat_compare/summary.txt``, with each session's path report beside it.

Reference register
------------------

Sign-off times the copies as macros, which the choice leaves out, so the mean runs over the top's registers: the
register chosen for ``clk`` is ``g_config_bus[1].u_config_bus.half_wdata[9]`` at SS and ``u_north_register.data_out[89]``
at FF. In the flat session every copy's registers count too, and the chosen registers lie in the copies
(``u_tile_5/g_input[3].u_input.u_gt.g_entry[0].flit_q[98]`` at SS, ``u_tile_3/u_slot_table.g_output[1].entry_q[50]`` at
FF). The mean clock arrival, early and late halved, is 384.03 ps flat against 382.04 ps in sign-off's session at SS, and
262.56 ps against 261.32 ps at FF; the registers nearest to them launch 3.97 ps apart at SS (late) and 0.97 ps apart at
FF (early). Flat timing therefore starts every ``clk`` input budget 3.97 ps later at SS and 0.97 ps later at FF than
sign-off does. This is the whole of the setup difference and more: from sign-off's registers, flat timing reads +11.34 ps
on ``cross_in_flit[275]`` (``flat_compare_3``), where it reads +7.35 ps from its own.

Top driver and copy
-------------------

Without the reference, sign-off reads 1.19 ps less setup than flat on ``cross_in_flit[275]``, 0.19 ps less on
``cross_in_flit[137]`` and 3.24 ps less on ``cross_in_flit[143]``. At hold it reads 0.37 ps less than
flat on ``cross_in_flit[137]``, but 1.52 ps more on ``cross_in_flit[275]`` and 3.55 ps more on
``cross_in_flit[143]``. The cause is the top's last cell, which drives the copy's pin. In sign-off's session the top's
parasitics end at the pin, where the view's pin capacitance sits lumped. Flat, the copy's half of the net follows with
its resistance, so the driver sees less of it: the driver's delay is shorter and the wire on into the copy longer.
``input573`` drives 13.0 fF into ``cross_in_flit[143]``'s copy pin (12.8 fF flat) and takes 21.4 ps at FF in sign-off's
session against 16.6 ps flat, where the wire to the copy's input buffer adds 11.6 ps (2.7 ps to the pin in sign-off's
session). ``eco_hold_1511705`` on ``cross_in_flit[275]`` takes 45.5 ps at SS against 44.0 ps. The view's arc from the
pin takes part of the difference back (1.19 ps and 0.42 ps of hold), not all of it. ``make view-accuracy`` compares the
views with the flat tile from the copies' pins at the top's slews, so the top's driver is outside what it measures.

Every port
----------

``flat_compare_3`` times every port in both sessions, and the flat session counts the port budgets from the registers
of sign-off's session (its SDC, ``pinned_setup.sdc`` and ``pinned_hold.sdc`` beside the summary, still calls
``at_mean_arrival`` first and sets the answer aside). A port's figure is the worst of its timed paths; ports without
one are left out. Views kinder is the views' slack less the flat slack, so positive figures are where sign-off reads
more slack than flat timing::

    check     group          ports  kinder >0.01  most kind  port                     least kind
    setup SS  configuration     89             0      0.000  ahb_haddr[0]                  0.000
    setup SS  straps            11             0      0.000  cluster_column[0]             0.000
    setup SS  column           592             0      0.001  col_north_out_flit[66]       -4.756
    setup SS  resets             2             0      0.000  core_rst_n                    0.000
    setup SS  cross           2368             2      0.042  cross_in_flit[276]           -4.925
    setup SS  endpoint        2409             9      0.303  frame_start                  -3.694
    setup SS  scan              18             1      0.028  scan_in[1]                   -0.141
    hold FF   configuration     89             0      0.000  ahb_haddr[0]                  0.000
    hold FF   column           592           162      2.997  col_south_out_credit[0]      -0.231
    hold FF   resets             1             0      0.000  fabric_rst_n                  0.000
    hold FF   cross           2368           656      3.685  cross_in_flit[143]           -0.336
    hold FF   endpoint        2409          1060      2.901  endpoint_in_flit[272]        -0.184
    hold FF   scan              18             8      0.016  scan_out[4]                  -0.120

No port is timed in one session only. At hold, 220 inputs read more in sign-off than flat by more than 0.01 ps, 101
by more than 1 ps and 52 by more than 2 ps; 1,666 outputs read more by 0.05 ps at most. At setup 12 inputs read more,
by 0.30 ps at most (``frame_start``). Counted from sign-off's registers, the worst flat hold at a port is +3.07 ps
(``cross_in_flit[431]``, +6.64 ps in sign-off's session), where sign-off's worst is +5.19 ps (``cross_in_flit[137]``,
+5.43 ps flat); the worst flat setup is +11.34 ps (``cross_in_flit[275]``), where sign-off's is +10.13 ps on the same
input.

OpenSTA's slack property of a port gives a figure also where no path is timed (-1176 ps on the unused
``ahb_haddr[16]``, in both sessions), so the script takes each port's timed paths instead.

Reading the parasitics
----------------------

Flat timing reads the SPEF files, then the SDC, then the SPEF files again (``flow/scripts/flat_load.tcl``). The SDC's
``at_mean_arrival`` updates the timing between the two reads. A flat session in which the SDC named the registers
without calling it, run by hand on the same files, counted the copies' wire capacitance twice: 4.93 fF at the output of
``u_tile_0/input3420`` at FF instead of 3.17 fF (1.76 fF of wire in the tile's SPEF and the pins), and -8.05 ps of hold
on ``cross_in_flit[137]``. Flat timing and ``make flat-compare`` therefore keep the call; ``flat_load.tcl`` depends on
it, and no check of its own guards that.

Open
----

- At the cluster's inputs into the copies sign-off reads up to 3.69 ps more hold at FF than flat timing counted from
  the same register (``cross_in_flit[143]``), from the top's driver into the copy's lumped pin capacitance. The views
  pass ``make view-accuracy`` at the tile's pins; nothing in the views or the sign-off run covers the driver. The worst
  flat hold at a port is +3.07 ps, so no input misses, but the margin is 2.1 ps less than sign-off's +5.19 ps.
- Flat timing counts its port budgets from a register of its own choosing (3.97 ps later at SS and 0.97 ps later at FF
  than sign-off's), so its figures at the cluster's ports are not sign-off's less the views' error.
- Flat timing's double SPEF read relies on the timing update inside the SDC (above).
- ``release_5``'s 1.0 ps between flat timing and sign-off was not analysed.
