# swap
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_exclude {u_clk.* *_sync.* *.stage$*}

# stitch
set scan_chains 8
set scan_column 4.0
