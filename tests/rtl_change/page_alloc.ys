read_slang es_pkg.sv release.sv current.sv --top es_page_alloc_release --top es_page_alloc
proc
opt_clean
async2sync
equiv_make es_page_alloc_release es_page_alloc equiv
hierarchy -top equiv
flatten
opt_clean
equiv_simple -seq 2
equiv_induct -seq 2
tee -o status.txt equiv_status -assert
