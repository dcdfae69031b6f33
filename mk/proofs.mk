# EQUIVALENCE PROOFS OF MUTANTS
# Each target proves that a surviving mutant of the sign-off draw changes no
# output of its context. They take minutes, so CI does not run them.
PROOF_OUT ?= build/proofs
PROVE := PROOF_OUT=$(PROOF_OUT) bash tests/proofs/prove_mutant.sh

.PHONY: proofs proof-mutant-3 proof-mutant-90 proof-mutant-100

proofs: proof-mutant-3 proof-mutant-90 proof-mutant-100

proof-mutant-3:
	$(PROVE) -m apb_context tests/proofs/mutant_3.patch rtl/cdc_sync.v rtl/rst_sync.v rtl/clk_gate.v \
	  tb/clock_gate_cell.v rtl/apb_if.v rtl/reg_bank.v tests/proofs/apb_context.v

proof-mutant-90:
	$(PROVE) sync_corr tests/proofs/mutant_90.patch rtl/sync_corr.v

proof-mutant-100:
	$(PROVE) dopp_context tests/proofs/mutant_100.patch rtl/bb_ctrl.v rtl/sync_corr.v rtl/dopp_est.v \
	  tests/proofs/dopp_context.v
