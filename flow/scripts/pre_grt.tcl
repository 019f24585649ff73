# Before global routing

# Lower the platform's 25% layer adjustment, which left three overflows on M2 and M6 in the slice's central band
# at 38% total usage (runs record 010)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
