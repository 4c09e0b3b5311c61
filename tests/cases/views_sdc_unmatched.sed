# Misspell one port and one library cell, which the netlist does not have
s/get_ports {client_req_valid}/get_ports {client_req_vaild}/
s/get_lib_cells {fakeram_256x64\/fakeram_256x64}/get_lib_cells {fakeram_256x64\/fakeram_512x64}/
