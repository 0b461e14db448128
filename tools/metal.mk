# METAL-ONLY ROUTE
# The router cures antennas by a change of layer alone, since a metal-only change can add
# no diode or repeater.
METAL_ROUTE_ARGS = -bridge_antennas
