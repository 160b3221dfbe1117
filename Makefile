# Keelson-DBD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := dbd
TOP := dbd_top
BUILD := build/$(DESIGN)
THREADS ?= 8

RTL := $(sort $(wildcard rtl/*.sv))
MODEL := $(sort $(wildcard model/*.sv))
TB := $(sort $(wildcard tb/*.sv))
MACRO_MODELS := $(sort $(wildcard tb/macros/*.sv))
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := -DFUNCTIONAL -DUNIT_DELAY= $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
TESTS := workload sameflow fullqueue masked skew overload wrap ring reset_core reset_ring reset_both requests
PERIOD_NS := 9.615

# Tool commands and the flow's stages
include tools/tools.mk
include flow/flow.mk

.PHONY: all lint sim model ci clean

all: place

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD \
	    --top-module $(TOP) $(MACRO_MODELS) $(CELL_MODELS) $(RTL) 2>&1 | grep -v -e '$(KIT_VERILOG)' ; \
	    test $${PIPESTATUS[0]} -eq 0

# Build and run every bench run in Verilator
$(BUILD)/sim/Vdbd_tb: $(RTL) $(MODEL) $(TB) $(MACRO_MODELS)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-TIMESCALEMOD --top-module dbd_tb -Mdir $(BUILD)/sim -o Vdbd_tb \
	    $(MACRO_MODELS) $(CELL_MODELS) $(RTL) $(MODEL) $(TB) > $(BUILD)/sim/build.log 2>&1

sim: $(BUILD)/sim/Vdbd_tb
	fail=0; pass=0; \
	for t in $(TESTS); do \
	    echo "run test=$$t"; \
	    if $(BUILD)/sim/Vdbd_tb +test=$$t +period_ns=$(PERIOD_NS) > $(BUILD)/sim/$$t.log 2>&1 \
	        && tail -n 1 $(BUILD)/sim/$$t.log | grep -qx 'BENCH PASS'; then \
	        pass=$$((pass + 1)); \
	    else \
	        fail=$$((fail + 1)); \
	        echo "  failed: $$(grep -m1 -E 'BENCH FAIL|Error|error' $(BUILD)/sim/$$t.log || tail -n 1 $(BUILD)/sim/$$t.log)"; \
	    fi; \
	    grep '^FIGURE' $(BUILD)/sim/$$t.log || true; \
	done; \
	echo "bench: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# Model-check the ordering protocol (outside CI)
model:
	bash model/murphi/run.sh

clean:
	rm -rf $(BUILD)
