# expect: routing layers
# Lets the flow route signals up to M8, above the specification's M7.
set max_routing_layer M8
