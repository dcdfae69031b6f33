include = ["signoff/vdl2_demod.limits.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

# The final database by default; -D layout=3_place judges the placed one.
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/vdl2_demod/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vdl2_demod/base/$layout.odb"
gds = "build/flow/results/ihp-sg13g2/vdl2_demod/base/6_final.gds"

# GOALS
# Power at typical on the workload. Release 1.1 gave 49.2 mW (run L) and
# 50.3 mW (LE), most of it in the core_clk tree.
[[goal]]
figure = "power_mw"
max = 44.0

# MACROS
# The flow uses the PDK's views of all four SRAMs. The platform's Liberty of
# the 512x64 and 64x64 macros gives max_capacitance in farads.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_smp_if.wr_gray*", "u_smp_if.rd_gray*", "u_smp_if.rd_bin[3]"]
reason = "sample FIFO Gray pointers, one bit changes per step and the bits arrive within half a core period; synthesis merges the top Gray bit of the read pointer with its binary twin rd_bin[3]"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_if.wr_stopped", "u_smp_if.wr_ready", "u_smp_if.rd_stopped", "u_smp_if.rd_ready"]
reason = "sample FIFO reset status of each side, levels through two-flop synchronizers; a side clears its pointer only after it has seen the other side report stopped, and restarts only after it has seen it report ready, so a bit seen one cycle late only delays a step"

[[crossing]]
scheme = "qualified"
from = ["u_smp_if.*entry*"]
reason = "sample FIFO words, written before the Gray write pointer that announces them and held until read"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.*req*", "u_reg_bank.*ack*"]
reason = "APB four-phase handshake, request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.bus_write", "u_apb_if.bus_addr*", "u_apb_if.bus_wdata*", "u_reg_bank.read_data*"]
reason = "APB request fields and read data, held stable while the request or acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_hold.*", "u_apb_rst_sync.*"]
reason = "reset-status synchronizers, which reset to the in-reset value"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own domain's reset synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word addressed, so the byte address bits are not decoded"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"
