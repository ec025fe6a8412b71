# Registers whose next state the patch changes or adds

# insert engine's decisions and the duplicates flag
u_decoder.decision_seen
u_decoder.decision_unique_seen
u_decoder.duplicates_seen

# status packet bit 3, now the flag
u_decoder.status_data[3]
