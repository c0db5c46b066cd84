export DESIGN_NAME = tarn_lane
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# routing one layer too high
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
