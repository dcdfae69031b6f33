# SETTINGS
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

WORK   ?= build/flow
STAMPS := $(WORK)/stamps
RESULT := $(WORK)/results/ihp-sg13g2/vdl2_demod/base
LOGS   := $(WORK)/logs/ihp-sg13g2/vdl2_demod/base

DESIGN_JSON ?= design.json
RTL_FILES   ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))


# TOOLS
OPENROAD := $(shell command -v openroad)
YOSYS    := $(shell command -v yosys)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(WORK)) \
	PROJECT_ROOT=$(CURDIR) \
	RTL_FILES="$(RTL_FILES)" \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS) \
	FLOW_HOME=$(FLOW_HOME)

# STAGE HASHES
# A stage is redone when the content of its inputs changes. Dates are no
# guide, because the checkout is laid anew while build/ survives, so ORFS is
# driven only through its do- targets, which skip its own date checks.
hash = $(shell cat $(1) | sha256sum | cut -c1-16)

TOOLS_ID       := $(shell (openroad -version; yosys -V) 2>/dev/null | sha256sum | cut -c1-16)
SYNTH_INPUTS   := $(RTL_FILES) constraints/func.sdc flow/config.mk scripts/banned_cells.py
SYNTH_HASH     := $(call hash,$(SYNTH_INPUTS))$(TOOLS_ID)
FLOOR_INPUTS   := flow/config.mk flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl flow/make_tracks.tcl flow/metal_rev.tcl flow/spares.tcl
FLOOR_HASH     := $(shell echo $(SYNTH_HASH) $(call hash,$(FLOOR_INPUTS)) | sha256sum | cut -c1-16)
PLACE_INPUTS   := flow/port_trace.tcl flow/port_place.tcl flow/port_release.tcl flow/scan_stitch.tcl flow/place_repair.tcl
PLACE_HASH     := $(shell echo $(FLOOR_HASH) $(call hash,$(PLACE_INPUTS)) | sha256sum | cut -c1-16)

CTS_INPUTS     := flow/clock_tree.tcl flow/fastroute.tcl
CTS_HASH       := $(shell echo $(PLACE_HASH) $(call hash,$(CTS_INPUTS)) | sha256sum | cut -c1-16)
GRT_INPUTS     := flow/fastroute.tcl flow/antenna.tcl flow/macro_diodes.tcl
GRT_HASH       := $(shell echo $(CTS_HASH) $(call hash,$(GRT_INPUTS)) | sha256sum | cut -c1-16)
ROUTE_HASH     := $(shell echo $(GRT_HASH) | sha256sum | cut -c1-16)
REPAIR_INPUTS  := flow/route_repair.tcl flow/kept_wires.tcl flow/merge_spef.py flow/macro_diode_repair.tcl
REPAIR_HASH    := $(shell echo $(ROUTE_HASH) $(call hash,$(REPAIR_INPUTS)) | sha256sum | cut -c1-16)
RETIME_INPUTS  := flow/route_retime.tcl flow/kept_wires.tcl
RETIME_HASH    := $(shell echo $(REPAIR_HASH) $(call hash,$(RETIME_INPUTS)) | sha256sum | cut -c1-16)
FINISH_HASH    := $(shell echo $(RETIME_HASH) | sha256sum | cut -c1-16)

SYNTH_STAMP := $(STAMPS)/synth-$(SYNTH_HASH)
FLOOR_STAMP := $(STAMPS)/floorplan-$(FLOOR_HASH)
PLACE_STAMP := $(STAMPS)/place-$(PLACE_HASH)
CTS_STAMP   := $(STAMPS)/cts-$(CTS_HASH)
GRT_STAMP   := $(STAMPS)/grt-$(GRT_HASH)
ROUTE_STAMP := $(STAMPS)/route-$(ROUTE_HASH)
REPAIR_STAMP := $(STAMPS)/repair-$(REPAIR_HASH)
RETIME_STAMP := $(STAMPS)/retime-$(RETIME_HASH)
FINISH_STAMP := $(STAMPS)/finish-$(FINISH_HASH)
LATER_STAMPS = $(STAMPS)/cts-* $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/repair-* $(STAMPS)/retime-* $(STAMPS)/finish-*

PLACED_ODB := $(RESULT)/3_place.odb

.PHONY: synth floorplan place cts grt route repair retime finish handoff signoff own-checks antenna-strict antenna-strict-test check-abstract power-breakdown ci-flow check-flow check-floorplan banned signoff-early place-image clean-flow xcheck model bench

