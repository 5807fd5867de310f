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
same method, for a block with two clocks (``clk`` and ``fclk``). Both levels now share it in
``flow/scripts/timing_model.tcl`` (run record *Timing models of both modes from one method*):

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
(128.094 x 913.566 um on the final database), and the hand-off tile abstract to the tile master inside the cluster's final database, shape
by shape (1,397 shapes on the final database). The last one is the abstract that placed the cluster: ``make cluster-floorplan`` reads it in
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

Results on the release 1.1 build (run ``release_5``)
----------------------------------------------------

``make handoff`` ran as a step of ``make release`` on the final databases of run ``release_5``, in its clone at
commit ``7f645e9`` (run record *Run release_5*, section Chip trial, IR maps and the whole release target), with the
views of that commit's method: measured reset and strap arcs, the typical models and the ``shift`` models at SS and
FF (run record *Timing models of both modes from one method*)::

    READ CHECK PASS: 3 sessions, 0 failures, 59 s
    MODEL CHECK PASS: 5 modes and corners, 0 failures, 431 s
    make handoff: PASS, views of both levels in .../rel5/build/handoff

The read check found the three functional models and the abstract with the 5,517 ports of the netlist, every path
through the model at each corner (5,397 setup and 5,385 hold paths), and the hand-off tile abstract equal to the tile
master of the cluster's database shape by shape (1,397 shapes). The model check judged 110 items, 22 groups and checks
in each of ``func`` at SS, TT and FF and ``shift`` at SS and FF; the table gives, for each group and check, the most
that the model is kinder than flat over the five (model slack less flat slack in ps; negative is safe):

=============  =======================  ======  ===========  ==========================
Group          Check                    Most    Where        Port
=============  =======================  ======  ===========  ==========================
column         setup                    -0.93   ``func`` FF  ``col_north_in_flit[143]``
column         hold                     -0.99   ``func`` SS  ``col_south_in_flit[128]``
column         clock to output max      -0.68   ``func`` SS  ``col_north_out_flit[128]``
column         clock to output min      -0.44   ``func`` FF  ``col_south_out_flit[143]``
cross          setup                    -0.44   ``func`` TT  ``cross_out_credit[0]``
cross          hold                     -0.95   ``func`` SS  ``cross_in_flit[713]``
cross          clock to output max      -0.65   ``func`` TT  ``cross_in_credit[0]``
cross          clock to output min      -0.24   ``func`` FF  ``cross_out_flit[686]``
endpoint       setup                    -0.90   ``func`` FF  ``endpoint_in_flit[705]``
endpoint       hold                     -0.97   ``func`` SS  ``endpoint_in_valid[4]``
endpoint       clock to output max      -0.68   ``func`` SS  ``endpoint_out_flit[1108]``
endpoint       clock to output min      -0.44   ``func`` FF  ``endpoint_out_flit[1041]``
configuration  setup                    -0.92   ``func`` FF  ``ahb_hsel``
configuration  hold                     -0.80   ``func`` TT  ``ahb_hwdata[25]``
configuration  clock to output max      -0.61   ``func`` TT  ``ahb_hreadyout``
configuration  clock to output min      -0.46   ``func`` FF  ``ahb_hrdata[19]``
scan           setup                    -1.01   ``func`` FF  ``scan_in[0]``
scan           hold                     -0.93   ``func`` TT  ``scan_in[8]``
scan           clock to output max      -0.62   ``func`` TT  ``scan_out[8]``
scan           clock to output min      -0.44   ``func`` FF  ``scan_out[1]``
resets         setup                    -0.97   ``func`` FF  ``fabric_rst_n``
straps         setup                    -0.99   ``func`` FF  ``cluster_column[0]``
=============  =======================  ======  ===========  ==========================

Where a ``shift`` case ties with the ``func`` case of its corner, the table names ``func``. The resets and straps are
judged now, against the netlist's bound, and the model is never kinder there. The abstract of this build was used to
place and route a chip in ``make abstract-trial`` (run record *Abstract trial and shape check*), and the section Not
checked below describes the views of run ``release_1``.

Results on the final databases (run ``release_1``)
-------------------------------------------------

``make -j3 handoff`` ran on the final databases of run ``release_1`` (commit ``ccec709``), the tile and the cluster
that both sign-off runs passed, in a second checkout whose build folder held hard links to that run's files, so that
its rules found every stage done and built only the views::

    READ CHECK PASS: 3 sessions, 0 failures, 52 s
    MODEL CHECK PASS: 2 corners, 0 failures, 420 s
    make handoff: PASS, views of both levels in .../build/handoff

The read check found the three models and the abstract with the 5,517 ports of the netlist (the models add ``VDD``
and ``VSS``), the abstract's outline equal to the die (128.094 x 913.566 um), every path through the model at each
corner (5,397 setup and 5,385 hold paths), and the hand-off tile abstract equal to the tile master of the cluster's
database shape by shape (1,397 shapes). Its only warnings were the two kinds of the kit's Liberty in the table above.

