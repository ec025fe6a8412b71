# Clock tree settings

set cts_root_buffer BUFx24_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_buffer_distance 80

# Each bank's clock buffer is sized from this list for its lead over the command registers in the
# fast corner
set sram_clock_lead 20
set sram_clock_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R}

# Repair behind the tree
set setup_margin_cts 5
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
