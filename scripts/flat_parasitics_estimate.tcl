# Placement estimate of the top's parasitics, written as SPEF for the flat run

read_db $::env(FLAT_TOP_DATABASE)
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
source $::env(FLAT_RC)

estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
write_verilog $::env(FLAT_TOP_NETLIST)
