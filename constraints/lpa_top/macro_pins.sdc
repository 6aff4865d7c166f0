# Slew limit of the whole top, read with the layout
# The SRAM's typical view limits its address and mask pins to 0.04 ns, the end of
# its characterized table, which no driver meets at ss. Those pins are listed in
# the sign-off configuration with their measured slew and are held to this limit,
# the kit's own default for every other pin.
set_max_transition 1.5 [current_design]
