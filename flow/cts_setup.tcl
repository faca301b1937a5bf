# clock wires are estimated on the layer they are routed on, not at the platform's default
set_wire_rc -clock -layer M5
