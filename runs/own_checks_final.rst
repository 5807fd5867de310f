Own checks on the final files of both levels
============================================

The project's own checks ran on the routed tile and the cluster of ``cluster_routed_tile`` (commit ``2fc2941``),
with the netlists and parasitics that the two full sign-off runs wrote::

    make scan-shift four-state copy-ir
    make flat-timing layout-figures

=====================  ========  ==========================================================================
Check                  Result    Figures
=====================  ========  ==========================================================================
scan-shift             PASS      tile: 8 chains, 8,664 scan flops, 137 s; cluster: 9 chains, 72,490 scan
                                 flops, 64 lockup latches, 9,348 shift cycles, 740 s
four-state             PASS      both RTL levels, the tile netlist and the cluster netlist with tile
                                 netlists, 225 s
layout-figures         PASS      31 figures; SLVT 12.8% of the tile's cells, 8.9% of the top's, 12.6% of
                                 all; tile clock pins 6.2 ps apart at SS, 5.5 ps at FF
copy-ir                FAIL      worst copy 14.11 mV in all (limit 21 mV); tile part 5.46 mV on VDD and
                                 5.23 mV on VSS (share 2.625 mV); top cells 22.16 mV on VSS
flat-timing            FAIL      func SS setup -38.8 ps at 32 endpoints; func FF hold -2.2 ps at 41
                                 endpoints; every loaded net annotated in all four sessions
=====================  ========  ==========================================================================

Flat timing
-----------

The flat view reads each copy's netlist and SPEF beside the top's, so it times paths from the top's registers to the
flops inside a copy without the tile's timing model::

    mode   corner check  clock     WNS ps       TNS ps  failing
    func   SS     setup  clk        -38.8       -554.9       32
    func   FF     hold   clk         -2.2        -38.5       41

The setup misses all run from the configuration bus registers of the top into the slot tables' read registers of
copies 3, 4 and 7::

    worst setup -38.8 ps from g_config_bus[0].u_config_bus.cfg_addr[0]$_DFFE_PP_/QN
        to u_tile_3/u_slot_table.read_q[11]$_DFFE_PP_/D

On that path the address reaches the copy's pin 241 ps after its register's clock, through a chain of long-wire
buffers, and spends 555 ps inside the copy (port buffer, a 57-load repeater and seven gates). The tile's slow
model gives ``cfg_addr[0]`` a setup arc of 343 ps, while the flat path needs about 424 ps from the pin. The model
was written without the 5% OCV derate that sign-off puts on cell and net delays, and sign-off does not derate a
macro's setup arcs, so timing through the model was about 80 ps too kind here. The hold misses are inputs of the
cluster straight into the copies' staging registers (``endpoint_in_flit``, ``cross_in_flit``), 2.2 ps short at FF.

Per-copy IR drop
----------------

=====  ============  ============  ==============  ==============
Copy   VDD total     VSS total     VDD top part    VSS top part
       (mV)          (mV)          (mV)            (mV)
=====  ============  ============  ==============  ==============
0      13.42         12.97         10.25           8.57
1      14.11         12.65         10.07           7.78
2      13.53         12.56         9.51            8.07
3      13.94         11.92         9.16            8.68
4      13.70         12.38         8.87            8.54
5      13.20         13.45         9.51            8.68
6      12.95         12.26         10.00           7.98
7      12.45         12.50         10.02           8.29
=====  ============  ============  ==============  ==============

The drop is at 1.25 times the workload power (246.6 mW in all), fed at the 186 VDD and 184 VSS bump points. Every
copy is within the 21 mV total, but the tile's own part (5.46 mV on VDD) is twice its 0.3% share, as the tile's
sign-off also says.

The top's own cells reach 22.16 mV on VSS (15.02 mV on VDD), in a field of long-wire repeaters of the west strip at
x = 12 to 14 um, y = 300 to 310 um (``wire6668``, ``wire5873`` and about 90 more, 5 uW each). The M7 straps repeat
every 10.8 um, so in the 16 um west strip VDD has a strap at 13.5 um but the nearest VSS strap is at 8.1 um, and
that current runs 4 to 6 um along the rails. The signoff ir check of the cluster, at the workload power itself,
passes.

Not checked
-----------

The hold and setup misses of the flat view are not seen by the sign-off run of the cluster, which times the copies
by their models. Both own failures stand in ``signoff/pending`` under the project's own keys.

The cluster was then built again with a denser M7 grid and new margins (``cluster_grid_margins``), and the own
checks ran again on its files. That record gives the later figures.
