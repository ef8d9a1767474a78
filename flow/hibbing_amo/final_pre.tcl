# M8 and M9 take the extraction rules' resistance, since the platform gives them none.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
