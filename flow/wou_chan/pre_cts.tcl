# CLOCK WIRES
# The tree routes on M4 and M5; the platform's clock estimate is far above M5's resistance
set_wire_rc -clock -layer M5
