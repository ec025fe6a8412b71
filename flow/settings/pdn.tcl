# Power grid settings

set rail_width 0.018

# M5 straps over the rows
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3

# M5 straps over each bank, twice as dense, since each bank draws its 5 mA through its M4 stripes
set bank_m5_width 0.12
set bank_m5_pitch 2.7
set bank_m5_offset 0.3

# M8 straps; flow/floorplan.py sets their offset
set m8_width 1.0
set m8_pitch 10.8

# M9 straps, the block's supply pins
set m9_width 1.6
set m9_pitch 21.6
set m9_offset 4.0

# Via cut pitch between stacked straps, and at most eight rows of cuts from M5 to M8, so that the M6
# landing of a stack stays under M6's largest width of 0.64 um
set cut_pitch_m5_m8 {0.078 0.078}
set cut_rows_m5_m8 8
set cut_pitch_m8_m9 {0.114 0.114}
