# Tool commands

KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIBS := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(KIT_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(KIT_REF)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Synthesis, layout, simulation and equivalence
SYNTH = gatesyn --run-record $(BUILD)/synth.run.json tools/synth.tcl
# Synthesis into a folder of its own, with its record there
SYNTH_INTO = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1)
# Synthesis of a block of logic alone, whose ports the design's constraints do not name; its record
# would count each dropped constraint against the run, so none is written
SYNTH_BLOCK = gatesyn tools/synth.tcl
SYNTH_REF = gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
    --threads $(THREADS)
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_HOOKS := tools/hooks
SIM_POPPY = poppy sim --threads $(THREADS)
EQCHECK = eqcheck

.PHONY: synth equiv

# Synthesize at the slow corner
# SYNTH_PARAMETERS overrides parameters of the top for a trial (CHANNELS=48).
SYNTH_PARAMETERS ?=

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: tools/synth.tcl constraints/dbd_func.sdc $(RTL)
	mkdir -p $(BUILD)
	rm -rf $(BUILD)/synth_stages
	$(SYNTH) $(BUILD) $(THREADS) $(TOP) $(SYNTH_PARAMETERS) $(RTL) 2>&1 | tee $(BUILD)/synth.log

# Prove a netlist equal to the RTL
# The scan outputs come off both sides, and the scan enable is held at 0. The checker refuses paths
# through a symbolic link, so it runs in the real build folder with its inputs one folder below.
EQUIV_NETLIST ?= $(BUILD)/synth.v
EQUIV_STAGES ?= $(BUILD)/synth_stages
EQUIV_DIR := $(BUILD)/equiv

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	$(SYNTH_REF) --remove-port scan_out --findings $(EQUIV_DIR)/ref/findings.txt \
	    -o $(EQUIV_DIR)/ref/$(TOP).v $(RTL)
	python3 tools/eqcheck/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/net/$(TOP).v $(TOP) scan_out
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@KIT@|$(KIT_REF)|g" -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck/job.yaml.in > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config job.yaml

# Gate-level scan flush and four-state reset runs
include tools/netsim.mk
