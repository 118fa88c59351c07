# the clock mux reset at power-on edge 4, with the data path reset, as in release 3.1
s/por_n <= !(power_on_d1 \&\& (on_now || !power_on_d2));/por_n <= !on_now;/
