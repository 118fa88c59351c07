# power-on from a single sample of both pins low, with the same latency
s/por_n <= !(both_low \&\& low_before);/por_n <= !low_before;/
