export MAX_ROUTING_LAYER = TopMetal1
export SRAM_KEEP_OUT = 2
