# laypnr: the ECO's held route cures antennas with metal bridges alone, never with diodes or load gates
set held_route_options {-bridge_antennas}
