# -----------------------------------------------------------------------------
# mutants.mk
# Proofs and bench runs of the u_common_mode mutants
# -----------------------------------------------------------------------------

# Included by the Makefile. Each target runs every step even after a
# failure. mutant-tests, mutant-formal and mutant-kill are part of make ci. mutant-proofs
# fails while both survivors are found different at the unit's outputs, and
# is kept as a listed miss (runs/r25_mutant_proofs.rst). mutant-formal proves
# the bit-20 survivor equal under the input contract that the design gives
# the unit, and the contract on the design (runs/r28_mutant_contract.rst).

MUTANT_WORK      ?= build/mutants
FORMAL_WORK      ?= build/formal
MUTANT_SURVIVORS := cm_row_line_unreset cm_total_carry_bit20
MUTANT_BAD       := cm_total_carry_bit0
MUTANT_PROOF     := bash tools/mutant_proof.sh

# Survivors with a unit test that must kill them, and those without one
MUTANT_KILLED    := cm_row_line_unreset
MUTANT_UNTESTED  := cm_total_carry_bit20

.PHONY: mutant-proofs mutant-tests mutant-formal abort-probe mutant-kill abort-count

# ---- Proofs ------------------------------------------------------------------
# Exit status of the script: 0 equal, 1 different, 2 undecided.
# Passes only if:
#   - the unmutated unit is proved equal to itself (the control),
#   - every survivor is proved equal (it changes no output),
#   - the bad-input mutant is found different,
#   - a run starved of search steps is undecided, not a pass.

mutant-proofs:
	@mkdir -p $(MUTANT_WORK)
	@status=0; \
	$(MUTANT_PROOF) original $(MUTANT_WORK)/original; rc=$$?; \
	if [ $$rc -ne 0 ]; then echo "MUTANTS FAIL: the control is not proved equal (exit $$rc)"; status=1; fi; \
	for mutant in $(MUTANT_SURVIVORS); do \
	  $(MUTANT_PROOF) $$mutant $(MUTANT_WORK)/$$mutant; rc=$$?; \
	  if [ $$rc -ne 0 ]; then echo "MUTANTS FAIL: survivor $$mutant is not proved equal (exit $$rc)"; status=1; fi; \
	done; \
	$(MUTANT_PROOF) $(MUTANT_BAD) $(MUTANT_WORK)/$(MUTANT_BAD); rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "MUTANTS FAIL: bad input $(MUTANT_BAD) is not found different (exit $$rc)"; status=1; fi; \
	MUTANT_STEPS=1 $(MUTANT_PROOF) original $(MUTANT_WORK)/starved; rc=$$?; \
	if [ $$rc -ne 2 ]; then echo "MUTANTS FAIL: a starved run is not reported undecided (exit $$rc)"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "MUTANTS PASS"; else echo "MUTANTS FAIL"; fi; \
	exit $$status

# ---- Unit tests --------------------------------------------------------------
# Copy of the unit in MUTANT_WORK/NAME/rtl, common-mode bench in .../bench.
# Passes only if:
#   - the bench passes on the unpatched copy,
#   - it runs to its verdict and fails on each killed survivor,
#   - it does the same on the bad-input mutant.
# Survivors without a test are run and reported, not judged.

mutant-tests:
	@mkdir -p $(MUTANT_WORK)
	@status=0; \
	for entry in original:pass $(MUTANT_KILLED:%=%:fail) $(MUTANT_BAD):fail $(MUTANT_UNTESTED:%=%:any); do \
	  name=$${entry%:*}; want=$${entry#*:}; bench=$(MUTANT_WORK)/$$name/bench; \
	  if ! $(MUTANT_PROOF) --patch $$name $(MUTANT_WORK)/$$name/rtl > /dev/null; then \
	    echo "MUTANT TESTS FAIL: $$name cannot be patched"; status=1; continue; \
	  fi; \
	  mkdir -p $$bench; rm -f $$bench/run.log; \
	  FRONT_RTL=$(MUTANT_WORK)/$$name/rtl FRONT_WORK=$$bench \
	    bash tests/unit/run_front.sh common_mode > $$bench/bench.log 2>&1; \
	  if ! grep -q '^checked ' $$bench/bench.log; then got=none; \
	  elif [ "$$(tail -n 1 $$bench/bench.log)" = "BENCH PASS" ]; then got=pass; \
	  else got=fail; fi; \
	  echo "MUTANT TEST $$name: bench $$got, wanted $$want ($$(grep -o '[0-9]* errors' $$bench/bench.log || echo no run))"; \
	  case $$want:$$got in \
	    pass:pass|fail:fail|any:pass|any:fail) ;; \
	    *) echo "MUTANT TESTS FAIL: $$name, log in $$bench/bench.log"; status=1 ;; \
	  esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "MUTANT TESTS PASS"; else echo "MUTANT TESTS FAIL"; fi; \
	exit $$status

# ---- Property checks under the input contract --------------------------------
# tests/formal/run.sh: the back-end congruence of each mutant, the contract on
# the design, the survivor proved, the bit-0 mutant refuted, and an induction
# without its invariants reported undecided. Passes only if every check gives
# the verdict that it must (tests/formal/README.rst).

mutant-formal:
	@bash tests/formal/run.sh $(FORMAL_WORK)

# ---- Probe of the bins at ABORT ---------------------------------------------------
# A cover search (tests/formal/bin_abort.sv) for an event that a bin classifies
# by the compare of another slot. It exits 0 while the weakness is there. Not
# part of make ci; runs/r28_mutant_contract.rst, section 5.

abort-probe:
	@bash tests/formal/abort_probe.sh build/abort_probe

# ---- Directed runs of the whole block at ABORT ---------------------------------------
# tests/probe/run.sh (tests/probe/README.rst). mutant-kill: the check of the
# counters after an ABORT passes on the original and fails on the bit-20
# survivor; part of make ci. abort-count: the same check where the slot before
# the event lies out of range fails on the original, and is kept as a listed
# miss outside make ci (runs/r28_mutant_contract.rst, section 6).

mutant-kill:
	@bash tests/probe/run.sh kill build/probe_kill

abort-count:
	@bash tests/probe/run.sh abort build/probe_abort
