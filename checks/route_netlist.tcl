# Netlist of a level's final DEF for the routed proof, without the cells that have no logic

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
foreach lef $::env(EQUIV_BLOCK_LEFS) {
  read_lef $lef
}

read_def $::env(EQUIV_DEF)

write_verilog -remove_cells {
  sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*
  sky130_fd_sc_hd__diode_*
} $::env(EQUIV_NETLIST)
