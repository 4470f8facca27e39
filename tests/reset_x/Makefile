# Four-state reset simulation of the whole block (Icarus)

SHELL := /bin/bash

ROOT := $(abspath ../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/rtl-top/reset_x
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := \
  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SOURCES := $(ROOT)/tests/reset_x/reset_x_tb.sv $(ROOT)/sim/fakeram7_256x256.sv $(wildcard $(RTL_DIR)/*.sv)
RUNS := fr2 fr1 fr1_stop_fr2 cplane
TIME_LIMIT := 600

fr2_ARGS :=
fr1_ARGS := +fr1
fr1_stop_fr2_ARGS := +fr1 +stop_fr2
cplane_ARGS := +cplane

.PHONY: run clean $(RUNS)

run: $(RUNS)

$(BUILD)/reset_x.vvp: $(SOURCES)
	@test -n "$(FLOW_HOME)" || { echo "FAIL reset_x: FLOW_HOME is not set"; exit 1; }
	@for file in $(CELL_MODELS) $(ROOT)/sim/fakeram7_256x256.sv $(RTL_DIR)/ulsg.sv; do \
	  test -f $$file || { echo "FAIL reset_x: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(BUILD)
	iverilog -g2012 -gsupported-assertions -o $@ -s reset_x_tb $(SOURCES) $(CELL_MODELS) 2>&1 | tee $(BUILD)/compile.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { echo "FAIL reset_x: compile"; rm -f $@; exit 1; }

$(RUNS): %: $(BUILD)/reset_x.vvp
	timeout $(TIME_LIMIT) vvp -n $< $($*_ARGS) > $(BUILD)/$*.log 2>&1; \
	  status=$$?; tail -n 5 $(BUILD)/$*.log; \
	  test $$status -eq 0 || { echo "FAIL reset_x $*: vvp exit $$status"; exit 1; }
	@grep -q '^PASS reset_x' $(BUILD)/$*.log || { echo "FAIL reset_x $*: no pass line"; exit 1; }
	@! grep -q '^FAIL' $(BUILD)/$*.log || { echo "FAIL reset_x $*"; exit 1; }
	@echo "reset_x $*: pass"

clean:
	rm -rf $(BUILD)
