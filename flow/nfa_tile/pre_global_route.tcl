# Global routing keeps more of M2 free than the platform's 0.25 on every layer.
# In nfa_tile_route_2, M2 carried 51% of its capacity against 6% on M5, and the
# detailed router's markers were mostly M2 end-of-line keep-outs and shorts
# (3,702 and 1,180 of 11,605 after its first pass), which took 1 h 58 min to
# clear. Less M2 and M3 for the global route moves wires up to M4 and M5.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.25
