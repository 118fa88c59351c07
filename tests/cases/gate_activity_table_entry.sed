# The gate of tributary table entry 200 is held open.
s/\.en(entry_load\[t\]),/.en(entry_load[t] || t == 200),/
