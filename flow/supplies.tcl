# Cells added by repair join the supply nets only through global_connect.
global_connect
