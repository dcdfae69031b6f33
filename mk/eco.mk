# KIT-UPDATE ECO
# The ECO starts from the frozen design's final database and runs in five
# steps (replacement, repair, routing, route repair with a second routing,
# and the check), each in a session of its own that writes a database, so
# that a changed step starts again from the one before it.
ECO_RESULT := $(WORK)/results/ihp-sg13g2/vdl2_demod/eco
ECO_LOGS   := $(WORK)/logs/ihp-sg13g2/vdl2_demod/eco
ECO_KIT    := $(WORK)/kit_update
ECO_ODB    ?= $(RESULT)/6_final.odb
ECO_SDC    ?= $(RESULT)/6_final.sdc

# Liberty of the updated kit. The installed files still hold the banned
# cells, which the ECO keeps out through dont_use.txt.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ECO_LIB_DIR ?= $(KIT_LIB_DIR)

# The sub-make expands the macros' Liberty lists from flow/config.mk.
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco \
	LAYER_PARASITICS_FILE=$(abspath $(ECO_KIT))/setRC.tcl \
	RCX_RULES=$(abspath $(ECO_KIT))/rcx_patterns.rules \
	SLOW_LIB_FILES='$(ECO_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $$(ADDITIONAL_SLOW_LIBS)' \
	FAST_LIB_FILES='$(ECO_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $$(ADDITIONAL_FAST_LIBS)' \
	TYP_LIB_FILES='$(ECO_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $$(ADDITIONAL_TYP_LIBS)'
ECO_RUN = ECO_KIT=$(abspath $(ECO_KIT)) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

# Each step's hash takes the part of flow/eco.tcl under its numbered
# heading, and the lines above the first heading count for every step.
eco_part = $(shell awk '/^\# [0-9] [A-Z]/ {part = $$2} part == "$(1)"' flow/eco.tcl | sha256sum | cut -c1-16)

ECO_KIT_HASH := $(shell echo $(FINISH_HASH) $(call hash,scripts/kit_update.py scripts/banned_cells.py flow/eco_gates.py) | sha256sum | cut -c1-16)
ECO_1_HASH   := $(shell echo $(ECO_KIT_HASH) $(ECO_LIB_DIR) $(call eco_part,) $(call hash,flow/merge_spef.py) $(call eco_part,1) | sha256sum | cut -c1-16)
ECO_2_HASH   := $(shell echo $(ECO_1_HASH) $(call eco_part,2) | sha256sum | cut -c1-16)
ECO_3_HASH   := $(shell echo $(ECO_2_HASH) $(call eco_part,3) $(call hash,flow/kept_wires.tcl) | sha256sum | cut -c1-16)
ECO_4_HASH   := $(shell echo $(ECO_3_HASH) $(call eco_part,4) | sha256sum | cut -c1-16)
ECO_5_HASH   := $(shell echo $(ECO_4_HASH) $(call eco_part,5) | sha256sum | cut -c1-16)

ECO_KIT_STAMP := $(STAMPS)/eco_kit-$(ECO_KIT_HASH)
ECO_1_STAMP   := $(STAMPS)/eco_1-$(ECO_1_HASH)
ECO_2_STAMP   := $(STAMPS)/eco_2-$(ECO_2_HASH)
ECO_3_STAMP   := $(STAMPS)/eco_3-$(ECO_3_HASH)
ECO_4_STAMP   := $(STAMPS)/eco_4-$(ECO_4_HASH)
ECO_5_STAMP   := $(STAMPS)/eco_5-$(ECO_5_HASH)

.PHONY: eco
eco: $(ECO_5_STAMP)

# UPDATED KIT
$(ECO_KIT_STAMP): | $(FINISH_STAMP)
	rm -f $(STAMPS)/eco_*
	rm -rf $(ECO_KIT)
	python3 scripts/kit_update.py $(ECO_KIT)
	python3 flow/eco_gates.py $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_KIT)/dont_use.txt $(ECO_KIT)
	touch $@

# STEPS
# The ORFS run target pipes the log through tee, so each step is judged by
# the database it leaves. Step 1 extracts the frozen database in a session
# of its own, which leaves the router's wires as they are, and step 2 reads
# the same extraction.
$(ECO_1_STAMP): | $(ECO_KIT_STAMP)
	rm -f $(STAMPS)/eco_1-* $(STAMPS)/eco_2-* $(STAMPS)/eco_3-* $(STAMPS)/eco_4-* $(STAMPS)/eco_5-*
	rm -rf $(ECO_RESULT)
	mkdir -p $(ECO_RESULT)
	cp $(ECO_ODB) $(ECO_RESULT)/eco_0_frozen.odb
	cp $(ECO_SDC) $(ECO_RESULT)/eco_0_frozen.sdc
	ECO_STEP=1 ECO_EXTRACT=1 $(ECO_RUN) RUN_LOG_NAME_STEM=eco_1_extract
	ECO_STEP=1 $(ECO_RUN) RUN_LOG_NAME_STEM=eco_1_replace
	test -s $(ECO_RESULT)/eco_1_replace.odb
	touch $@

