# Flow settings for the hand-made floorplan cases
export MACRO_PLACE_HALO = 2 2
export MACRO_PLACE_CHANNEL = 3 3
export MAX_ROUTING_LAYER = M7
