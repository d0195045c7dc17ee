# Join unit of the 16-tile block: routing

# Global route
# The response inputs read up to 14.5 ps short of setup on the global routes,
# which the repairs on the routed and extracted wires recover (+9.2 ps after
# the ECO of the first run with the tiles' own clock tree).
set route_setup_floor -20
