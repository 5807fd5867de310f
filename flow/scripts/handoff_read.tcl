# The hand-off views as the chip reads them, in OpenROAD or in OpenSTA, or the tile master of the cluster's database

source [file dirname [info script]]/check_facts.tcl
set openroad [expr {[info commands read_lef] ne ""}]

# Outline, pins and obstructions of a master, one shape a line
proc write_master {name file} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    set out [open $file w]
    puts $out "size [$master getWidth] [$master getHeight]"
    foreach mterm [$master getMTerms] {
        set pin "[$mterm getName] [$mterm getIoType] [$mterm getSigType]"
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                puts $out "pin $pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    foreach box [$master getObstructions] {
        puts $out "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    close $out
    fact master $name [llength [$master getMTerms]]
}

run_check {
    if {[info exists ::env(READ_ODB)]} {
        read_db $::env(READ_ODB)
        set die [[ord::get_db_block] getDieArea]
        fact die [$die dx] [$die dy]
    } else {
        if {$openroad} {
            foreach lef $::env(READ_LEFS) {
                read_lef $lef
            }
        }

        # Every corner, each with the kit's libraries and the cluster's model of that corner
        define_corners {*}$::env(READ_CORNERS)
        foreach corner $::env(READ_CORNERS) {
            foreach lib $::env(READ_LIBS_$corner) {
                read_liberty -corner $corner $lib
            }
        }
        read_verilog $::env(READ_NETLIST)
        link_design $::env(READ_TOP)
        fact instances [llength [get_cells *]]

        # Every arc of the model once, from and to ports at the clock edges
        create_clock -name clk -period 833 [get_ports clk]
        create_clock -name fclk -period 2500 [get_ports fclk]
        set_propagated_clock [all_clocks]
        set_clock_groups -asynchronous -group clk -group fclk
        set_input_delay 0 -clock clk [all_inputs -no_clocks]
        set_output_delay 0 -clock clk [all_outputs]
        foreach corner $::env(READ_CORNERS) {
            foreach side {max min} {
                set ends [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
                              -endpoint_path_count 1]
                fact paths $corner $side [llength $ends]
            }
        }
    }
    if {$openroad} {
        foreach name $::env(READ_MASTERS) {
            write_master $name $::env(READ_OUT)/$name.master
        }
    }
}
