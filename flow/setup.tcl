# PLAN
# Numbers of the floorplan plan, shared by the hooks and the floorplan check.
# ORFS sources this file inside a procedure, hence the '::'.
set ::plan_strip_gap     20.0
set ::plan_channel_halo  40.0
set ::plan_fft_west      40.0
set ::plan_aspect        1.6
set ::plan_core_margin   10.0
set ::plan_core_width  2642.88
set ::plan_core_height 1651.86
