# a power-on that resets the clock mux but not the data path, as in release 3.1
s/es_pending <= !es_released || !es_por_released;/es_pending <= !es_released;/