$(ECO_2_STAMP): | $(ECO_1_STAMP)
	rm -f $(STAMPS)/eco_2-* $(STAMPS)/eco_3-* $(STAMPS)/eco_4-* $(STAMPS)/eco_5-*
	rm -f $(ECO_RESULT)/eco_2_repair.odb
	ECO_STEP=2 $(ECO_RUN) RUN_LOG_NAME_STEM=eco_2_repair
	test -s $(ECO_RESULT)/eco_2_repair.odb
	touch $@

# Detailed routing, its antenna repair and the fill are the flow's own
# steps on the ECO's variant.
$(ECO_3_STAMP): | $(ECO_2_STAMP)
	rm -f $(STAMPS)/eco_3-* $(STAMPS)/eco_4-* $(STAMPS)/eco_5-*
	rm -f $(ECO_RESULT)/5_*
	ECO_STEP=3 $(ECO_RUN) RUN_LOG_NAME_STEM=eco_3_route
	test -s $(ECO_RESULT)/5_1_grt.odb
	$(ECO_ORFS) MAX_REPAIR_ANTENNAS_ITER_DRT=4 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ECO_RESULT)/5_route.odb $(ECO_RESULT)/eco_3_routed.odb
	cp $(ECO_RESULT)/5_route.sdc $(ECO_RESULT)/eco_3_routed.sdc
	touch $@

# Step 3's routed database is kept as eco_3_routed.odb. The route repair
# extracts it in a session of its own, repairs it and hands the touched
# nets to the flow's detailed routing and fill once more, which write the
# variant's 5_route.odb again.
$(ECO_4_STAMP): | $(ECO_3_STAMP)
	rm -f $(STAMPS)/eco_4-* $(STAMPS)/eco_5-*
	test -s $(ECO_RESULT)/eco_3_routed.odb
	rm -f $(ECO_RESULT)/5_* $(ECO_RESULT)/6_*
	ECO_STEP=4 ECO_EXTRACT=1 $(ECO_RUN) RUN_LOG_NAME_STEM=eco_4_extract
	ECO_STEP=4 $(ECO_RUN) RUN_LOG_NAME_STEM=eco_4_repair
	test -s $(ECO_RESULT)/5_1_grt.odb
	$(ECO_ORFS) MAX_REPAIR_ANTENNAS_ITER_DRT=4 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(ECO_5_STAMP): | $(ECO_4_STAMP)
	rm -f $(STAMPS)/eco_5-*
	rm -f $(ECO_RESULT)/6_*
	$(ECO_ORFS) do-finish do-gds
	ECO_STEP=5 $(ECO_RUN) RUN_LOG_NAME_STEM=eco_5_check
	grep -q "eco: .* check passed" $(ECO_LOGS)/eco_5_check.log
	ls -l $(ECO_RESULT)/6_final.odb $(ECO_RESULT)/6_final.v $(ECO_RESULT)/6_final.gds $(ECO_RESULT)/6_final.sdc
	touch $@

# CHANGE COUNT
# The ECO database against the frozen one, with the banned list of the kit
# that make eco derived. The figures are kept in COUNT_LOG.
COUNT_FROZEN ?= $(RESULT)/6_final.odb
COUNT_ECO    ?= $(WORK)/results/ihp-sg13g2/vdl2_demod/eco/6_final.odb
COUNT_KIT    ?= $(WORK)/kit_update
COUNT_LOG    ?= $(WORK)/eco_count.log
COUNT_CHANGES ?= $(WORK)/eco_changes.txt

.PHONY: eco-count
eco-count:
	$(OPENROAD) -python -no_init -no_splash -threads $(NUM_CORES) scripts/eco_count.py \
	  --frozen $(COUNT_FROZEN) --eco $(COUNT_ECO) --kit $(COUNT_KIT) --changes $(COUNT_CHANGES) > $(COUNT_LOG) 2>&1; \
	  count_status=$$?; cat $(COUNT_LOG); exit $$count_status

# The ECO's violation count against its step-1 inputs, for
# tests/eco_violations/run.sh.
.PHONY: eco-violations-run
eco-violations-run:
	ECO_TCL=$(CURDIR)/flow/eco.tcl ECO_KIT=$(abspath $(ECO_KIT)) $(ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/tests/eco_violations/check.tcl RUN_LOG_NAME_STEM=eco_violations_test
