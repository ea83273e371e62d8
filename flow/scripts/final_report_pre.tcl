# M8 and M9 resistance in ohm per square, from the platform's extraction rules
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.0E-10
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.0E-10
