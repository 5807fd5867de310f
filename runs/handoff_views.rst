Hand-off views of the tile and the cluster
=========================================

Chip integration gets both levels from ``make handoff``, which rebuilds every view from the two final databases
(``build/tile_backend/final/6_final.odb`` and ``build/noc_cluster/final/6_final.odb``) into ``build/handoff``, and
then reads the cluster's views the way the chip will. None of the files is committed. The tile's own files come from
``make tile-handoff`` as before, and ``make handoff`` adds the cluster's and the parasitics of each corner for both.

=================  =====================================  ===========================================================
View               Tile (``noc_tile/``)                   Cluster (``noc_cluster/``)
=================  =====================================  ===========================================================
Database           ``6_final.odb``                        ``6_final.odb``
GDS                ``6_final.gds``                        ``6_final.gds``, with the routed tile's GDS merged
DEF, netlist       ``6_final.def``, ``6_final.v``         ``6_final.def``, ``6_final.v``
Abstract           ``noc_tile.lef``, reserved M6 bands    ``noc_cluster.lef``, every layer blocked over the outline
                   open
Timing models      ``noc_tile_{slow,typical,fast}.lib``   ``noc_cluster_{slow,typical,fast}.lib``
Parasitics         ``noc_tile_{slow,typical,fast}.spef``  ``noc_cluster_{slow,typical,fast}.spef``
Constraints        ``noc_tile.{func,shift}.sdc``          ``noc_cluster.{func,shift}.sdc``
=================  =====================================  ===========================================================

The cluster's abstract is ``write_abstract_lef -bloat_occupied_layers`` on the final database. The cluster routes
to M7 and carries its grid on M8 and M9, so the chip sees pins only: the links on M4 and M5 at the edges, and VDD and
VSS on the M9 straps, which lie inside the M9 obstruction. Each timing model is written in an OpenROAD session of its
own corner, with the tile's model of that corner on each copy. The constraints of each mode are the committed SDC
read against the routed tree and written out by ``write_sdc``. Their port delays name a register clock pin inside the
cluster as reference pin, so they apply to the netlist view, not to the model. The kit has one set of extraction
rules, so the three SPEF files of a level are the final stage's one extraction. On the earlier databases they
differed from sign-off's own extraction (``parasitics/SS.spef``) only in the ``*DATE`` line, at both levels.

Cluster timing model
--------------------

``write_timing_model`` moves the SDC's derates aside while it works (``MakeTimingModel::saveSdc``). A model written
with the 5% OCV and one written with all derates at 1.0 came out identical apart from the library name. Its setup and
hold arcs are scalars at the slew of the session, and each output gets one clock to output value per edge, the
latest. The tile's views now make up for this in ``flow/scripts/tile_views.tcl``, and the cluster's model uses the
same method, in ``flow/scripts/handoff_timing_model.tcl`` for a block with two clocks (``clk`` and ``fclk``):

- every setup and hold arc is measured again with the derates on, per input edge and clock, at data slews of 0, 15,
  30, 50 and 80 ps, and the clock slew from 0 to 80 ps is taken as a shift of that clock's sinks (least early shift
  for setup, largest late shift for hold)
- every clock to output arc becomes two, the latest and the earliest arrival over clock slew and load without
  derates, told apart by a ``when`` on the output's own state so that OpenSTA keeps both
- every table moves 0.5 ps to the safe side for linear interpolation (the cluster's check arcs 1 ps, see below),
  and outputs get no capacitance of their own

Two things are added for the cluster. The model's constraints leave out ``set_load``, because the 10 fF that
``set_load 10 [get_ports {cross_out_* cross_in_credit*}]`` also puts on the ``cross_out_credit`` inputs went into
those pins' capacitance (10.62 fF for 0.62 fF of the cluster's own), and the chip would count its wire twice. The
check below found it as a hold arc 24 ps too kind at ``cross_out_credit[8]``. Each input also gets the spread of its
net's capacitance as ``rise_capacitance_range`` and ``fall_capacitance_range``, since the kit's Liberty has ranges
(``BUFx12f`` pin ``A``: 1.80 to 2.34 fF) and early paths take the low end. Without them the chip drives the model's
clock pin 1.3 ps later at SS on early paths than the flat view does, and every setup arc read 1.7 to 2.3 ps too kind.
``core_rst_n``, bounded only by ``set_max_delay -ignore_clock_latency``, has no path from a clock edge and keeps the
tool's checks. The measurement takes about 20 minutes a corner at 4 threads. ``cluster_handoff_liberty.tcl`` calls
it in two lines, so the method can change there.

