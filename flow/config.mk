# DESIGN
export DESIGN_NAME     = vdl2_demod
export DESIGN_NICKNAME = vdl2_demod
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func.sdc

# The flow times scan_en as a plain input (see constraints/func.sdc), so that
# its net is buffered and the shift paths get hold repair.
export FLOW_TEST_FREE = 1

# ORFS clears SDC_FILE after synthesis, so the clock hook reads the
# constraints again under this name.
export FLOW_SDC_FILE = $(SDC_FILE)

export PLATFORM_TCL = $(PROJECT_ROOT)/flow/setup.tcl

# MACROS
# Every SRAM view comes from the PDK. The platform's Liberty for the 512x64
# and 64x64 macros gives max_capacitance as 6.4e-14 in a pF library, which
# stops repair (RSZ-0169), and the 512x32 and 512x16 exist only in the PDK.
SRAM_PDK   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_VIEWS = $(foreach size,512x64 512x32 512x16 64x64,$(SRAM_PDK)/%/RM_IHPSG13_1P_$(size)_c2_bm_bist)

export ADDITIONAL_LEFS      = $(addsuffix .lef,$(subst %,lef,$(SRAM_VIEWS)))
export ADDITIONAL_GDS       = $(addsuffix .gds,$(subst %,gds,$(SRAM_VIEWS)))
export ADDITIONAL_TYP_LIBS  = $(addsuffix _typ_1p20V_25C.lib,$(subst %,lib,$(SRAM_VIEWS)))
export ADDITIONAL_SLOW_LIBS = $(addsuffix _slow_1p08V_125C.lib,$(subst %,lib,$(SRAM_VIEWS)))
export ADDITIONAL_FAST_LIBS = $(addsuffix _fast_1p32V_m55C.lib,$(subst %,lib,$(SRAM_VIEWS)))
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# CORNERS
# Repair sees the slow and the fast corner at once, as sign-off does.
export CORNERS = slow fast

# SYNTHESIS
# The area script maps for delay on this kit and met timing where the speed
# script missed it. ABC's buffers are stripped at the floorplan and repair
# buffers afresh.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# Registers stay where the RTL puts them, so that the netlist can be
# compared with the RTL register by register (the rtl check of run A):
# - no flip-flop is merged into a memory read port. Yosys turns constant
#   case tables (the CORDIC's arctangent, the FFT's twiddles) into ROMs and
#   moved their address registers (u_demod_dp.iter, u_pfb_fft.twiddle_2)
#   behind the table, so that cz and operand_w differed from the RTL;
# - state machines keep their encoding. Recoded one-hot, the APB slave's
#   DONE state merged with its ready register, and apb_pready differed.
export SYNTH_ARGS = -nofsm -nordff

# Booth multipliers. The worst path of the first routed run was the
# channelizer's 14 x 16 product (7.6 ns of an 8.7 ns cycle); alone, Booth
# mapping took that multiplier from 6.3 to 6.0 ns and 23% less area.
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# The frozen design is built with the full library, so the cells that the
# kit update bans stay usable here and are counted after every synthesis
# (make banned). The clock trees use drives of 8 or less.

# FLOORPLAN
# The core outline is fixed in flow/setup.tcl. ORFS needs a first outline
# to start from, which flow/floorplan.tcl replaces.
export CORE_UTILIZATION   = 40
export CORE_ASPECT_RATIO  = 0.625
export CORE_MARGIN        = 10

# The final database is held to 50%. The floorplan check grows the placed
# cells by the share that the tree, hold repair and the route repairs added
# in run M3 (1,254,930 um2 placed, 1,350,496 um2 final, x 1.08) to judge the
# final utilization.
export CORE_TARGET_UTILIZATION = 50
export TREE_GROWTH             = 1.08

# The metal revision's tie cells are marked before the floorplan removes
# dead logic and repairs ties (flow/metal_rev.tcl). The spare clusters are
# placed with the power grid, once the rows are cut (flow/spares.tcl).
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/metal_rev.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS     = $(PROJECT_ROOT)/flow/pins.tcl
export PDN_TCL            = $(PROJECT_ROOT)/flow/pdn.tcl

# The macros are placed by query in flow/floorplan.tcl. Their halos become
# placement blockages there, so the placer's own halo is zero.
export MACRO_PLACE_HALO = 0 0

# PLACEMENT
# Below the platform's 0.65, which leaves room in the channel for the tree
# and hold buffers.
export PLACE_DENSITY = 0.60

# The registers next to the ports are placed by flow/port_place.tcl in bands
# beside their pins and held FIRM through global placement, then released
# so that repair can resize them and detailed placement legalize them.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/port_place.tcl
export POST_GLOBAL_PLACE_TCL        = $(PROJECT_ROOT)/flow/port_release.tcl

# Chains are stitched by location once the cells have first positions.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl

# CLOCK TREE
# The trees are built by flow/clock_tree.tcl in place of the flow's CTS
# step, which then repairs timing with the port budgets of the built tree.
# A hold margin of 30 ps covers the difference to sign-off's extraction.
export HOLD_SLACK_MARGIN = 0.03

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The platform's tracks miss the cell grid; these follow it on Metal1 to
# Metal5. Global-route capacity is taken off Metal2 and Metal3, where the
# pins crowd, so that detailed routing converges.
export MAKE_TRACKS   = $(PROJECT_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl

# Antennas are repaired once global routing is done, with a 30% margin on
# the ratio so that detailed routing's own detours stay under the limit
# (flow/antenna.tcl). Two more rounds after detailed routing catch the rest.
export SKIP_ANTENNA_REPAIR          = 1
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_ROOT)/flow/antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Plain fill only, because the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
