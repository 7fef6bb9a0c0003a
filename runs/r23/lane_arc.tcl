# Record R23: the routed lane alone, timed with its views' constraints, on the arc from test_clk
# to ebs_up_fault at the corners of the view's table. Run from the project's root with the layout
# tool and the flow's variables, as flow/views.tcl runs (make's run_layout): LEVEL=rtmr_lane,
# IN_DB=build/flow/rtmr_lane/final.odb, SDC=build/flow/rtmr_lane/views/views.sdc, and the slow
# corner's LIBS and the lane's LEFS.
source $::env(FLOW)/open.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(IN_DB)].spef
foreach slew {0 40} {
    set_input_transition $slew [get_ports test_clk]
    foreach load {0.1839 5.76} {
        set_load $load [get_ports ebs_up_fault]
        puts "=== slew $slew load $load"
        report_checks -unconstrained -path_delay max -to [get_ports ebs_up_fault] -format full_clock_expanded \
            -digits 2 -fields {slew cap}
    }
}
