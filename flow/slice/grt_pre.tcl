# Layer adjustments for global routing
# In slice-route-1, M2 and M3 carried 186 of the 269 mm of wire and most of the 14,264 markers
# of the first detailed-route round (4,806 end-of-line keep-outs on M2 alone), while M4 to M6
# stood at 9 to 12% of their capacity at global route. Less M2 and M3 for the global router
# moves longer connections up and leaves those layers to pin access.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.15
