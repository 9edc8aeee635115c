# Signals routed on TopMetal1, and eleven scan chains asked of a database that has ten.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SCAN_CHAIN_COUNT = 11
