# tonatiuh_ibc release 1.3 spare cells

# Names
# Every spare is spare_<cluster>_<kind>_<index>, and a cluster's tie net spare_<cluster>_tie_low.
set spare_prefix spare

# Cluster mix, kit cell stems and their count in each cluster
# The order is the order of placement, the widest cells first.
set spare_mix {
  SDFHx1   2
  XNOR2xp5 1
  AOI22xp5 2
  OAI22xp5 2
  BUFx2    2
  INVx2    4
  NAND2xp5 4
  NOR2xp33 4
  TIEHIx1  1
  TIELOx1  1
}
set spare_kinds {
  SDFHx1   flop
  XNOR2xp5 xnor2
  AOI22xp5 aoi22
  OAI22xp5 oai22
  BUFx2    buf
  INVx2    inv
  NAND2xp5 nand2
  NOR2xp33 nor2
  TIEHIx1  tie_high
  TIELOx1  tie_low
}

# Flavours
# Clusters in the south band, among the control clock's registers, take RVT for its lower leakage, since
# ctl_clk paths have most of their 1886 ps to spare. Elsewhere they take LVT, the flavour of the core
# clock's flops.
set spare_south_band_top 20.0
set spare_south_flavor RVT
set spare_flavor LVT

# Cluster grid over the core, in um
set spare_pitch 20.0

# A second cluster stands in a grid cell that holds at least this many cells of the control units
set spare_control_units {u_axil_regs u_mbist u_search_ctl u_rec_ingress u_src_ingress u_vec_egress}
set spare_control_cells 40

# Keep-outs: the SRAM halos, each macro's box grown by the floorplan's halo
set spare_halo 2.0

# Search radius for a cluster's free sites around its centre, in um
set spare_search_radius 6.0
