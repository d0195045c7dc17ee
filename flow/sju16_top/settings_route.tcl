# Join unit of the 16-tile block: routing

# Global route
# The first pass at four tiles routes in full however far setup misses on the
# global routes, so that sign-off reads the whole layout.
set route_setup_floor -100
