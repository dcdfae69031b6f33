# PLAN
# Macro instances in the flat netlist and the numbers of the floorplan plan,
# shared by the hooks, which ORFS sources inside procedures.
set ::plan_north_strip {u_dl/u_macro u_bb0/u_macro u_bb1/u_macro}
set ::plan_south_strip {u_coef/u_macro u_bb2/u_macro u_bb3/u_macro}
set ::plan_channel_macro u_fft/u_macro

set ::plan_strip_gap     20.0
set ::plan_channel_halo  40.0
set ::plan_fft_west      40.0
set ::plan_aspect        1.6
set ::plan_core_margin   10.0
