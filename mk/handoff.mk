# HAND-OFF VIEWS
# The views come from the kit-update ECO's database, timed with the updated
# kit's Liberty and extracted with its rules. For another database (the
# frozen one), set HANDOFF_ODB, leave HANDOFF_KIT empty for the original
# kit, and HANDOFF_DEPENDS empty to skip the ECO and its change list.
HANDOFF         ?= $(WORK)/handoff
HANDOFF_ODB     ?= $(WORK)/results/ihp-sg13g2/vdl2_demod/eco/6_final.odb
HANDOFF_GDS     ?= $(dir $(HANDOFF_ODB))6_final.gds
HANDOFF_KIT     ?= $(WORK)/kit_update
HANDOFF_LIB_DIR ?= $(if $(HANDOFF_KIT),$(HANDOFF_KIT)/lib,$(FLOW_HOME)/platforms/ihp-sg13g2/lib)
HANDOFF_RULES   ?= $(if $(HANDOFF_KIT),$(HANDOFF_KIT)/rcx_patterns.rules,$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules)
HANDOFF_ECO     ?= flow/eco.tcl
HANDOFF_DEPENDS ?= eco eco-count
HANDOFF_CORNERS := slow typ fast

# write_timing_model counts an input's driving cell into every arc from it,
# the clock ports' included, and the chip times its own drivers. The model
# is therefore written from the functional SDC without set_driving_cell.
HANDOFF_MODEL_SDC := $(HANDOFF)/vdl2_demod_model.sdc

.PHONY: handoff check-handoff check-handoff-sdc

handoff: $(HANDOFF_DEPENDS)
	@test -f $(HANDOFF_ECO) || { echo "handoff: no ECO script $(HANDOFF_ECO)"; exit 1; }
	@for file in $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_RULES) $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(HANDOFF_LIB_DIR)/sg13g2_stdcell_$(corner).lib); do \
	  test -f $$file || { echo "handoff: no $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	grep -q '^set_driving_cell ' constraints/func.sdc || { echo "handoff: no set_driving_cell in constraints/func.sdc"; exit 1; }
	sed '/^set_driving_cell /d' constraints/func.sdc > $(HANDOFF_MODEL_SDC)
	! grep -q 'set_driving_cell' $(HANDOFF_MODEL_SDC)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$(HANDOFF_MODEL_SDC) \
	  HANDOFF_LIB_DIR=$(HANDOFF_LIB_DIR) HANDOFF_RULES=$(HANDOFF_RULES) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(HANDOFF)/handoff_$$corner.log scripts/handoff.tcl || exit 1; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF)/vdl2_demod.gds
	for mode in func shift; do \
	  HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIB_DIR=$(HANDOFF_LIB_DIR) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(HANDOFF)/handoff_sdc_$$mode.log scripts/handoff_sdc.tcl || exit 1; \
	done
	mkdir -p $(HANDOFF)/eco
	$(if $(HANDOFF_KIT),test -f $(COUNT_CHANGES) || { echo "handoff: no change list $(COUNT_CHANGES); run make eco-count"; exit 1; })
	$(if $(HANDOFF_KIT),cp $(COUNT_CHANGES) $(HANDOFF)/eco/vdl2_demod_eco_changes.txt)
	cp $(HANDOFF_ECO) flow/kept_wires.tcl flow/merge_spef.py flow/fastroute.tcl flow/eco_gates.py flow/config.mk mk/eco.mk scripts/kit_update.py scripts/banned_cells.py scripts/eco_count.py $(HANDOFF)/eco/
	ls -l $(HANDOFF)

# The check reads the views that 'make handoff' left and does not rebuild
# them.
CHECK_HANDOFF_CORNER ?= slow

