# power-on from a single sample of both pins low, with the same latency
s/assign on_now = both_low \&\& low_before;/assign on_now = low_before;/
