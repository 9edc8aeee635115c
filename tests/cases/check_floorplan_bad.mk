# Signals routed on TopMetal1, and ten scan chains asked of a database that has none.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SCAN_CHAIN_COUNT = 10