check-handoff:
	CHECK_ODB=$(HANDOFF_ODB) CHECK_CORNER=$(CHECK_HANDOFF_CORNER) CHECK_MODEL=$(HANDOFF)/vdl2_demod_$(CHECK_HANDOFF_CORNER).lib \
	  CHECK_SDC=$(HANDOFF_MODEL_SDC) CHECK_LIB_DIR=$(HANDOFF_LIB_DIR) CHECK_RULES=$(HANDOFF_RULES) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(HANDOFF)/check_handoff_$(CHECK_HANDOFF_CORNER).log scripts/check_handoff.tcl

# Each mode's hand-off SDC in a plain timer session with the hand-off
# netlist, without the sign-off tool.
check-handoff-sdc:
	for mode in func shift; do \
	  CHECK_SDC=$(HANDOFF)/vdl2_demod_$$mode.sdc CHECK_NETLIST=$(HANDOFF)/vdl2_demod.v CHECK_LIB_DIR=$(HANDOFF_LIB_DIR) \
	    sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/check_handoff_sdc_$$mode.log; \
	  grep -q '^PASS check_handoff_sdc' $(HANDOFF)/check_handoff_sdc_$$mode.log || exit 1; \
	done

# WORST PATHS
# The full reports of the worst setup path at slow and the worst hold path
# at fast of the frozen and the ECO database, each with its own kit.
WORST_FROZEN ?= $(RESULT)/6_final.odb
WORST_ECO    ?= $(WORK)/results/ihp-sg13g2/vdl2_demod/eco/6_final.odb
WORST_OUT    ?= $(WORK)/worst_paths

.PHONY: worst-paths
worst-paths:
	mkdir -p $(WORST_OUT)
	for corner in slow fast; do \
	  WORST_ODB=$(WORST_FROZEN) WORST_CORNER=$$corner WORST_LIB_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib \
	  WORST_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/worst_paths.tcl > $(WORST_OUT)/frozen_$$corner.rpt 2>&1 || exit 1; \
	  grep -q '^Startpoint' $(WORST_OUT)/frozen_$$corner.rpt || { echo "worst-paths: no path in frozen_$$corner.rpt"; exit 1; }; \
	  if [ -f $(WORST_ECO) ]; then \
	    WORST_ODB=$(WORST_ECO) WORST_CORNER=$$corner WORST_LIB_DIR=$(WORK)/kit_update/lib \
	    WORST_RULES=$(WORK)/kit_update/rcx_patterns.rules \
	      $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/worst_paths.tcl > $(WORST_OUT)/eco_$$corner.rpt 2>&1 || exit 1; \
	    grep -q '^Startpoint' $(WORST_OUT)/eco_$$corner.rpt || { echo "worst-paths: no path in eco_$$corner.rpt"; exit 1; }; \
	  fi; \
	  WORST_ODB=$(WORST_FROZEN) WORST_CORNER=$$corner WORST_LIB_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib \
	  WORST_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules WORST_MODE=shift WORST_FROM=scan_en \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/worst_paths.tcl > $(WORST_OUT)/frozen_shift_scan_en_$$corner.rpt 2>&1 || exit 1; \
	  grep -q '^Startpoint: scan_en' $(WORST_OUT)/frozen_shift_scan_en_$$corner.rpt || { echo "worst-paths: no path in frozen_shift_scan_en_$$corner.rpt"; exit 1; }; \
	  if [ -f $(WORST_ECO) ]; then \
	    WORST_ODB=$(WORST_ECO) WORST_CORNER=$$corner WORST_LIB_DIR=$(WORK)/kit_update/lib \
	    WORST_RULES=$(WORK)/kit_update/rcx_patterns.rules WORST_MODE=shift WORST_FROM=scan_en \
	      $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/worst_paths.tcl > $(WORST_OUT)/eco_shift_scan_en_$$corner.rpt 2>&1 || exit 1; \
	    grep -q '^Startpoint: scan_en' $(WORST_OUT)/eco_shift_scan_en_$$corner.rpt || { echo "worst-paths: no path in eco_shift_scan_en_$$corner.rpt"; exit 1; }; \
	  fi; \
	done
	ls -l $(WORST_OUT)
