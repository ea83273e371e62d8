# Pins that release 1.2's first ECO route found without an access point
# (DRT-1231), on nets that the ECO left alone
u_sensor.u_deskew.history\[480\]$_DFF_P_/SI
u_sensor.u_window.word_index\[4\]$_SDFFE_PP0P_/D
