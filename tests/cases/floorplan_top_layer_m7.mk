# Bad setting for check-floorplan-selftest: routing allowed on M7, above the slice's top layer
export MAX_ROUTING_LAYER = M7
