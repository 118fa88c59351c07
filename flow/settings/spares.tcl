# spare cells
# One cluster holds the gates that a metal fix usually needs. The kit has no
# 2:1 mux cell, so AO22 with a spare inverter on the select stands in for one.
set spare_flavor L
set spare_mix {
  INVx2 3
  BUFx2 2
  NAND2x1 2
  NOR2x1 2
  AOI21x1 1
  OAI21x1 1
  AOI22x1 1
  OAI22x1 1
  AO22x1 2
  DFFHQNx1 1
}
set spare_tie TIELOx1

# cluster sites
# Clusters stand on a grid of bins clear of the macros. The densest bins get
# theirs first, and the rest are spread by distance over bins that hold logic,
# so that no cluster waits in an empty corner.
set spare_clusters 36
set spare_dense_clusters 8
set spare_bin 10.0
set spare_min_density 0.25
set spare_macro_halo 2.0
set spare_edge_margin 4.0
set spare_dense_spacing 25.0
