# Final report preparation

# Give the top grid layers a resistance
# The platform leaves M8 and M9 without one, which stops the flow's own drop
# analysis. The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
