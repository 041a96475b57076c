# ============================================================================
# equiv.mk : ingress queue proven equal to its reference
# ============================================================================

# rtl/ddu_ingress_queue.sv builds its next state for both values of read and
# lets read select at the registers (commit 4a4339e). Its behaviour must stay
# that of the queue of commit 0b4ea96, kept as the reference in tests/equiv.
# The script proves it twice, by matched points and by a miter, with every
# register and clock gate turned into ports; see its header.

EQUIV_DIR     := $(BUILD)/equiv
EQUIV_SCRIPT  := tests/equiv/ddu_ingress_queue_equiv.tcl
EQUIV_INPUTS  := $(EQUIV_SCRIPT) tests/equiv/ddu_ingress_queue_reference.sv tests/equiv/clock_gate_stub.v \
                 rtl/ddu_pkg.sv rtl/ddu_clock_gate.sv rtl/ddu_hash.sv rtl/ddu_ingress_queue.sv
EQUIV_SAT_S   ?= 600
EQUIV_LIMIT_S ?= 1800

# Runs the proof of $$gate into the fresh folder $$out, leaving the exit
# status in $$rc and the seconds taken in $$seconds. Yosys runs on one thread.
EQUIV_RUN := rc=0; start=$$(date +%s); \
             for file in $(EQUIV_INPUTS) $$gate; do \
               [ -f $$file ] || { echo "equiv: ERROR missing file $$file" >> $$out/summary.txt; rc=2; }; done; \
             if [ $$rc = 0 ]; then \
               env EQUIV_GATE=$$gate EQUIV_OUT=$$out EQUIV_TIMEOUT=$(EQUIV_SAT_S) \
                 timeout $(EQUIV_LIMIT_S) yosys -q -l $$out/yosys.log -c $(EQUIV_SCRIPT) > $$out/run.log 2>&1 || rc=$$?; \
             fi; \
             seconds=$$(( $$(date +%s) - start )); touch $$out/summary.txt; \
             [ $$rc != 124 ] || echo "equiv: ERROR time-out, yosys stopped after $(EQUIV_LIMIT_S) s" >> $$out/summary.txt

.PHONY: queue-equiv queue-equiv-bad

queue-equiv:
	@out=$(EQUIV_DIR)/queue; gate=rtl/ddu_ingress_queue.sv; rm -rf $$out; mkdir -p $$out; $(EQUIV_RUN); \
	proofs=$$(sed -n 's/^equiv: proof [12] \([a-z_]* *[a-z]*\) \(PASS\|FAIL\):.*/\1 \2/p' $$out/summary.txt | paste -sd, -); \
	points=$$(sed -n 's/^equiv: proof 1 .*: \([0-9]* of [0-9]* points proven\).*/\1/p' $$out/summary.txt); \
	if [ $$rc = 0 ] && tail -1 $$out/summary.txt | grep -qx "equiv: PASS"; then \
	  echo "queue-equiv: PASS $$gate equals the reference of 0b4ea96: $$points, miter proven, $$seconds s"; \
	else \
	  echo "queue-equiv: FAIL $$gate against the reference of 0b4ea96 (exit $$rc; $${proofs:-no proof ran}), $$seconds s, see $$out"; \
	  grep -h "^equiv: ERROR" $$out/summary.txt; exit 1; \
	fi

# The check must fail on a copy of the queue in which a tail with one entry
# left counts as waiting when that entry is read, not when it is kept: read
# un-negated in tail_waiting. Both proofs must report it.
EQUIV_BAD_SED := s/(fill == FILL_WIDTH'(1) && read_case == 0)/(fill == FILL_WIDTH'(1) \&\& read_case == 1)/

queue-equiv-bad:
	@out=$(EQUIV_DIR)/bad; gate=$$out/ddu_ingress_queue.sv; rm -rf $$out; mkdir -p $$out; \
	sed "$(EQUIV_BAD_SED)" rtl/ddu_ingress_queue.sv > $$gate; \
	changed=$$(diff rtl/ddu_ingress_queue.sv $$gate | grep -c '^>'); \
	[ "$$changed" = 1 ] || { echo "queue-equiv-bad: FAIL the fault was not planted ($$changed lines changed)"; exit 1; }; \
	$(EQUIV_RUN); \
	points=$$(sed -n 's/^equiv: proof 1 equiv_simple FAIL: \([0-9]* of [0-9]* points proven\).*/\1/p' $$out/summary.txt); \
	if [ $$rc = 1 ] && tail -1 $$out/summary.txt | grep -qx "equiv: FAIL" && [ -n "$$points" ] \
	   && grep -q "^equiv: proof 2 miter sat FAIL: counterexample found" $$out/summary.txt; then \
	  echo "queue-equiv-bad: PASS the check fails on read un-negated in tail_waiting, as it must ($$points, miter counterexample, $$seconds s)"; \
	else \
	  echo "queue-equiv-bad: FAIL the planted fault was not reported as expected (exit $$rc, $$seconds s), see $$out"; \
	  cat $$out/summary.txt; exit 1; \
	fi
