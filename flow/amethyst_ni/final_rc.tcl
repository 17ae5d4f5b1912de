# M8 and M9 resistance

# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis of a
# grid that reaches them. These are the values of the kit's extraction rules (ohm/um).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
