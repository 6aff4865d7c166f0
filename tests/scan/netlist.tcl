# Netlist of a stitched database for the shift simulation, without the cells that have no logic
read_db $::env(SCAN_DB)
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* \
  sky130_ef_sc_hd__decap_* sky130_fd_sc_hd__diode_*} $::env(SCAN_NETLIST)
