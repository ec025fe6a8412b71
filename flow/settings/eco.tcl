# ECO settings

# Names of the gates and nets that an ECO adds
set eco_prefix eco_

# Rounds of centring the new gates on what they connect to, before legalisation
set placement_rounds 6

# Hold repair on the new paths, as for the release's routing stage
set eco_hold_margin 3

# Setup repair of the new paths, as for the release's routing stage
set eco_setup_margin 10

# Buffer that taps each release net feeding a new cone, placed beside its driver
set eco_tap_buffer BUFx2_ASAP7_75t_R
