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
# SS Liberty, LVT and RVT alike (LVT NOR2xp33 1,528 against 2,338 pW, BUFx2 11,123 against 14,661 pW).
# The flop ties low in every pin: its clock low keeps it off every tree, though it leaks about a sixth more.
set spare_tie_high_stems {NOR2xp33 BUFx2}

# Flavour
# Every spare is LVT, the flavour of the design's flops. The south band holds core_clk registers of sig_gen
# beside the ctl_clk registers of axil_regs, so a fix there may sit on either clock.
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
