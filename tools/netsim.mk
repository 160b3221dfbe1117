# Gate-level simulation

# Keep the default goal of the including makefile
NETSIM_SAVED_GOAL := $(.DEFAULT_GOAL)

NETLIST ?= $(BUILD)/final.v
SCAN_CHAIN_FILE ?= $(BUILD)/scan_chains.txt
NETSIM_DIR := build/scan
NETSIM_THREADS := 4

# Four-state run from X with the kit's functional models
# No start value is given to any register, and the specify blocks are off, so the cells have
# no delay. A flop whose clock passes more buffers than its neighbour's could then take the
# neighbour's new value, but Poppy kept the old one with 40 clock buffers between two flops of
# a chain, so the kit's unit delay stays empty. The time-out ends a hung run as a failure.
NETSIM = timeout 900 poppy sim --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
    -nospecify --seed 1 --top tb
NETSIM_SOURCES = $(CELL_MODELS) $(MACRO_MODELS)
NETSIM_MODEL_FILES = $(KIT_VERILOG)/sky130_fd_sc_hd.v $(MACRO_MODELS)

# Keep the kit models' port warnings out of the console, but not out of the log
NETSIM_QUIET := grep -v -e 'warning: a port without net type' -e 'more like \[row'

.PHONY: scan_flush scan_flush_defect xreset xreset_defect

# Check the chain structure, then shift through all 16 chains
# $(1) is the netlist and $(2) the output folder. The simulation runs even when the structure
# check fails, so that both verdicts are seen.
define scan_flush_run
set -o pipefail; \
mkdir -p $(2); \
rm -f $(2)/chains.f $(2)/physical_cells.v $(2)/structure.log $(2)/flush.log; \
structure=0; \
python3 tests/scan/check_chains.py --netlist $(1) --chains $(SCAN_CHAIN_FILE) --out $(2) \
    --models $(NETSIM_MODEL_FILES) 2>&1 | tee $(2)/structure.log || structure=1; \
flush=1; \
if [ -f $(2)/chains.f ]; then \
    flush=0; \
    $(NETSIM) -f tests/scan/scan_flush.f $(NETSIM_SOURCES) $(1) $(2)/physical_cells.v -f $(2)/chains.f \
        2>&1 | tee $(2)/flush.log | $(NETSIM_QUIET) || flush=1; \
    grep -qx 'scan flush: 16 passed, 0 failed' $(2)/flush.log || flush=1; \
fi; \
echo "scan_flush: $(1): structure $$([ $$structure -eq 0 ] && echo pass || echo FAIL)," \
    "flush $$([ $$flush -eq 0 ] && echo pass || echo FAIL)"; \
[ $$structure -eq 0 ] && [ $$flush -eq 0 ]
endef

scan_flush:
	$(call scan_flush_run,$(NETLIST),$(NETSIM_DIR)/flush)

# Show the flush failing on broken chains
# The copy leaves one scan input of chain 3 open and crosses chains 8 and 9, so exactly those
# three must fail, in the structure check and in the simulation.
SCAN_DEFECT_DIR := $(NETSIM_DIR)/flush_defect

scan_flush_defect:
	mkdir -p $(SCAN_DEFECT_DIR)
	python3 tests/scan/break_chain.py --netlist $(NETLIST) --chains $(SCAN_CHAIN_FILE) \
	    --cut 3 --swap 8 9 --out $(SCAN_DEFECT_DIR)/broken.v
	if $(call scan_flush_run,$(SCAN_DEFECT_DIR)/broken.v,$(SCAN_DEFECT_DIR)); then \
	    echo "scan_flush_defect: the flush passed a netlist with broken chains"; exit 1; \
	fi
	python3 tests/scan/expect_failures.py --log $(SCAN_DEFECT_DIR)/structure.log \
	    --label 'structure chain' --failing 3 8 9
	python3 tests/scan/expect_failures.py --log $(SCAN_DEFECT_DIR)/flush.log \
	    --label 'flush chain' --failing 3 8 9
	echo "scan_flush_defect: the broken chains were caught"

# Four-state reset check
# $(1) is the netlist and $(2) the output folder.
define xreset_run
set -o pipefail; \
mkdir -p $(2) && \
rm -f $(2)/physical_cells.v $(2)/xreset.log && \
python3 tests/scan/physical_cells.py --netlist $(1) --out $(2)/physical_cells.v \
    --models $(NETSIM_MODEL_FILES) && \
{ $(NETSIM) -f tests/xreset/xreset.f $(NETSIM_SOURCES) $(1) $(2)/physical_cells.v \
    2>&1 | tee $(2)/xreset.log | $(NETSIM_QUIET); } && \
grep -qx 'xreset: 4 passed, 0 failed' $(2)/xreset.log
endef

xreset:
	$(call xreset_run,$(NETLIST),$(NETSIM_DIR)/xreset)
	echo "xreset: $(NETLIST): every control output known after each reset"

# Show the reset check failing on a register left without reset
# One copy cuts the reset of the hdr_valid output register. The other cuts the reset of the
# top bit of the flow-macro sweep counter, which is the sweep-done flag behind hreq_ready and
# desc_ready. Each run must fail and name the output that stayed unknown.
XRESET_DEFECT_DIR := $(NETSIM_DIR)/xreset_defect

xreset_defect:
	mkdir -p $(XRESET_DEFECT_DIR)/output $(XRESET_DEFECT_DIR)/sweep
	python3 tests/xreset/cut_reset.py --netlist $(NETLIST) --output hdr_valid \
	    --out $(XRESET_DEFECT_DIR)/output/cut.v
	if $(call xreset_run,$(XRESET_DEFECT_DIR)/output/cut.v,$(XRESET_DEFECT_DIR)/output); then \
	    echo "xreset_defect: the check passed hdr_valid without reset"; exit 1; \
	fi
	grep -q '^xreset both .*FAIL.*hdr_valid' $(XRESET_DEFECT_DIR)/output/xreset.log
	python3 tests/xreset/cut_reset.py --netlist $(NETLIST) --register 'u_flow_stage.sweep_count[9]' \
	    --out $(XRESET_DEFECT_DIR)/sweep/cut.v
	if $(call xreset_run,$(XRESET_DEFECT_DIR)/sweep/cut.v,$(XRESET_DEFECT_DIR)/sweep); then \
	    echo "xreset_defect: the check passed a sweep counter without reset"; exit 1; \
	fi
	grep -q '^xreset both .*FAIL.*hreq_ready' $(XRESET_DEFECT_DIR)/sweep/xreset.log
	echo "xreset_defect: both registers without reset were caught"

.DEFAULT_GOAL := $(NETSIM_SAVED_GOAL)
