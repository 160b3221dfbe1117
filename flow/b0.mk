# B0 timing ECO

A0_BUILD ?= $(BUILD)
B0_BUILD ?= build/dbd_b0
B0_START := $(B0_BUILD)/a0
B0_REPORTS := $(B0_BUILD)/reports
B0_LOGS := $(B0_BUILD)/logs
B0_STAMPS := $(B0_BUILD)/stamps
B0_MODES := func shift
B0_INSTANCE_BUDGET := 2500
B0_HOLD_AREA_PCT := 2.0
B0_ENV = BUILD=$(B0_BUILD) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) HOOKS=$(PNR_HOOKS)
B0_SDC = constraints/b0/dbd_$(1).sdc
B0_LEFS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(wildcard $(KIT_DIR)/sky130_sram_*.lef)
B0_INPUTS := $(CLOSING_COMMON) constraints/dbd_func.sdc constraints/dbd_shift.sdc $(call B0_SDC,func) $(call B0_SDC,shift)

.PHONY: b0 b0_size b0_check b0_check_defect b0_clock_report b0_netsim equiv-b0

# Copy the routed A0 layout, its netlist and the committed RTL and bench
# Only the routed database is a prerequisite, so that B0 never starts a layout run in the A0 folder.
# The copy is redone when the content of what it copies changes, not its date, so that a rebuilt
# A0 equal to the last one leaves B0 standing.
# The synthesis stages come with the netlist, and are not listed, since they may not exist yet
# when make reads this file.
B0_COPIED = $(A0_BUILD)/7_final.odb $(A0_BUILD)/final.def $(A0_BUILD)/synth.v $(A0_BUILD)/reports/6_tune.rpt \
    $(shell git ls-files rtl tb)

$(B0_STAMPS)/start.stamp: $(A0_BUILD)/7_final.odb FORCE
	@flow/stamp.sh $@ $(B0_COPIED)

# Content stamps of the committed files that each B0 step reads
$(B0_STAMPS)/figures.stamp: FORCE
	@flow/stamp.sh $@ flow/b0_figures.tcl $(B0_INPUTS)

$(B0_STAMPS)/size.stamp: FORCE
	@flow/stamp.sh $@ flow/checks/b0.py

$(B0_STAMPS)/finish.stamp: FORCE
	@flow/stamp.sh $@ flow/finish.tcl flow/tune.tcl flow/resize.tcl flow/tune.sh signoff/dbd_b0.toml $(B0_INPUTS)

$(B0_STAMPS)/gds.stamp: FORCE
	@flow/stamp.sh $@ flow/gds.py

$(B0_STAMPS)/patches.stamp: FORCE
	@flow/stamp.sh $@ $(B0_PATCHES)

$(B0_START)/7_final.odb: $(B0_STAMPS)/start.stamp
	rm -rf $(B0_START)
	mkdir -p $(B0_START) $(B0_LOGS)
	cp -r $(A0_BUILD)/final.def $(A0_BUILD)/synth.v $(A0_BUILD)/synth_stages $(A0_BUILD)/reports/6_tune.rpt $(B0_START)/
	git archive HEAD rtl tb | tar -x -C $(B0_START)
	cp $(A0_BUILD)/7_final.odb $@

