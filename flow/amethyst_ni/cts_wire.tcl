# Clock wires priced as M5

# The platform prices clock wires at about 51 ohm/um, but the trunks to the far tiles run on M5
# at 19, so the stock value would make the tree builder add stages that the routed tree does not need.
set_wire_rc -clock -layer M5
