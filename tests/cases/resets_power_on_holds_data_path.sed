# the data path held in reset until the mux reset of a power-on ends
s/^    es_pending <= !es_released;$/    es_pending <= !es_released || !por_n;/