The model check, most that the model is kinder than flat in ps (model slack less flat slack; negative is safe), with
the port where it lies:

=============  =======================  =====  ==========================  =====  ==========================
Group          Check                    SS     Port                        FF     Port
=============  =======================  =====  ==========================  =====  ==========================
column         setup                    -1.05  ``col_south_in_flit[143]``  -0.92  ``col_south_in_flit[143]``
column         hold                     -0.97  ``col_north_in_flit[128]``  -1.12  ``col_north_in_flit[8]``
column         clock to output max      -0.68  ``col_south_out_flit[20]``  -0.70  ``col_north_out_flit[17]``
column         clock to output min      -0.52  ``col_south_out_flit[10]``  -0.45  ``col_north_out_flit[100]``
cross          setup                    -0.46  ``cross_out_credit[10]``    -0.73  ``cross_out_credit[14]``
cross          hold                     -0.95  ``cross_in_flit[569]``      -1.12  ``cross_in_flit[569]``
cross          clock to output max      -0.66  ``cross_out_flit[1070]``    -0.67  ``cross_out_flit[909]``
cross          clock to output min      -0.32  ``cross_out_flit[529]``     -0.24  ``cross_out_flit[102]``
endpoint       setup                    -1.01  ``endpoint_out_credit[4]``  -0.88  ``endpoint_in_flit[995]``
endpoint       hold                     -0.98  ``endpoint_in_flit[243]``   -1.08  ``endpoint_in_flit[420]``
endpoint       clock to output max      -0.68  ``endpoint_out_flit[1054]`` -0.70  ``endpoint_out_flit[805]``
endpoint       clock to output min      -0.52  ``endpoint_out_flit[1000]`` -0.44  ``endpoint_in_credit[6]``
configuration  setup                    -1.22  ``ahb_hsel``                -0.93  ``ahb_htrans[1]``
configuration  hold                     -0.90  ``ahb_haddr[5]``            -1.02  ``ahb_hwdata[22]``
configuration  clock to output max      -0.62  ``ahb_hrdata[26]``          -0.65  ``ahb_hreadyout``
configuration  clock to output min      -0.55  ``ahb_hrdata[3]``           -0.46  ``ahb_hrdata[0]``
scan           setup                    -1.14  ``scan_in[1]``              -0.94  ``scan_in[6]``
scan           hold                     -0.97  ``scan_in[8]``              -1.11  ``scan_in[8]``
scan           clock to output max      -0.63  ``scan_out[8]``             -0.66  ``scan_out[8]``
scan           clock to output min      -0.52  ``scan_out[3]``             -0.44  ``scan_out[1]``
resets         setup, not judged        69.99  ``core_rst_n``              42.75  ``core_rst_n``
straps         setup, not judged        355.1  ``cluster_row[5]``          245.7  ``cluster_row[6]``
=============  =======================  =====  ==========================  =====  ==========================

The resets and straps are bounded only by ``set_max_delay`` without clock latency, and their model arcs are the
tool's, which count the latency in. So the model reads ``core_rst_n`` 70 ps kinder at SS than the flat view's bound
does: the chip should time the resets and straps on the netlist with the cluster's SDC, as it does scan shift, and
not through the model.

Results on the earlier databases
--------------------------------

The method was developed on copies of the final databases that stood in ``build/`` before the closure rebuild (tile
final of 15:57, cluster final of 18:12, the design of commit ``39816eb``), with the make rules of
``flow/handoff.mk`` pointed at the copies. The read check passed in 45 s there. Each model check took about 240 s.

On those databases, with the tool's models alone, the check failed on 30 items, for example::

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
6    as 4 with 1 ps on the check arcs (final databases of         -0.46   -0.90   -0.32
     run ``release_1``, judged groups)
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

The run record *Timing models of both modes from one method* later added the typical and ``shift`` models to the
check and measured arcs for the resets and straps, on the databases of run ``release_2``.

The typical models are written like the others but not compared with flat timing. There is no model for the shift
mode, so scan shift at the chip is timed on the netlist with ``noc_cluster.shift.sdc``, and the resets and straps are
timed there too (above). The flat side of the model check times each copy by the tile's model, whose own accuracy is
the tile's view check (``make view-accuracy``). The hand-off GDS and DEF are copies of the signed-off files and were
not verified again, and the abstract was read and linked but not used to place or route a chip. The cluster's
abstract blocks every layer over its outline, the tile's reserved M6 bands included, so no track over the cluster is
offered to the chip, although the cluster's own M6 wire is 1,035 um in all (sign-off of run ``release_1``), the clock
spine's branches among it. An abstract that opens the bands' free tracks is not written.
