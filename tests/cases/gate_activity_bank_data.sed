# The gate of the bank write data of pair 3 is held open.
s/\.en(wdata_load\[p\]),/.en(wdata_load[p] || p == 3),/
