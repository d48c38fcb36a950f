# clock wires are estimated on M5, where the trunk runs, instead of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5
