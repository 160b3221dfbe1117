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
	touch $@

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
place_check: $(BUILD)/3_place.odb
	$(LAYOUT_ENV) $(PNR) flow/checks/placed.tcl 2>&1 | tee $(LAYOUT_LOGS)/place_check.log

# Show that the check fails on a placed design with known defects
PLACE_DEFECTS := keepout_cells pin_sides macro_orientation macro_legal supplies routing_layers scan_chains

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

# Fill, final views and extracted timing
$(STAMPS)/7_finish.stamp: $(STAMPS)/6_route.stamp FORCE
	@flow/stamp.sh $@ flow/finish.tcl $(CLOSING_COMMON) $(STAMPS)/6_route.stamp

$(BUILD)/final.def $(BUILD)/final.v &: $(STAMPS)/7_finish.stamp $(BUILD)/6_route.odb
	$(LAYOUT_ENV) $(PNR) flow/finish.tcl 2>&1 | tee $(LAYOUT_LOGS)/7_finish.log

finish: $(BUILD)/final.def

.PHONY: cts grt route finish
