# Written by flow/ihp/spare_buffer_list.tcl (make metal-eco-list) from the release layout.
# A buffer of two spare inverters of spare_cross_08, inserted between u_loop.ip_partial\[13\] and its load u_loop._11519_/A.
# The group is the unused one nearest the die centre. The load is the nearest input of a combinational
# cell whose net has one driving cell, two or more loads and 2.0 ns of setup slack at its driver.

# NEW NETS
net eco_spare_buffer_inner
net eco_spare_buffer_out

# PIN FROM TO
move spare_cross_08_0/A spare_cross_08_0_low u_loop.ip_partial\[13\]
move spare_cross_08_0/Y - eco_spare_buffer_inner
move spare_cross_08_1/A spare_cross_08_1_low eco_spare_buffer_inner
move spare_cross_08_1/Y - eco_spare_buffer_out
move u_loop._11519_/A u_loop.ip_partial\[13\] eco_spare_buffer_out
