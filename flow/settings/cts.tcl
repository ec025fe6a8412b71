# Clock tree settings

# SLVT buffers, which take about a third off the insertion delay at the slow corner; they are about
# 2% of the cells
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_cluster_size 32
set cts_cluster_diameter 50
set cts_buffer_distance 80

# Each bank's clock buffer is sized from this list for its lead over the command registers in the
# fast corner
set sram_clock_lead 14
set sram_clock_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R}

# Repair behind the tree
set setup_margin_cts 5
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
