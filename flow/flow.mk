# Layout stages

KIT_DIR := build/kit
STAMPS := $(BUILD)/stamps
LAYOUT_LOGS := $(BUILD)/logs
LAYOUT_ENV = BUILD=$(BUILD) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) HOOKS=$(PNR_HOOKS)
LAYOUT_COMMON := flow/settings.tcl flow/views.tcl

.PHONY: kit_views floorplan pdn place place_check place_check_defects place_picture FORCE

FORCE:

# Run-time SRAM views
$(STAMPS)/kit_views.stamp: FORCE
	@flow/stamp.sh $@ flow/kit_views.sh

$(KIT_DIR)/views.done: $(STAMPS)/kit_views.stamp
	flow/kit_views.sh $(KIT_DIR)

kit_views: $(KIT_DIR)/views.done

# Floorplan
$(STAMPS)/1_floorplan.stamp: $(STAMPS)/kit_views.stamp $(BUILD)/synth.v FORCE
	@flow/stamp.sh $@ flow/floorplan.tcl flow/utilization.tcl $(LAYOUT_COMMON) \
	    $(BUILD)/synth.v $(STAMPS)/kit_views.stamp

$(BUILD)/1_floorplan.odb: $(STAMPS)/1_floorplan.stamp $(KIT_DIR)/views.done
	mkdir -p $(LAYOUT_LOGS)
	$(LAYOUT_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(LAYOUT_LOGS)/1_floorplan.log

floorplan: $(BUILD)/1_floorplan.odb

# Power grid
$(STAMPS)/2_pdn.stamp: $(STAMPS)/1_floorplan.stamp FORCE
	@flow/stamp.sh $@ flow/pdn.tcl $(LAYOUT_COMMON) $(STAMPS)/1_floorplan.stamp

$(BUILD)/2_pdn.odb: $(STAMPS)/2_pdn.stamp $(BUILD)/1_floorplan.odb
	$(LAYOUT_ENV) $(PNR) flow/pdn.tcl 2>&1 | tee $(LAYOUT_LOGS)/2_pdn.log

pdn: $(BUILD)/2_pdn.odb

# Placement with scan
$(STAMPS)/3_place.stamp: $(STAMPS)/2_pdn.stamp FORCE
	@flow/stamp.sh $@ flow/place.tcl flow/scan.tcl flow/density.tcl $(LAYOUT_COMMON) \
	    constraints/dbd_func.sdc $(STAMPS)/2_pdn.stamp

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v &: $(STAMPS)/3_place.stamp $(BUILD)/2_pdn.odb
	$(LAYOUT_ENV) $(PNR) flow/place.tcl 2>&1 | tee $(LAYOUT_LOGS)/3_place.log

place: $(BUILD)/3_place.odb

# Hold the placed design to the floorplan and scan targets
# A failing item passes only as a miss listed in signoff/pending (place_check.ITEM).
place_check: $(BUILD)/3_place.odb
	if $(LAYOUT_ENV) $(PNR) flow/checks/placed.tcl > $(LAYOUT_LOGS)/place_check.log 2>&1; then \
	    grep -E '^(PASS|FAIL)' $(LAYOUT_LOGS)/place_check.log; exit 0; \
	fi; \
	grep -E '^(PASS|FAIL)' $(LAYOUT_LOGS)/place_check.log; \
	grep -q '^FAIL' $(LAYOUT_LOGS)/place_check.log \
	    || { echo "place_check: the check did not finish"; tail -n 20 $(LAYOUT_LOGS)/place_check.log; exit 1; }; \
	unlisted=0; \
	for item in $$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(LAYOUT_LOGS)/place_check.log | sort -u); do \
	    if grep -q "^place_check\.$$item " signoff/pending; then echo "place_check: $$item is a listed miss"; \
	    else echo "place_check: $$item failed and is not listed in signoff/pending"; unlisted=1; fi; \
	done; \
	test $$unlisted -eq 0

# Show that the check fails on a placed design with known defects
PLACE_DEFECTS := keepout_cells pin_sides macro_orientation macro_legal supplies routing_layers eco_density scan_chains

