# PROOFS
# The control mutant that the bench cannot catch, the reset value of
# u_flit_packer.taken_phase, is proved to change no output of the transmit slice while
# core_rst_n is high, and the RTL to offer no flit after the fourth core_clk edge of a core
# reset and never to take the packer register's beat in one (scripts/taken_phase_proof.py).
# The test makes the packer keep taken_phase, a fault that the bench catches, and the proof
# must find that difference.
PROOF_DIR := build/proofs
PROOF_BAD_MUTATION := 'taken_phase <= ~taken_phase;' 'taken_phase <= taken_phase;'

.PHONY: taken-phase-proof test-taken-phase-proof taken-phase-proof-full

taken-phase-proof:
	python3 scripts/taken_phase_proof.py --rtl rtl --out $(PROOF_DIR)/taken_phase

# The same with every data bit free, 45 minutes on release 1.1's RTL in run 015's record,
# outside CI and sign-off.
taken-phase-proof-full:
	python3 scripts/taken_phase_proof.py --rtl rtl --full-data --time-limit 6000 --out $(PROOF_DIR)/taken_phase_full

test-taken-phase-proof:
	mkdir -p $(PROOF_DIR)
	if python3 scripts/taken_phase_proof.py --rtl rtl --out $(PROOF_DIR)/taken_phase_test \
		--mutation $(PROOF_BAD_MUTATION) > $(PROOF_DIR)/taken_phase_test.log 2>&1; then \
		cat $(PROOF_DIR)/taken_phase_test.log; echo "the proof passed a packer that keeps taken_phase"; exit 1; fi
	cat $(PROOF_DIR)/taken_phase_test.log
	grep -q 'FAIL: an output differs while core_rst_n is high' $(PROOF_DIR)/taken_phase_test.log
	echo "the proof failed the packer that keeps taken_phase, as expected"