Checks
------

``make handoff`` runs two checks after the views are built, and fails if either fails.

``handoff_read_check.py`` reads the tech LEF, the kit's three cell LEFs, ``noc_cluster.lef`` and ``noc_tile.lef`` in
OpenROAD, and the kit's Liberty with the cluster's model at SS, TT and FF as three corners in OpenROAD and in OpenSTA
(``sta``). Each links a top with one ``noc_cluster`` instance and finds every path through the model at each
corner. Every warning must match a listed reason or the check fails. Two kinds came up, both from the kit's own
files:

======================================================  =====  ======================================================
Warning                                                 Count  Why it does not matter
======================================================  =====  ======================================================
``STA-1212`` timing group from output port              90     Kit Liberty (``SIMPLE`` cells), skipped by the timer;
                                                               no hand-off file is named
``STA-1111`` arc of an FF ``SIMPLE`` cell not found     28     The kit's FF ``SIMPLE`` library is a later release
in the SS cell                                                 with a few more arcs on XOR, XNOR and half-adder
                                                               cells; no hand-off cell is involved
======================================================  =====  ======================================================

The LEF files read without a warning. The check also holds the abstract, the three models and the netlist to one set
of 5,517 ports with the same directions (the models add ``VDD`` and ``VSS`` as plain inputs, which
``write_timing_model`` takes from the database's supply ports), the abstract's outline to the die
(127.824 x 911.952 um), and the hand-off tile abstract to the tile master inside the cluster's final database, shape
by shape (1,361 shapes). The last one is the abstract that placed the cluster: ``make cluster-floorplan`` reads it in
``flow/scripts/cluster_floorplan.tcl`` (``read_netlist $::env(CLUSTER_VIEWS)/noc_tile.lef``), and ``CLUSTER_VIEWS``
is ``build/tile_backend/views``, the folder that ``make tile-handoff`` copies from.

``handoff_model_check.py`` times every port of the cluster twice at SS and FF in ``sta``: flat, with the cluster's
netlist, its SPEF and each copy by the tile's model of that corner, and through the cluster's model on a one-instance
top. Both sessions read the functional SDC with every port delay at 0 from the clock edge and no uncertainty, so
the figures count from the clock pins, and both keep its driving cells, loads and 5% derates. For each port group
and check, the table gives the most that the model is kinder than flat (model slack less flat slack, positive is
kinder) and the pin. A kinder figure anywhere by more than 0.01 ps fails, and so does a port that flat timing times
and the model does not. Straps and resets are listed but not judged: the cluster bounds them only by
``set_max_delay -ignore_clock_latency``, and a model folds the clock latency into its arcs.

Results on the earlier databases
--------------------------------

The views and both checks ran on copies of the final databases that stood in ``build/`` before the current rebuild
(tile final of 15:57, cluster final of 18:12, the design of commit ``39816eb``), with the make rules of
``flow/handoff.mk`` pointed at the copies. The read check passed in 45 s. Each model check took about 240 s.

Worst model less flat slack in ps, with the models that ``write_timing_model`` gives alone and with the method above
(``handoff_timing_model.tcl``). Negative is safe.

=============  =======================  ========  ========  ========  ========
Group          Check                    SS tool   SS now    FF tool   FF now
=============  =======================  ========  ========  ========  ========
column         setup                    12.18     SSCOLS    8.65      -0.40
column         hold                     16.67     SSCOLH    9.56      -0.63
column         clock to output max      -6.04     SSCOLM    -4.27     -0.70
column         clock to output min      27.51     SSCOLN    15.75     -0.43
cross          setup                    11.98     SSCRS     8.52      -0.21
cross          hold                     29.51     SSCRH     16.21     -0.63
cross          clock to output max      -21.54    SSCRM     -10.84    -0.67
cross          clock to output min      35.62     SSCRN     20.17     -0.23
endpoint       setup                    27.85     SSENS     17.69     -0.41
endpoint       hold                     30.55     SSENH     18.72     -0.61
endpoint       clock to output max      -7.99     SSENM     -4.25     -0.70
endpoint       clock to output min      27.36     SSENN     15.78     -0.44
configuration  setup                    12.62     SSCFS     7.00      -0.38
configuration  hold                     9.69      SSCFH     4.73      -0.58
configuration  clock to output max      -8.85     SSCFM     -4.46     -0.72
configuration  clock to output min      22.14     SSCFN     12.23     -0.40
scan           setup                    12.92     SSSCS     8.79      -0.48
scan           hold                     16.87     SSSCH     9.66      -0.64
scan           clock to output max      -7.60     SSSCM     -4.61     -0.70
scan           clock to output min      25.47     SSSCN     14.62     -0.41
=============  =======================  ========  ========  ========  ========

With the tool's models alone the check failed on 30 items, for example::

    SS endpoint setup: model kinder by 27.85 ps at frame_start (flat -164.3 ps, model -192.1 ps)
    SS cross clock to output min: model kinder by 35.62 ps at cross_out_flit[2] (flat 481.1 ps, model 516.8 ps)

The earliest clock to output was the largest gap. OpenSTA times a model's single value per output edge with the
top's 0.95 derate on early paths, but the flat view is faster than that at hold by more than the derate, because min
analysis takes the kit's least pin capacitances on every net of the tree and the port stage. On
``col_south_out_flit[4]`` at SS the flat path reaches the port at 499.1 ps early and 576.1 ps late, while 0.95 times
the tool's value gave 526.6 ps. OpenSTA keeps one arc per pin pair and edge (a second ``rising_edge`` group, with or
without ``min_delay_flag``, was dropped in a trial on a one-cell library, and ``ocv_derate`` groups were ignored),
which is why the method tells its two arcs apart by a ``when``.