place_check_defects: $(BUILD)/3_place.odb
	if CHECK_CASE=tests/cases/placed_defects.tcl $(LAYOUT_ENV) $(PNR) flow/checks/placed.tcl \
	    > $(LAYOUT_LOGS)/place_check_defects.log 2>&1; then \
	    echo "place_check_defects: the check passed a design with defects"; exit 1; \
	fi
	grep '^FAIL' $(LAYOUT_LOGS)/place_check_defects.log
	for item in $(PLACE_DEFECTS); do \
	    grep -q "^FAIL $$item:" $(LAYOUT_LOGS)/place_check_defects.log \
	        || { echo "place_check_defects: $$item was not caught"; exit 1; }; \
	done
	grep -q 'ends on synchronizer stage' $(LAYOUT_LOGS)/place_check_defects.log \
	    || { echo "place_check_defects: the chain end on a synchronizer was not caught"; exit 1; }
	echo "place_check_defects: every defect was caught"

# Picture of the placed layout
$(BUILD)/3_place.png: $(BUILD)/3_place.def flow/picture.tcl
	BUILD=$(BUILD) KIT_DIR=$(KIT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

place_picture: $(BUILD)/3_place.png

# Clock trees and timing repair at both corners
CLOSING_COMMON := flow/closing.tcl flow/corners.tcl flow/settings.tcl

$(STAMPS)/4_cts.stamp: $(STAMPS)/3_place.stamp FORCE
	@flow/stamp.sh $@ flow/cts.tcl $(CLOSING_COMMON) $(wildcard $(PNR_HOOKS)/cts.tcl) $(STAMPS)/3_place.stamp

$(BUILD)/4_cts.odb: $(STAMPS)/4_cts.stamp $(BUILD)/3_place.odb
	$(LAYOUT_ENV) $(PNR) flow/cts.tcl 2>&1 | tee $(LAYOUT_LOGS)/4_cts.log

cts: $(BUILD)/4_cts.odb

# Global routing, with antenna and timing repair
$(STAMPS)/5_grt.stamp: $(STAMPS)/4_cts.stamp FORCE
	@flow/stamp.sh $@ flow/grt.tcl $(CLOSING_COMMON) $(wildcard $(PNR_HOOKS)/grt.tcl) $(STAMPS)/4_cts.stamp

$(BUILD)/5_grt.odb: $(STAMPS)/5_grt.stamp $(BUILD)/4_cts.odb
	$(LAYOUT_ENV) $(PNR) flow/grt.tcl 2>&1 | tee $(LAYOUT_LOGS)/5_grt.log

grt: $(BUILD)/5_grt.odb

# Detailed routing
$(STAMPS)/6_route.stamp: $(STAMPS)/5_grt.stamp FORCE
	@flow/stamp.sh $@ flow/route.tcl $(CLOSING_COMMON) $(wildcard $(PNR_HOOKS)/route.tcl) $(STAMPS)/5_grt.stamp

$(BUILD)/6_route.odb: $(STAMPS)/6_route.stamp $(BUILD)/5_grt.odb
	$(LAYOUT_ENV) $(PNR) flow/route.tcl 2>&1 | tee $(LAYOUT_LOGS)/6_route.log

route: $(BUILD)/6_route.odb

# Timing ECO on the extracted routes
$(STAMPS)/6_eco.stamp: $(STAMPS)/6_route.stamp FORCE
	@flow/stamp.sh $@ flow/eco.tcl $(CLOSING_COMMON) $(wildcard $(PNR_HOOKS)/eco.tcl) $(STAMPS)/6_route.stamp

$(BUILD)/6_eco.odb: $(STAMPS)/6_eco.stamp $(BUILD)/6_route.odb
	$(LAYOUT_ENV) $(PNR) flow/eco.tcl 2>&1 | tee $(LAYOUT_LOGS)/6_eco.log

eco: $(BUILD)/6_eco.odb

# Fill, final views, and repair rounds on the sign-off's extraction
# The rounds swap drivers in place and buffer at drivers and along routes before any other repair,
# because the nets that plain buffering adds can be led round crowded channels by the router, which
# left 6 pins over the limit and -0.19 ns at ss on a layout that these rounds closed in one repair.
$(STAMPS)/7_finish.stamp: $(STAMPS)/6_eco.stamp FORCE
	@flow/stamp.sh $@ flow/finish.tcl flow/tune.tcl flow/resize.tcl flow/tune.sh flow/flow.mk $(CLOSING_COMMON) $(STAMPS)/6_eco.stamp

$(BUILD)/final.def $(BUILD)/final.v &: $(STAMPS)/7_finish.stamp $(BUILD)/6_eco.odb
	$(LAYOUT_ENV) TUNE_TEST_NETS=1 TUNE_RESIZE_IN_PLACE=1 PNR="$(PNR)" flow/tune.sh $(BUILD) signoff/$(DESIGN).toml \
	    6_eco 2>&1 | tee $(LAYOUT_LOGS)/7_finish.log

finish: $(BUILD)/final.def

.PHONY: cts grt route eco finish

.PHONY: gds gds_defect picture clock_report clock_report_defect

# GDS of the routed layout
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py $(KIT_DIR)/views.done
	mkdir -p $(LAYOUT_LOGS)
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --out $@ --kit $(KIT_DIR) 2>&1 | tee $(LAYOUT_LOGS)/gds.log

gds: $(BUILD)/final.gds

# Show that the merge fails on a missing SRAM layout and on lost vias
gds_defect: $(BUILD)/3_place.def $(KIT_DIR)/views.done
	mkdir -p $(LAYOUT_LOGS)
	tests/cases/gds_defects.sh $(BUILD)/3_place.def $(BUILD)/gds_defects 2>&1 | tee $(LAYOUT_LOGS)/gds_defect.log

# Picture of the routed layout
$(BUILD)/final.png: $(BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final.def BUILD=$(BUILD) KIT_DIR=$(KIT_DIR) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl

picture: $(BUILD)/final.png

# Clock latency and skew of the routed trees
CLOCK_LAYOUT ?= $(BUILD)/final.def
CLOCK_SDC ?= constraints/dbd_func.sdc
CLOCK_ENV ?= $(LAYOUT_ENV)

# A failing item passes only as a miss listed in signoff/pending (clock_report.ITEM).
CLOCK_LOG = $(LAYOUT_LOGS)/clock_report_$(basename $(notdir $(CLOCK_LAYOUT))).log

clock_report: $(CLOCK_LAYOUT)
	mkdir -p $(LAYOUT_LOGS)
	if CLOCK_LAYOUT=$(CLOCK_LAYOUT) SDC=$(CLOCK_SDC) $(CLOCK_ENV) $(PNR) flow/checks/clocks.tcl > $(CLOCK_LOG) 2>&1; then \
	    grep -E '^(PASS|FAIL)|^clocks:' $(CLOCK_LOG); exit 0; \
	fi; \
	grep -E '^(PASS|FAIL)|^clocks:' $(CLOCK_LOG); \
	grep -q '^clocks: [0-9]* passed, [0-9]* failed' $(CLOCK_LOG) \
	    || { echo "clock_report: the report did not finish"; tail -n 20 $(CLOCK_LOG); exit 1; }; \
	unlisted=0; \
	for item in $$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(CLOCK_LOG) | sort -u); do \
	    if grep -q "^clock_report\.$$item " signoff/pending; then echo "clock_report: $$item is a listed miss"; \
	    else echo "clock_report: $$item failed and is not listed in signoff/pending"; unlisted=1; fi; \
	done; \
	test $$unlisted -eq 0

# Show that the report fails on the placed design and on open clock pins
clock_report_defect: $(BUILD)/3_place.odb $(BUILD)/4_cts.odb
	mkdir -p $(LAYOUT_LOGS)
	if CLOCK_LAYOUT=$(BUILD)/3_place.odb $(LAYOUT_ENV) $(PNR) flow/checks/clocks.tcl \
	    > $(LAYOUT_LOGS)/clock_report_no_tree.log 2>&1; then \
	    echo "clock_report_defect: the report passed the placed design"; exit 1; \
	fi
	grep '^FAIL' $(LAYOUT_LOGS)/clock_report_no_tree.log
	for item in clock_tree register_skew early_registers sram_latency; do \
	    grep -q "^FAIL $$item:" $(LAYOUT_LOGS)/clock_report_no_tree.log \
	        || { echo "clock_report_defect: $$item was not caught on the placed design"; exit 1; }; \
	done
	if CHECK_CASE=tests/cases/clock_defects.tcl CLOCK_LAYOUT=$(BUILD)/4_cts.odb $(LAYOUT_ENV) $(PNR) \
	    flow/checks/clocks.tcl > $(LAYOUT_LOGS)/clock_report_open_pins.log 2>&1; then \
	    echo "clock_report_defect: the report passed open clock pins"; exit 1; \
	fi
	grep '^FAIL' $(LAYOUT_LOGS)/clock_report_open_pins.log
	for item in clocked_registers arrivals; do \
	    grep -q "^FAIL $$item:" $(LAYOUT_LOGS)/clock_report_open_pins.log \
	        || { echo "clock_report_defect: $$item was not caught on open clock pins"; exit 1; }; \
	done
	echo "clock_report_defect: every defect was caught"
