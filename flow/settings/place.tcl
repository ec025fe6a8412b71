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
