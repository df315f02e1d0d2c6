# Netlist of a database

source flow/views.tcl
source scripts/check_common.tcl

run_check NETLIST {
    set db [input_file DB]
    read_db $db
    set netlist [output_file NETLIST]
    write_verilog $netlist
    pass "$netlist written from $db"
}
