# Placement settings

# Cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.72
set east_arm_density 35
set cell_pad_sites 1

# Arm read registers, fixed at the inner end of each spine before placement: the bit index orders them, and
# each flop keeps a gap to the next for the chain's last gates and the buffers toward the corner
set read_register_pattern {^u_xbar\.g_arm\\?\[(\d+)\\?\]\.u_chain\.rd_data\\?\[(\d+)\\?\]}
set read_register_length 16.0
set read_register_gap_sites 10

# Placed timing
set setup_margin 0.0
set max_repair_buffer_share 0.10

# Scan chains, each within one region; regions are taken in this order of chain index
set scan_chains 16
set scan_regions {north corner east}

# Spare cell clusters, a fixed mix each, sized from release 1.1's ECO (doc/layout.rst, Spare cells)
set spare_cluster_mix {
  flop  SDFHx1_ASAP7_75t_R  6
  inv   INVx2_ASAP7_75t_R   12
  buf   BUFx2_ASAP7_75t_R   10
  and2  AND2x2_ASAP7_75t_R  6
  and3  AND3x1_ASAP7_75t_R  2
  or2   OR2x2_ASAP7_75t_R   4
  or3   OR3x1_ASAP7_75t_R   2
  oa211 OA211x2_ASAP7_75t_R 3
  ao331 AO331x1_ASAP7_75t_R 3
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_ties 3

# Clusters are chosen to cover every flop within this radius, which leaves 10 um of the 40 um target for the
# flops that timing-driven placement and the tree stage move afterwards
set spare_cover_radius 30.0
set spare_grid 4.0
