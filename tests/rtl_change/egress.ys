read_slang es_pkg.sv release.sv current.sv --top es_egress_release --top es_egress
proc
opt_clean
async2sync
miter -equiv -flatten -make_outputs es_egress_release es_egress miter
hierarchy -top miter
flatten
opt
tee -o status.txt sat -verify -tempinduct -prove trigger 0 -set-at 1 in_rst 1 -seq 1 -maxsteps 12 -set-init-undef -set-def-inputs miter
