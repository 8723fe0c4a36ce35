# flow settings that let signals route up to M9
export SCE_CORE_WIDTH = 243.324
export SCE_CORE_HEIGHT = 163.080
export SCE_CHANNEL = 8.0
export SCE_KEEPOUT_WIDTH = 0.20
export SCE_KEEPOUT_HEIGHT = 0.30
export MAX_ROUTING_LAYER = M9
export IO_PLACER_H = M4
export IO_PLACER_V = M5
