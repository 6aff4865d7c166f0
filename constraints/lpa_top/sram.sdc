# SRAM macro delays
# The macro has a typical view only, so its arcs are scaled by how much slower
# or faster the kit's cells are at the other corners. We took the ratio of
# sky130_fd_sc_hd__dfxtp_1 clock-to-output delays (0.1 ns clock slew, 10 fF,
# mean of rise and fall) between the ss_100C_1v60, tt_025C_1v80 and
# ff_n40C_1v95 Liberty files, because a clocked read resembles a flop more
# than an inverter: 0.678 / 0.354 = 1.91 slow and 0.231 / 0.354 = 0.65 fast
# (an FO4 inverter chain gives 1.74 and 0.69). Each ratio also carries the 5%
# variation that the rest of the design gets, so late 1.91 x 1.05 = 2.01 and
# early 0.65 x 0.95 = 0.62. The other side of each corner keeps 10%. With no
# corner named, as in synthesis and the layout flow, both extremes apply.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set sram_late 2.01
set sram_early 0.62
if {[info exists ::SIGNOFF_ROLE]} {
  switch -- $::SIGNOFF_ROLE {
    slow {set sram_early 0.90}
    fast {set sram_late 1.10}
    default {
      set sram_late 1.10
      set sram_early 0.90
    }
  }
}
set_timing_derate -late $sram_late -cell_delay $sram_cells
set_timing_derate -early $sram_early -cell_delay $sram_cells
set_timing_derate -late $sram_late -cell_check $sram_cells
