# Port timing of the block from its netlist view

source $::env(SETTINGS)/setup.tcl
source flow/checks.tcl
source scripts/check_common.tcl
source scripts/readback_common.tcl

run_check READBACK_PORTS {
    set corner $::env(CORNER)
    set netlist [input_file NETLIST]
    set spef [input_file SPEF]
    set sdc [input_file SDC]

    read_corner $corner
    read_verilog $netlist
    link_design $::env(BLOCK)
    read_spef $spef
    puts "readback_ports: read $netlist with $spef at $corner"

    # Time the ports from the clock pins, as the Liberty model does
    # Without a built tree the port delays count from the clock ports
    # and not from the mean arrival, which the model cannot hold.
    set ::clock_tree_built 0
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    set count [write_port_slacks [output_file SLACKS]]
    pass "$count ports timed at $corner into $::env(SLACKS)"
}
