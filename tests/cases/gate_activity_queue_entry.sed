# The gate of write-queue entry 2 of pair 1 is held open. The queue takes its pair number
# as a parameter, because the queue module is the same for every pair.
/^module es_write_queue$/,/^($/s/^($/#(parameter int PAIR = 0) (/
s/\.en(entry_load\[i\]),/.en(entry_load[i] || PAIR == 1 \&\& i == 2),/
s/^\( *\)es_write_queue u_wq (/\1es_write_queue #(.PAIR(p)) u_wq (/
