# Clock tree settings

# Time clock wires as M5, whose resistance is under half of the platform's default for clock nets
set_wire_rc -clock -layer M5
