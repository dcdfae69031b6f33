# HAND-OFF VIEWS
HANDOFF := $(WORK)/handoff
FINAL_ODB := $(RESULT)/6_final.odb

handoff: finish
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for corner in typ slow fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SDC=constraints/func.sdc \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(HANDOFF)/handoff_$$corner.log scripts/handoff.tcl || exit 1; \
	done
	cp $(RESULT)/6_final.gds $(HANDOFF)/vdl2_demod.gds
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