# Apply the ECO's RTL and bench patches to a copy
B0_PATCHES := $(sort $(wildcard eco/*.patch))

$(B0_BUILD)/src/patches.txt: $(B0_START)/7_final.odb $(B0_STAMPS)/patches.stamp
	rm -rf $(B0_BUILD)/src
	mkdir -p $(B0_BUILD)/src
	cp -r $(B0_START)/rtl $(B0_START)/tb $(B0_BUILD)/src/
	for patch in $(B0_PATCHES); do echo "b0: applying $$patch"; patch -p1 -d $(B0_BUILD)/src < $$patch; done
	echo "$(words $(B0_PATCHES)) patches: $(B0_PATCHES)" | tee $@

# Time the start in each mode
$(B0_REPORTS)/b0_start_%.rpt: $(B0_START)/7_final.odb $(B0_STAMPS)/figures.stamp
	B0_LAYOUT=$< B0_STAGE=start B0_MODE=$* SDC=$(call B0_SDC,$*) $(B0_ENV) $(PNR) flow/b0_figures.tcl \
	    2>&1 | tee $(B0_LOGS)/b0_start_$*.log

# Hold the ECO to what the budget can repair
$(B0_REPORTS)/b0_size.txt: $(foreach mode,$(B0_MODES),$(B0_REPORTS)/b0_start_$(mode).rpt) $(B0_STAMPS)/size.stamp
	python3 flow/checks/b0.py size --budget $(B0_INSTANCE_BUDGET) $(filter %.rpt,$^) | tee $@

b0_size: $(B0_REPORTS)/b0_size.txt

# Repair in rounds on the sign-off's extraction of the copy
# Every start cell keeps its size and place, so the rounds only add buffers, which alone move in
# legalization. The first round judges the copy itself.
$(B0_BUILD)/final.def $(B0_BUILD)/final.v &: $(B0_REPORTS)/b0_size.txt $(B0_START)/7_final.odb \
    $(B0_STAMPS)/finish.stamp
	SDC=$(call B0_SDC,func) TUNE_ROUNDS=3 TUNE_KEEP_PLACES=1 TUNE_TEST_NETS=1 TUNE_RESIZE_IN_PLACE=1 $(B0_ENV) PNR="$(PNR)" flow/tune.sh $(B0_BUILD) signoff/dbd_b0.toml \
	    a0/7_final $(B0_START)/6_tune.rpt 2>&1 | tee $(B0_LOGS)/7_finish.log

# Time the final layout in each mode
$(B0_REPORTS)/b0_final_%.rpt: $(B0_BUILD)/final.def $(B0_STAMPS)/figures.stamp
	B0_LAYOUT=$(B0_BUILD)/7_final.odb B0_STAGE=final B0_MODE=$* SDC=$(call B0_SDC,$*) $(B0_ENV) $(PNR) \
	    flow/b0_figures.tcl 2>&1 | tee $(B0_LOGS)/b0_final_$*.log

# Merge the GDS
$(B0_BUILD)/final.gds: $(B0_BUILD)/final.def $(B0_STAMPS)/gds.stamp $(KIT_DIR)/views.done
	$(PYTHON_EXE) flow/gds.py --def $(B0_BUILD)/final.def --out $@ --kit $(KIT_DIR) 2>&1 | tee $(B0_LOGS)/gds.log

b0: $(B0_BUILD)/final.gds $(foreach mode,$(B0_MODES),$(B0_REPORTS)/b0_final_$(mode).rpt) $(B0_BUILD)/src/patches.txt

# Hold B0 to its instance budget and hold-buffer share
b0_check: $(B0_BUILD)/final.def
	python3 flow/checks/b0.py targets --start $(B0_START)/final.def --final $(B0_BUILD)/final.def \
	    --lef $(B0_LEFS) --budget $(B0_INSTANCE_BUDGET) --hold-area-pct $(B0_HOLD_AREA_PCT)

# The clock report on the B0 layout with B0's constraints, its files in the B0 folder
b0_clock_report: $(B0_BUILD)/final.def
	$(MAKE) --no-print-directory clock_report CLOCK_LAYOUT=$(B0_BUILD)/final.def CLOCK_SDC=$(call B0_SDC,func) \
	    LAYOUT_LOGS=$(B0_LOGS) CLOCK_ENV="$(B0_ENV)"

# The scan flush and the reset check on the B0 netlist, with A0's chains, in the B0 folder
b0_netsim: $(B0_BUILD)/final.v
	$(MAKE) --no-print-directory scan_flush xreset NETLIST=$(B0_BUILD)/final.v NETSIM_DIR=$(B0_BUILD)/netsim

# Show that the checks pass a sound ECO and fail one over its targets, one whose resized cell
# moved, a start too large to repair and a start report cut short
B0_DEFECTS = $(B0_BUILD)/defects
B0_CASE = python3 flow/checks/b0.py targets --start $(B0_DEFECTS)/start.def --final $(B0_DEFECTS)/$(1).def \
    --lef tests/cases/b0/cells.lef --budget $(B0_INSTANCE_BUDGET) --hold-area-pct $(B0_HOLD_AREA_PCT)

b0_check_defect:
	rm -rf $(B0_DEFECTS)
	python3 tests/cases/b0/make_defects.py --out $(B0_DEFECTS)
	$(call B0_CASE,sound) > $(B0_DEFECTS)/sound.log 2>&1 \
	    || { cat $(B0_DEFECTS)/sound.log; echo "b0_check_defect: the check failed a sound ECO"; exit 1; }
	cat $(B0_DEFECTS)/sound.log
	if $(call B0_CASE,over) > $(B0_DEFECTS)/over.log 2>&1; then \
	    cat $(B0_DEFECTS)/over.log; echo "b0_check_defect: the check passed an ECO over its targets"; exit 1; \
	fi
	cat $(B0_DEFECTS)/over.log
	for item in instances start_cells hold_buffer_area; do \
	    grep -q "^b0: FAIL $$item:" $(B0_DEFECTS)/over.log \
	        || { echo "b0_check_defect: $$item was not caught"; exit 1; }; \
	done
	if $(call B0_CASE,resized_moved) > $(B0_DEFECTS)/resized_moved.log 2>&1; then \
	    cat $(B0_DEFECTS)/resized_moved.log; echo "b0_check_defect: the check passed a resized cell that moved"; exit 1; \
	fi
	cat $(B0_DEFECTS)/resized_moved.log
	grep -q '^b0: FAIL start_cells:' $(B0_DEFECTS)/resized_moved.log \
	    || { echo "b0_check_defect: the moved resized cell was not caught"; exit 1; }
	if python3 flow/checks/b0.py size --budget $(B0_INSTANCE_BUDGET) $(B0_DEFECTS)/b0_start_func.rpt \
	    > $(B0_DEFECTS)/size.log 2>&1; then \
	    cat $(B0_DEFECTS)/size.log; echo "b0_check_defect: the size check passed a start over the budget"; exit 1; \
	fi
	cat $(B0_DEFECTS)/size.log
	grep -q '^b0: FAIL size:' $(B0_DEFECTS)/size.log || { echo "b0_check_defect: size was not caught"; exit 1; }
	if python3 flow/checks/b0.py size --budget $(B0_INSTANCE_BUDGET) tests/cases/b0/b0_start_cut.rpt \
	    > $(B0_DEFECTS)/cut.log 2>&1; then \
	    cat $(B0_DEFECTS)/cut.log; echo "b0_check_defect: the size check passed a report without figures"; exit 1; \
	fi
	cat $(B0_DEFECTS)/cut.log
	grep -q 'lacks slew_pins_ss' $(B0_DEFECTS)/cut.log || { echo "b0_check_defect: the cut report was not caught"; exit 1; }
	echo "b0_check_defect: every defect was caught"

# Prove the B0 netlist, scan held off, equal to the frozen RTL with the ECO's patches
# The proof runs in the B0 folder with the synthesis stages of the A0 netlist that B0 started from.
equiv-b0: $(B0_BUILD)/final.v $(B0_BUILD)/src/patches.txt
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(B0_BUILD)/equiv EQUIV_NETLIST=$(B0_BUILD)/final.v \
	    EQUIV_STAGES=$(B0_START)/synth_stages RTL="$$(echo $(B0_BUILD)/src/rtl/*.sv)"