synth: $(SYNTH_STAMP)
floorplan: $(FLOOR_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
repair: $(REPAIR_STAMP)
retime: $(RETIME_STAMP)
finish: $(FINISH_STAMP)

# STAGES
$(SYNTH_STAMP):
	@mkdir -p $(STAMPS)
	rm -f $(STAMPS)/synth-* $(STAMPS)/floorplan-* $(STAMPS)/place-* $(LATER_STAMPS)
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth do-synth-report
	python3 scripts/banned_cells.py $(RESULT)/1_2_yosys.v --budget 600 | tee $(WORK)/banned.txt
	touch $@

$(FLOOR_STAMP): | $(SYNTH_STAMP)
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/place-* $(LATER_STAMPS)
	$(ORFS) do-floorplan
	touch $@

$(PLACE_STAMP): | $(FLOOR_STAMP)
	rm -f $(STAMPS)/place-* $(LATER_STAMPS)
	$(ORFS) do-place
	touch $@

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(LATER_STAMPS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS) do-4_cts
	touch $@

$(GRT_STAMP): | $(CTS_STAMP)
	rm -f $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/repair-* $(STAMPS)/retime-* $(STAMPS)/finish-*
	$(ORFS) do-grt
	touch $@

$(ROUTE_STAMP): | $(GRT_STAMP)
	rm -f $(STAMPS)/route-* $(STAMPS)/repair-* $(STAMPS)/retime-* $(STAMPS)/finish-*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The route repair reads the routed and filled database (5_3_fillcell.odb),
# extracts it in one session and repairs it in another, and hands it to the
# flow's own detailed routing and fill as FLOW_VARIANT repair. Its antenna
# repair gets four rounds, since run H ended two with one net at a ratio of
# 221.7 against 200 (bb_din[124]). The result replaces 5_route.odb, so that the repair
# can be redone alone.
REPAIR_RESULT := $(WORK)/results/ihp-sg13g2/vdl2_demod/repair

$(REPAIR_STAMP): | $(ROUTE_STAMP)
	rm -f $(STAMPS)/repair-* $(STAMPS)/retime-* $(STAMPS)/finish-*
	rm -rf $(REPAIR_RESULT)
	REPAIR_EXTRACT=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_extract
	REPAIR_OUT_DIR=$(abspath $(REPAIR_RESULT)) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_repair
	grep -q "repair: .*5_1_grt.odb written for detailed routing" $(LOGS)/5_4_repair.log
	$(ORFS) FLOW_VARIANT=repair MAX_REPAIR_ANTENNAS_ITER_DRT=4 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(REPAIR_RESULT)/5_route.odb $(RESULT)/5_route.odb
	cp $(REPAIR_RESULT)/5_route.sdc $(RESULT)/5_route.sdc
	touch $@

# The timing round reads the route repair's own result (FLOW_VARIANT
# repair), which it never overwrites, resizes cells on the paths within
# its margin on the routed database's extraction, and hands the database to
# the flow's detailed routing as FLOW_VARIANT retime. The result replaces
# 5_route.odb, so that the round can be redone alone.
RETIME_RESULT := $(WORK)/results/ihp-sg13g2/vdl2_demod/retime
REPAIR_LOGS   := $(WORK)/logs/ihp-sg13g2/vdl2_demod/repair

$(RETIME_STAMP): | $(REPAIR_STAMP)
	rm -f $(STAMPS)/retime-* $(STAMPS)/finish-*
	rm -rf $(RETIME_RESULT)
	RETIME_EXTRACT=1 $(ORFS) FLOW_VARIANT=repair run RUN_SCRIPT=$(CURDIR)/flow/route_retime.tcl RUN_LOG_NAME_STEM=5_5_extract
	RETIME_OUT_DIR=$(abspath $(RETIME_RESULT)) $(ORFS) FLOW_VARIANT=repair run RUN_SCRIPT=$(CURDIR)/flow/route_retime.tcl RUN_LOG_NAME_STEM=5_5_retime
	grep -q "retime: .*5_1_grt.odb written for detailed routing" $(REPAIR_LOGS)/5_5_retime.log
	$(ORFS) FLOW_VARIANT=retime MAX_REPAIR_ANTENNAS_ITER_DRT=4 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RETIME_RESULT)/5_route.odb $(RESULT)/5_route.odb
	cp $(RETIME_RESULT)/5_route.sdc $(RESULT)/5_route.sdc
	touch $@

