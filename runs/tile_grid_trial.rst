Tile: power grid trial for the IR drop
======================================

The tile's full sign-off gives 0.597% of static drop on VDD and 0.570% on VSS at the workload power, against its
0.3% share. On a copy of the routed tile, the grid was rebuilt in variants and analysed with OpenROAD's
``analyze_power_grid``, fed over the M6 pins with sign-off's own instance power. That analysis gives the sign-off's
4.18 mV and 3.99 mV exactly on the committed grid.

Cause
-----

The worst cells are clock buffers of crossbar output 0 in the top two rows. The last reserved M6 band covers y = 97.90
to 99.82 um, and the last M6 pair lies at 95.65 to 96.32 um, so those rows are fed over 4.5 um of 0.12 um M5. Along
that path, on the committed grid (mV)::

    segment             VDD    VSS
    V5, M6 to M5        0.16   0.16
    M5 strap            1.97   2.32
    V4, V3, V2          0.94   0.89
    M1 and M2 rails     1.12   0.62
    total               4.18   3.99

Each M2 to M5 stack is about 20 ohm and a rail meets one every 5.4 um, and the rails are 28 ohm/um, so a cluster of
clock buffers on one rail loses about 1 mV even beside a strap.

Trial
-----

The trial grid adds an M6 pair in the strip between the last band and the north core edge (defined before the gap
pairs, or pdngen moves it past the edge), two M6 pairs in every gap instead of one, 0.216 um M5 straps instead of
0.12 um, and a minimum-width M3 pair halfway between the M5 pairs, joined to the rails only. The floorplan check then
needs M3 among the grid layers. The new lines of ``pdn.tcl`` and the tile's settings (``STRAP_M5_WIDTH = 0.216``,
``STRAP_M6_PAIRS = 2``)::

    # Tile power grid: M1 and M2 rails, M3 and M5 straps, M6 straps between the reserved bands
    set m5_pitch $::env(STRAP_M5_PITCH)
    set m5_offset 0.3
    add_pdn_stripe -grid tile -layer M5 -width $::env(STRAP_M5_WIDTH) -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
    
    # M3 straps
    # A minimum-width pair halfway between the M5 pairs joins the rails of neighbouring rows, so that a cluster of clock
    # buffers on one rail also draws on the via stacks of the rows around it. The pair has no via of its own to M5.
    add_pdn_stripe -grid tile -layer M3 -width 0.018 -spacing 0.018 -pitch $m5_pitch \
        -offset [expr {$m5_offset + $m5_pitch / 2}]
    set core_top [[$block getCoreArea] yMax]
    
    # M6 pairs at the core edges
    # Where the strip between the outermost band and the core edge can hold a pair, one is placed in it. Rows there are
    # otherwise fed over several um of M5 from the straps beyond the band. These pairs are defined before the gap pairs,
    # because pdngen otherwise moves the north pair up by one strap and spacing, past the core edge.
    foreach {low high} [list $core_bottom [lindex $bands 0 0] [lindex $bands end 1] $core_top] {
        set room [expr {($high - $low) / double($dbu)}]
        if {$room < 2 * $strap + $spacing + 2 * 0.072} {
            continue
        }
        set offset [expr {(($low + $high) / 2.0 - $core_bottom) / $dbu - ($strap + $spacing) / 2}]
        puts [format "M6 edge pair at %.3f um above the core" $offset]
        add_pdn_stripe -grid tile -layer M6 -width $strap -spacing $spacing -pitch $period -offset $offset \
            -number_of_straps 1
    }
    
    # M6 pairs in the gaps
    # STRAP_M6_PAIRS VSS and VDD pairs share each gap between two reserved bands evenly, and repeat with the bands'
    # period. pdngen takes the offset at the centre of the first strap.
    set gap_bottom [lindex $bands 1 1]
    set gap_top [lindex $bands 2 0]
    set gap [expr {($gap_top - $gap_bottom) / double($dbu)}]
    set pairs $::env(STRAP_M6_PAIRS)
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set centre [expr {($gap_bottom - $core_bottom) / double($dbu) + (2 * $pair + 1) * $gap / (2 * $pairs)}]
        set offset [expr {fmod($centre - ($strap + $spacing) / 2, $period)}]
        puts [format "M6 straps every %.3f um from %.3f um above the core" $period $offset]
        add_pdn_stripe -grid tile -layer M6 -width $strap -spacing $spacing -pitch $period -offset $offset
    }
    add_pdn_connect -grid tile -layers {M2 M3}
    export STRAP_M5_WIDTH = 0.216
    export STRAP_M6_PAIRS = 2

The tile was built with it from synthesis in a separate work tree of commit ``2fc2941`` (``make tile-handoff``), and
signed off there with ``--only ir,slack``:

======================  ===================  ===================
Figure                  Committed grid       Trial grid
======================  ===================  ===================
IR drop, VDD            0.597% (4.18 mV)     0.187% (1.31 mV)
IR drop, VSS            0.570% (3.99 mV)     0.193% (1.35 mV)
Global route, setup     -4.3 ps              -7.0 ps
Detailed route          47.6 min, 0          47.2 min, 0
Setup at sign-off       -2.9 ps              -1.1 ps
Hold at sign-off        +0.02 ps             -8.7 ps
Cells after the ECO     33,143               33,147
======================  ===================  ===================

The grid meets the IR share with a third to spare, and routed clean in the same time. The new hold miss is one scan
path, ``scan_in[4]`` into ``g_input[2].u_input.u_be.request[2]`` (SI), at SS, TT and FF in both modes: the chain now
starts on a request register, whose clock comes late through its own buffer, and the ECO's hold pass only mends paths
launched by a flop. The scan order should start a chain on an early flop, or the ECO should slow the port's buffers.

Second trial: extra hold on the scan inputs
------------------------------------------

The hold repair of the tile flow (``repair_hold`` in ``tile_backend.tcl``) then got 10 ps more hold on the scan
inputs, in the flow alone, by a lower minimum input delay ahead of the repair::

    proc repair_hold {} {
        # The scan inputs feed the first flop of each chain, which can be a late-clocked request register. They get
        # 10 ps more hold here, in the flow alone, since the ECO's swaps only mend paths that a flop launches.
        set_input_delay {*}$::core -min -10 [get_ports scan_in*]
        ...

The floorplan check (``scripts/check_floorplan.py``) also takes M3 among the grid layers. The work tree rebuilt the
tile from its clock tree (``make tile-handoff tile-final tile-gds``), and its full sign-off,
``signoff run signoff/noc_tile.toml`` with the tile's rows taken out of the pending list, ended::

    SIGNOFF PASS noc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

======================  ===================  ===================
Figure                  Committed grid       Second trial
======================  ===================  ===================
IR drop, VDD and VSS    0.597%, 0.570%       0.186%, 0.191%
Setup at sign-off       -2.9 ps              +0.57 ps
Hold at sign-off        +0.02 ps             +0.006 ps
Detailed route          47.6 min, 0          46.6 min, 0
Cells, cell area        33,143, 5,897.7 um2  33,205, 5,902.0 um2
Power at the workload   19.38 mW             19.44 mW
======================  ===================  ===================

The ECO made 2 cells SLVT for setup and 50 launching flops RVT for hold.

Not done
--------

Neither trial is in the flow yet, since the cluster of this pass was built and signed off on the committed tile.
Adopting the grid changes the tile's abstract (35 M6 pin shapes per net instead of 17), so the cluster must then be
built and signed off again, and the own checks run again. The trials' databases were built in a work tree outside
the repository and are not kept.
