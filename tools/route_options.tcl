# Options that the place-and-route tool adds to OpenROAD's detailed_route, for the ECO's routing stage

# Nets whose wires stay as they are: the router routes them first and makes them give way last, so that the
# routes of the other nets go around them
proc kept_wires_options {nets} {
    return [list -first_nets $nets]
}
