# Clock tree settings

# SLVT buffers, which take about a third off the insertion delay at the slow corner; they are about
# 2% of the cells
set cts_root_buffer BUFx24_ASAP7_75t_SL
# The smaller sizes serve the leaves. With BUFx12 as the smallest, 1,097 of the 1,319 tree buffers were BUFx12
# leaves, and the tree drew 12.1 of the standard cells' 43.3 mW at the workload.
set cts_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_cluster_size 32
set cts_cluster_diameter 50
set cts_buffer_distance 80

# Let the tree builder size the clock gates for their branches. The RTL's gates are ICGx1, which took 40 to
# 50 ps at the slow corner to drive the buffer behind them, so the gated branches ran later than the tree
# builder's own balance, and the other branches were padded to meet them.
set cts_gate_cells {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}

# Bound the skew among the registers, since the tree builder otherwise spends skew on timing. The banks'
# lead of about 20 ps at the slow corner comes on top of it, against 60 ps over registers and banks.
set cts_max_skew 30

# Each bank's clock buffer is sized from this list for its lead over the command registers in the
# fast corner. The LVT sizes are there because, behind sized clock gates, the gated branch is too fast for
# the RVT buffers to lead it by much.
set sram_clock_lead 14

# The lead at the slow corner, over the latest of the bank's command registers, is held to 20 ps, since it adds to
# the registers' own skew against the 60 ps over registers and banks; a buffer aimed at the fast corner alone led
# banks 18 and 19 by 32 ps at SS, and the skew came to 60.9 ps.
set sram_clock_lead_slow_max 20
set sram_clock_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Repair behind the tree
set setup_margin_cts 5
set hold_margin 0
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
