# MACRO KEEP-OUT
# Rows are cut 20 um around each RAM, which keeps cells off the RAM edges without closing the channels.
set keep_out $::env(MACRO_KEEP_OUT)
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out