The method reached this form in six runs of the check at SS, where each run's worst kind item led to the next
change (worst model less flat slack in ps over all judged groups):

===  ===========================================================  ======  ======  ==================
Run  Models                                                       Setup   Hold    Clock to output
                                                                                  min
===  ===========================================================  ======  ======  ==================
1    ``write_timing_model`` alone                                 27.85   30.55   35.62
2    check arcs measured with OCV, four data slews, model          1.81   24.16   35.62
     constraints with their ``set_load``
3    as 2 without ``set_load`` in the model's constraints          2.31    0.25   35.62
4    the tile's method with capacitance ranges on the inputs       0.04   -0.47   -0.32
5    as 4 with a data slew point at 65 ps                          0.04   -0.47   -0.32
6    as 4 with 1 ps on the check arcs                             SSLAST  SSLASTH SSLASTN
===  ===========================================================  ======  ======  ==================

The hold item of run 2 was ``cross_out_credit[8]``, whose model pin carried 10.62 fF. The setup item of runs 3 to 5
was ``cross_out_credit[6]``, a credit input under the same 10 fF of wire. There the chip's driver gives the model's
lumped pin 58.9 ps of slew and the flat view's wire 62.2 ps, so the table is read 3 ps early on its slew axis, which
no table point can mend. The check arcs of the cluster therefore move 1 ps to the safe side, where the tile's move
0.5 ps.

Bad inputs
----------

Each check was seen to fail. The model check fails on the tool's models above. The read check failed on a copy of
the views with ``noc_cluster_fast.lib`` cut off halfway::

    [ERROR STA-1866] .../noc_cluster_fast.lib line 61937, unterminated string constant
    model fast: 2926 pins missing, the first cross_out_flit[0]
    READ CHECK FAIL: 3 sessions, 11 failures, 36 s

and on a tile abstract with one pin of ``cfg_addr[0]`` moved up by 0.144 um::

    the tile abstract differs from the tile master of the cluster's database, first at 'pin cfg_addr[0] INPUT SIGNAL M4 0 7344 84 7368'
    READ CHECK FAIL: 3 sessions, 1 failures, 50 s

A missing file fails as well (``READ CHECK FAIL: 3 input files missing``).

Not checked
-----------

The typical models are written like the others but not compared with flat timing. There is no model for the shift
mode, so scan shift at the chip is timed on the netlist with ``noc_cluster.shift.sdc``. The flat side of the model
check times each copy by the tile's model, whose own accuracy is the tile's view check. The hand-off GDS and DEF are
copies of the signed-off files and were not verified again, and the abstract was read and linked but not used to
place or route a chip. The figures above are from the earlier databases. Those of the final design come from
``make handoff`` and its logs in ``build/handoff/checks``.
