# Speed grade 2's sample input against release 1.3's

SG2_PROOF_DIR ?= build/sg2_proof
SG2_PROOF_CPUS ?= 0
SG2_PROOF_TIMEOUT ?= 600
SG2_PROOF_ENV = SG2_PROOF_CPUS=$(SG2_PROOF_CPUS) SG2_PROOF_TIMEOUT=$(SG2_PROOF_TIMEOUT) \
  SG2_PROOF_GRADE_RTL=$(or $(SG2_DIR),build/sg2)/rtl SG2_PROOF_RELEASE_RTL=build/eco_release14/rtl

.PHONY: sg2-input-proof sg2-input-proof-broken

sg2-input-proof: sg2-rtl eco-release14-rtl
	$(SG2_PROOF_ENV) SG2_PROOF_WORK=$(SG2_PROOF_DIR)/grade tests/sg2/input_proof.sh

# ---------------------------------------------------------------------------
# Wrong versions of the grade, each in a copy. Each must fail with its own
# counterexample or message, and a pass fails the target.

SG2_PROOF_FAULTS := pin_mask valid_not_reset unmasked outside no_prover

# The mask taken from the adc_valid pin, the valid register without its
# reset, and no mask, each with its own counterexample. The fourth changes
# another file of the grade, which the proof of one unit does not cover, and
# the last runs the unchanged grade with a prover that is not installed.
sg2-input-proof-broken: sg2-rtl eco-release14-rtl
	mkdir -p $(SG2_PROOF_DIR)
	SECONDS=0; status=0; \
	valid_line=$$(grep -n 'assert (grade_valid == release_valid)' tests/sg2/input_proof.sv | cut -d: -f1); \
	data_line=$$(grep -n 'assert (grade_data == release_data)' tests/sg2/input_proof.sv | cut -d: -f1); \
	for fault in $(SG2_PROOF_FAULTS); do \
	  settings="SG2_PROOF_FAULT=$$fault"; \
	  case $$fault in \
	    pin_mask|unmasked) expect="counterexample at step 1 (input_proof.sv:$$data_line." ;; \
	    valid_not_reset) expect="counterexample at step 1 (input_proof.sv:$$valid_line." ;; \
	    outside) expect="the RTL copies also differ outside bmc_sample_input.sv: bmc_regressor.sv" ;; \
	    no_prover) expect="sby-missing not found"; settings="SG2_PROOF_SBY=sby-missing" ;; \
	    *) expect="an expected result for $$fault" ;; \
	  esac; \
	  echo "sg2-input-proof-broken: $$fault, expecting: $$expect"; \
	  env $(SG2_PROOF_ENV) SG2_PROOF_WORK=$(SG2_PROOF_DIR)/fault_$$fault $$settings \
	    tests/sg2/input_proof.sh > $(SG2_PROOF_DIR)/fault_$$fault.log 2>&1; \
	  result=$$(cat $(SG2_PROOF_DIR)/fault_$$fault/result.txt 2>/dev/null); \
	  echo "  $$result"; \
	  case $$result in \
	    *PASS*) echo "sg2-input-proof-broken: FAIL, the proof passed with the $$fault fault"; status=1 ;; \
	    *"$$expect"*) ;; \
	    *) echo "sg2-input-proof-broken: FAIL, not the expected result for $$fault, see $(SG2_PROOF_DIR)/fault_$$fault.log"; status=1 ;; \
	  esac; \
	done; \
	((status)) || echo "sg2-input-proof-broken: PASS, each of $(words $(SG2_PROOF_FAULTS)) wrong versions failed as expected, $$SECONDS s"; \
	exit $$status
