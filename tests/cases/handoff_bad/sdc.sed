# ==========================================================================
# sdc.sed : fault for the flat read of the hand-off SDC
# ==========================================================================
# ev_data[0] is named as a port that the netlist does not have.
s/\[get_ports {ev_data\[0\]}\]/[get_ports {ev_data_0}]/
