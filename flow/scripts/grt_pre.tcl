# Slew margin of the repair after global route
set ::env(SLEW_MARGIN) 20
