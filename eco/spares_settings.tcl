# tonatiuh_ibc release 1.3 spare cells

# Names
# Every spare is spare_<cluster>_<kind>_<index>, and a cluster's tie nets spare_<cluster>_tie_low and _tie_high.
set spare_prefix spare

# Cluster mix, kit cell stems and their count in each cluster
# The order is the order of placement, the widest cells first.
set spare_mix {
  SDFHx1   1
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

# Tie-offs
# Inputs of these cells tie high, every other spare input ties low, since that state leaks least in the kit's
# SS Liberty, LVT and RVT alike (NOR2xp33 1.53 against 2.34, BUFx2 11.1 against 14.7 in its leakage units).
# The flop ties low in every pin, its clock included.
set spare_tie_high_stems {NOR2xp33 BUFx2}

# Flavours
# Clusters in the south band, among the control clock's registers, take RVT for its lower leakage, since
# ctl_clk paths have most of their 1886 ps to spare. Elsewhere they take LVT, the flavour of the core
# clock's flops.
set spare_south_band_top 20.0
set spare_south_flavor RVT
set spare_flavor LVT

# Cluster grid over the core, in um
set spare_pitch 24.0

# A second cluster stands in a grid cell that holds at least this many cells of the control units
set spare_control_units {u_axil_regs u_mbist u_search_ctl u_rec_ingress u_src_ingress u_vec_egress}
set spare_control_cells 40

# Keep-outs: the SRAM halos, each macro's box grown by the floorplan's halo
set spare_halo 2.0

# Search radius for a cluster's free sites around its centre, in um
set spare_search_radius 6.0

# Largest distance from a placed standard cell to its nearest cluster centre, in um
# Cells in the narrow macro channels, where no cluster fits beside them, have a bound of their own.
set spare_distance_max 17.0
set spare_channel_distance_max 19.0
