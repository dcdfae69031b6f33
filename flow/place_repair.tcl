# SETUP REPAIR
# The placer leaves long nets on weak drivers, such as the burst buffer
# read selects that cross the channel (0.8 to 1.0 ns a stage on buf_1 and
# nand3b_1). Setup is repaired here with ideal clocks, so that the tree
# starts from a placement within the target.
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# SUPPLIES
# Cells added by repair join the supply nets only through global_connect.
global_connect
