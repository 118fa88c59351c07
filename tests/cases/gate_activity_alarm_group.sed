# The gate of alarm group 20 (tributaries 160 to 167) is held open.
s/\.en(group_load\[g\]),/.en(group_load[g] || g == 20),/
