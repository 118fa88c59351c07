# The forwarded beat is taken on a bank read valid in place of a hit.
s/take_forward\[c\] <= bank_hit && forward_any;/take_forward[c] <= bank_valid \&\& forward_any;/
# The prefetch slots take the pop's value without a pop and the other way round.
s/pf_slot\[p\]\[i\] <= pop\[p\] ? slot_pop\[p\]\[i\] : slot_stay\[p\]\[i\];/pf_slot[p][i] <= pop[p] ? slot_stay[p][i] : slot_pop[p][i];/