$(FINISH_STAMP): | $(RETIME_STAMP)
	rm -f $(STAMPS)/finish-*
	$(ORFS) do-finish do-gds
	touch $@

# KIT UPDATE, HAND-OFF AND PROOFS
include mk/eco.mk mk/handoff.mk mk/proofs.mk

# SIGN-OFF
# Both databases are built, the frozen one and the kit-update ECO's, and
# each gets the command whole and then the project's own scripts. Every
# part always runs, and the target fails if any does.
SIGNOFF_OUT := build/signoff

signoff: handoff
	signoff run signoff/vdl2_demod.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/vdl2_demod; \
	  frozen_status=$$?; \
	  signoff run signoff/vdl2_demod_eco.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/vdl2_demod_eco; \
	  eco_status=$$?; \
	  OWN_DATABASE=frozen NUM_CORES=$(NUM_CORES) bash scripts/own_checks.sh; \
	  own_status=$$?; \
	  OWN_DATABASE=eco NUM_CORES=$(NUM_CORES) bash scripts/own_checks.sh; \
	  own_eco_status=$$?; \
	  test $$frozen_status -eq 0 -a $$eco_status -eq 0 -a $$own_status -eq 0 -a $$own_eco_status -eq 0

# Power by group from a sign-off folder's per-instance figures, with the
# registers' clock-pin share from an own timing run on the same inputs.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/vdl2_demod
power-breakdown:
	mkdir -p $(POWER_SIGNOFF)_breakdown
	POWER_SIGNOFF_DIR=$(POWER_SIGNOFF) POWER_OUT_DIR=$(POWER_SIGNOFF)_breakdown \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 -log $(POWER_SIGNOFF)_breakdown/power_breakdown.log scripts/power_breakdown.tcl
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF) --work $(POWER_SIGNOFF)_breakdown --out $(POWER_SIGNOFF)_breakdown/power_breakdown.txt

# STRICT ANTENNA CHECK
# The kit's antenna deck with a diode or driver counted only from the metal
# layer that joins it, on the frozen (ANTENNA_DATABASE=frozen) or the ECO
# (eco) GDS; tests/antenna_strict/run.sh shows it failing on bad layouts.
ANTENNA_DATABASE ?= frozen
ANTENNA_RESULT = $(if $(filter eco,$(ANTENNA_DATABASE)),$(WORK)/results/ihp-sg13g2/vdl2_demod/eco,$(RESULT))
antenna-strict:
	python3 scripts/antenna_strict.py --gds $(ANTENNA_RESULT)/6_final.gds --top vdl2_demod \
	  --out $(WORK)/antenna_strict_$(ANTENNA_DATABASE) --odb $(ANTENNA_RESULT)/6_final.odb --threads $(NUM_CORES)

antenna-strict-test:
	bash tests/antenna_strict/run.sh

# The hand-off LEF against release 1.2's abstract, which the chip holds.
check-abstract: handoff
	python3 scripts/abstract_pins.py compare $(WORK)/handoff/vdl2_demod.lef tests/abstract/release_1_2.pins

own-checks: finish
	NUM_CORES=$(NUM_CORES) bash scripts/own_checks.sh

# CHECKS
banned: synth
	python3 scripts/banned_cells.py $(RESULT)/1_2_yosys.v --budget 600

CHECK_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach size,512x64 512x32 512x16 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

check-flow: place
	CHECK_ODB=$(PLACED_ODB) CHECK_LIBS="$(CHECK_LIBS)" CHECK_DIR=$(WORK) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(WORK)/check_flow.log scripts/check_flow.tcl

check-floorplan: place
	CHECK_ODB=$(PLACED_ODB) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(WORK)/check_floorplan.log scripts/check_floorplan.tcl

place-image: place
	CHECK_ODB=$(PLACED_ODB) PLACED_DEF=$(WORK)/3_place.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/write_def.tcl
	klayout -b -r scripts/place_image.py -rd layout=$(WORK)/3_place.def -rd image=$(WORK)/place.png

ci-flow: place banned check-flow

signoff-early: place
	signoff run signoff/vdl2_demod.toml --early $(PLACED_ODB) --out $(WORK)/signoff_early

clean-flow:
	rm -rf $(WORK)

# OWN SIMULATION CHECKS
xcheck:
	bash tests/xcheck/run.sh

model:
	python3 model/check_model.py

bench:
	bash tb/run.sh
