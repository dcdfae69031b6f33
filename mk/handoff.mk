# HAND-OFF VIEWS
# The views come from the kit-update ECO's database, timed with the updated
# kit's Liberty and extracted with its rules. For another database (the
# frozen one), set HANDOFF_ODB, leave HANDOFF_KIT empty for the original
# kit, and HANDOFF_DEPENDS empty to skip the ECO.
HANDOFF         ?= $(WORK)/handoff
HANDOFF_ODB     ?= $(WORK)/results/ihp-sg13g2/vdl2_demod/eco/6_final.odb
HANDOFF_GDS     ?= $(dir $(HANDOFF_ODB))6_final.gds
HANDOFF_KIT     ?= $(WORK)/kit_update
HANDOFF_LIB_DIR ?= $(if $(HANDOFF_KIT),$(HANDOFF_KIT)/lib,$(FLOW_HOME)/platforms/ihp-sg13g2/lib)
HANDOFF_RULES   ?= $(if $(HANDOFF_KIT),$(HANDOFF_KIT)/rcx_patterns.rules,$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules)
HANDOFF_ECO     ?= flow/eco.tcl
HANDOFF_DEPENDS ?= eco
HANDOFF_CORNERS := slow typ fast

# write_timing_model counts an input's driving cell into every arc from it,
# the clock ports' included, and the chip times its own drivers. The model
# is therefore written from the functional SDC without set_driving_cell.
HANDOFF_MODEL_SDC := $(HANDOFF)/vdl2_demod_model.sdc

.PHONY: handoff check-handoff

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
	cp constraints/func.sdc $(HANDOFF)/vdl2_demod_func.sdc
	cp constraints/shift.sdc $(HANDOFF)/vdl2_demod_shift.sdc
	cp $(HANDOFF_ECO) $(HANDOFF)/
	ls -l $(HANDOFF)

# The check reads the views that 'make handoff' left and does not rebuild
# them.
CHECK_HANDOFF_CORNER ?= slow

check-handoff:
	CHECK_ODB=$(HANDOFF_ODB) CHECK_CORNER=$(CHECK_HANDOFF_CORNER) CHECK_MODEL=$(HANDOFF)/vdl2_demod_$(CHECK_HANDOFF_CORNER).lib \
	  CHECK_SDC=$(HANDOFF_MODEL_SDC) CHECK_LIB_DIR=$(HANDOFF_LIB_DIR) CHECK_RULES=$(HANDOFF_RULES) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(HANDOFF)/check_handoff_$(CHECK_HANDOFF_CORNER).log scripts/check_handoff.tcl
