# ============================================================================
# fourstate.mk : four-state Icarus run of the top after reset
# ============================================================================

FOURSTATE_DIR   := $(BUILD)/fourstate
FOURSTATE_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FOURSTATE_TB    := tests/fourstate/ddu_fourstate_tb.sv tb/fakeram_256x128.sv
FOURSTATE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOURSTATE_BAD   := tests/fourstate/shift_register_without_reset.patch

.PHONY: fourstate fourstate-bad

# Clock gate model, taken from the kit at run time and renamed to the LVT cell
$(FOURSTATE_DIR)/icg_model.v: mk/fourstate.mk
	mkdir -p $(FOURSTATE_DIR)
	awk '/^primitive altos_latch/,/^endprimitive/' $(FOURSTATE_CELLS) > $@.tmp
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $(FOURSTATE_CELLS) | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> $@.tmp
	grep -q ICGx1_ASAP7_75t_L $@.tmp || { echo "fourstate: clock gate model not found in the kit"; exit 1; }
	mv $@.tmp $@

fourstate: $(FOURSTATE_DIR)/icg_model.v
	iverilog -g2012 -o $(FOURSTATE_DIR)/fourstate.vvp -s ddu_fourstate_tb $(FOURSTATE_DIR)/icg_model.v $(FOURSTATE_RTL) $(FOURSTATE_TB) \
	  > $(FOURSTATE_DIR)/build.log 2>&1 || { tail -20 $(FOURSTATE_DIR)/build.log; exit 1; }
	vvp -n $(FOURSTATE_DIR)/fourstate.vvp | tee $(FOURSTATE_DIR)/run.log | grep -v "^VCD"
	grep -qx "FOURSTATE PASS" $(FOURSTATE_DIR)/run.log

# The check must fail on a copy of the RTL whose ring shift register has no reset
fourstate-bad: $(FOURSTATE_DIR)/icg_model.v
	rm -rf $(FOURSTATE_DIR)/bad && mkdir -p $(FOURSTATE_DIR)/bad && cp -r rtl $(FOURSTATE_DIR)/bad/
	patch -s -p1 -d $(FOURSTATE_DIR)/bad < $(FOURSTATE_BAD)
	iverilog -g2012 -o $(FOURSTATE_DIR)/bad/fourstate.vvp -s ddu_fourstate_tb $(FOURSTATE_DIR)/icg_model.v \
	  $(addprefix $(FOURSTATE_DIR)/bad/,$(FOURSTATE_RTL)) $(FOURSTATE_TB) > $(FOURSTATE_DIR)/bad/build.log 2>&1
	vvp -n $(FOURSTATE_DIR)/bad/fourstate.vvp > $(FOURSTATE_DIR)/bad/run.log 2>&1 || true
	@if grep -qx "FOURSTATE FAIL" $(FOURSTATE_DIR)/bad/run.log && grep -q "unknown control output" $(FOURSTATE_DIR)/bad/run.log; then \
	  echo "fourstate-bad: the check fails on the planted fault, as it must"; \
	else echo "fourstate-bad: the planted fault was not reported"; tail -5 $(FOURSTATE_DIR)/bad/run.log; exit 1; fi
