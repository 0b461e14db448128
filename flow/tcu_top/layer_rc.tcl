# The values are the extraction rules' sheet resistance per micron of the straps' layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
