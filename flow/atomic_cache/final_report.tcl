# Final report settings

# Give the power layers a resistance
# The platform sets none for M8 and M9, which stops the report's grid analysis (PSM-0021). The
# values are those of the kit's extraction rules, in kilohms per micron.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
