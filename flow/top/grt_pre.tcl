# Track reserve of the global router
# The platform holds back a quarter of every layer's tracks. Along each slice
# edge the wires that reach the slice's pins then wanted about 19 vertical
# tracks in a column that kept 16, and 30 rounds of rerouting left 207
# overflows. The router itself asked for 16%, so every layer keeps 15%.
set_global_routing_layer_adjustment M2-M7 0.15
