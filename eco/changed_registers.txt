# Registers whose next state the patch changes

# error count, restarted by each sync
u_decoder.u_error_count.*
