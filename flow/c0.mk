# C0 functional ECO on B0's routed layout

C0_BUILD ?= build/dbd_c0
C0_START := $(C0_BUILD)/b0
C0_SRC := $(C0_BUILD)/src
C0_SYNTH := $(C0_BUILD)/synth
C0_LOGIC := $(C0_BUILD)/logic
C0_REPORTS := $(C0_BUILD)/reports
C0_LOGS := $(C0_BUILD)/logs
C0_STAMPS := $(C0_BUILD)/stamps
C0_PATCHES := $(sort $(wildcard eco/c0/*.patch))
C0_MODES := func shift
C0_INSTANCE_BUDGET := 2500
C0_ENV = BUILD=$(C0_BUILD) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) HOOKS=$(PNR_HOOKS)
C0_SDC = constraints/b0/dbd_$(1).sdc
C0_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
C0_INPUTS := $(CLOSING_COMMON) constraints/dbd_func.sdc constraints/dbd_shift.sdc $(call C0_SDC,func) $(call C0_SDC,shift)

.PHONY: c0 c0_src c0_check c0_clock_report c0_netsim equiv-c0

# Copy the routed B0 layout and its netlist
# Only B0's routed database is a prerequisite, so that C0 never starts a layout run in the B0
# folder. The copy is redone when the content of what it copies changes.
C0_COPIED = $(B0_BUILD)/7_final.odb $(B0_BUILD)/final.def $(B0_BUILD)/final.v $(B0_BUILD)/reports/6_tune.rpt

$(C0_STAMPS)/start.stamp: $(B0_BUILD)/7_final.odb FORCE
	@flow/stamp.sh $@ $(C0_COPIED)

$(C0_START)/7_final.odb: $(C0_STAMPS)/start.stamp
	rm -rf $(C0_START)
	mkdir -p $(C0_START) $(C0_LOGS)
	cp $(B0_BUILD)/final.def $(B0_BUILD)/final.v $(B0_BUILD)/reports/6_tune.rpt $(C0_START)/
	cp $(B0_BUILD)/7_final.odb $@

# Apply the C0 patches to a copy of the committed RTL, bench and reference model
$(C0_STAMPS)/patches.stamp: FORCE
	@flow/stamp.sh $@ $(C0_PATCHES) $(shell git ls-files rtl tb model/dbd_model.sv)

$(C0_SRC)/patches.txt: $(C0_STAMPS)/patches.stamp
	rm -rf $(C0_SRC)
	mkdir -p $(C0_SRC)
	git archive HEAD rtl tb model/dbd_model.sv | tar -x -C $(C0_SRC)
	for patch in $(C0_PATCHES); do echo "c0: applying $$patch"; patch -p1 -d $(C0_SRC) < $$patch; done
	echo "$(words $(C0_PATCHES)) patches: $(C0_PATCHES)" | tee $@

c0_src: $(C0_SRC)/patches.txt

# Synthesize the patched RTL with the frozen script, for the proofs
$(C0_SYNTH)/synth.v: $(C0_SRC)/patches.txt tools/synth.tcl constraints/dbd_func.sdc
	rm -rf $(C0_SYNTH)
	mkdir -p $(C0_SYNTH)
	$(call SYNTH_INTO,$(C0_SYNTH)) $(THREADS) $(TOP) $$(ls $(C0_SRC)/rtl/*.sv | sort) 2>&1 | tee $(C0_SYNTH)/synth.log

# Find the nets of B0 that the new logic reuses, and write the logic on them
$(C0_STAMPS)/logic.stamp: FORCE
	@flow/stamp.sh $@ flow/c0/netlist.py flow/c0/match.py flow/c0/logic.py flow/c0/edits.py

$(C0_LOGIC)/follower.sv $(C0_LOGIC)/map.json &: $(C0_START)/7_final.odb $(C0_STAMPS)/logic.stamp
	mkdir -p $(C0_LOGIC)
	python3 flow/c0/match.py --netlist $(C0_START)/final.v --liberty $(C0_LIBERTY) \
	    --out $(C0_LOGIC)/match.json 2>&1 | tee $(C0_LOGIC)/match.log
	python3 flow/c0/logic.py --match $(C0_LOGIC)/match.json --out $(C0_LOGIC)/follower.sv \
	    --map $(C0_LOGIC)/map.json 2>&1 | tee -a $(C0_LOGIC)/match.log

# Synthesize the new logic alone with the frozen script
$(C0_LOGIC)/synth.v: $(C0_LOGIC)/follower.sv tools/synth.tcl
	rm -rf $(C0_LOGIC)/synth
	mkdir -p $(C0_LOGIC)/synth
	$(SYNTH_BLOCK) $(C0_LOGIC)/synth $(THREADS) dbd_c0_follower $< 2>&1 | tee $(C0_LOGIC)/synth.log
	cp $(C0_LOGIC)/synth/synth.v $@

$(C0_LOGIC)/edits.tcl: $(C0_LOGIC)/synth.v $(C0_LOGIC)/map.json
	python3 flow/c0/edits.py --logic $< --map $(C0_LOGIC)/map.json --out $@

# Add the logic to a copy of B0's database, place it beside what it connects to and route it
$(C0_STAMPS)/eco.stamp: FORCE
	@flow/stamp.sh $@ flow/c0_eco.tcl $(C0_INPUTS)

$(C0_BUILD)/6_c0_eco.odb: $(C0_LOGIC)/edits.tcl $(C0_START)/7_final.odb $(C0_STAMPS)/eco.stamp
	C0_FROM=$(C0_START)/7_final.odb C0_EDITS=$(C0_LOGIC)/edits.tcl SDC=$(call C0_SDC,func) $(C0_ENV) \
	    $(PNR) flow/c0_eco.tcl 2>&1 | tee $(C0_LOGS)/6_c0_eco.log

# Route what the ECO stage left
$(C0_STAMPS)/clean.stamp: FORCE
	@flow/stamp.sh $@ flow/c0_clean.tcl $(CLOSING_COMMON)

$(C0_BUILD)/6_c0_clean.odb: $(C0_BUILD)/6_c0_eco.odb $(C0_STAMPS)/clean.stamp
	$(C0_ENV) $(PNR) flow/c0_clean.tcl 2>&1 | tee $(C0_LOGS)/6_c0_clean.log

# Repair in B0's rounds on the sign-off's extraction
$(C0_STAMPS)/finish.stamp: FORCE
	@flow/stamp.sh $@ flow/finish.tcl flow/tune.tcl flow/resize.tcl flow/tune.sh signoff/dbd_c0.toml $(C0_INPUTS)

$(C0_BUILD)/final.def $(C0_BUILD)/final.v &: $(C0_BUILD)/6_c0_clean.odb $(C0_STAMPS)/finish.stamp
	SDC=$(call C0_SDC,func) TUNE_ROUNDS=3 TUNE_KEEP_PLACES=1 TUNE_TEST_NETS=1 TUNE_RESIZE_IN_PLACE=1 $(C0_ENV) \
	    PNR="$(PNR)" flow/tune.sh $(C0_BUILD) signoff/dbd_c0.toml 6_c0_clean $(C0_REPORTS)/6_c0_clean.rpt \
	    2>&1 | tee $(C0_LOGS)/7_finish.log

# Time the final layout in each mode
$(C0_REPORTS)/b0_final_%.rpt: $(C0_BUILD)/final.def $(B0_STAMPS)/figures.stamp
	B0_LAYOUT=$(C0_BUILD)/7_final.odb B0_STAGE=final B0_MODE=$* SDC=$(call C0_SDC,$*) $(C0_ENV) $(PNR) \
	    flow/b0_figures.tcl 2>&1 | tee $(C0_LOGS)/c0_final_$*.log

# Merge the GDS
$(C0_BUILD)/final.gds: $(C0_BUILD)/final.def $(B0_STAMPS)/gds.stamp $(KIT_DIR)/views.done
	$(PYTHON_EXE) flow/gds.py --def $(C0_BUILD)/final.def --out $@ --kit $(KIT_DIR) 2>&1 | tee $(C0_LOGS)/gds.log

c0: $(C0_BUILD)/final.gds $(foreach mode,$(C0_MODES),$(C0_REPORTS)/b0_final_$(mode).rpt) $(C0_SYNTH)/synth.v

# The clock report on the C0 layout with B0's constraints, its files in the C0 folder
c0_clock_report: $(C0_BUILD)/final.def
	$(MAKE) --no-print-directory clock_report CLOCK_LAYOUT=$(C0_BUILD)/final.def CLOCK_SDC=$(call C0_SDC,func) \
	    LAYOUT_LOGS=$(C0_LOGS) CLOCK_ENV="$(C0_ENV)"

# The scan flush and the reset check on the C0 netlist, with A0's chains, in the C0 folder
c0_netsim: $(C0_BUILD)/final.v
	$(MAKE) --no-print-directory scan_flush xreset NETLIST=$(C0_BUILD)/final.v NETSIM_DIR=$(C0_BUILD)/netsim

# Hold C0 to B0's hold-buffer share, against the B0 layout it started from
c0_check: $(C0_BUILD)/final.def
	python3 flow/checks/b0.py targets --start $(C0_START)/final.def --final $(C0_BUILD)/final.def \
	    --lef $(B0_LEFS) --budget $(C0_INSTANCE_BUDGET) --hold-area-pct $(B0_HOLD_AREA_PCT)

# Prove the C0 netlist, scan held off, equal to the patched RTL
equiv-c0: $(C0_BUILD)/final.v $(C0_SYNTH)/synth.v
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(C0_BUILD)/equiv EQUIV_NETLIST=$(C0_BUILD)/final.v \
	    EQUIV_STAGES=$(C0_SYNTH)/synth_stages RTL="$$(echo $(C0_SRC)/rtl/*.sv)"
