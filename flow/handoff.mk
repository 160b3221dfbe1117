# Hand-off views

# Routed build and constraints of each revision
VIEWS_DIR ?= build/views
A0_BUILD ?= build/dbd
A0_CONSTRAINTS ?= constraints
B0_BUILD ?= build/dbd_b0
B0_CONSTRAINTS ?= constraints/b0
VIEW_REVISIONS := a0 b0
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
HANDOFF_COMMON := flow/settings.tcl flow/closing.tcl

# Extraction of the routed build at each corner
VIEW_SPEF_ss := final_slow.spef
VIEW_SPEF_tt := final.spef
VIEW_SPEF_ff := final_fast.spef

.PHONY: views views_check views_check_defect $(addprefix views_,$(VIEW_REVISIONS)) \
    $(addprefix views_check_,$(VIEW_REVISIONS))

# Views of one revision
# $(1) is the revision, $(2) its routed build and $(3) its constraints folder. The routed build is
# read, never made from here. Its files are compared by content and copied, so that no stage of
# the flow runs in a build folder that belongs to the layout.
define handoff_views
$(1)_ENV = BUILD=$(2) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) VIEWS=$(VIEWS_DIR)/$(1)

$(VIEWS_DIR)/$(1)/odb/$(TOP).odb: FORCE
	@$$(call handoff_copy,$(2)/7_final.odb,$$@)

$(VIEWS_DIR)/$(1)/def/$(TOP).def: FORCE
	@$$(call handoff_copy,$(2)/final.def,$$@)

$(VIEWS_DIR)/$(1)/spef/$(TOP)_%.spef: FORCE
	@$$(call handoff_copy,$(2)/$$(VIEW_SPEF_$$*),$$@)

# Content stamps of the committed files that each view is written from, so that a view is
# written again when they change in content, not in date
$(VIEWS_DIR)/$(1)/stamps/gds.stamp: FORCE
	@flow/stamp.sh $$@ flow/gds.py

$(VIEWS_DIR)/$(1)/stamps/sdc_%.stamp: FORCE
	@flow/stamp.sh $$@ $(3)/$(DESIGN)_$$*.sdc flow/handoff/sdc.tcl $(HANDOFF_COMMON) flow/corners.tcl

.PRECIOUS: $(VIEWS_DIR)/$(1)/stamps/sdc_%.stamp

$(VIEWS_DIR)/$(1)/stamps/lef.stamp: FORCE
	@flow/stamp.sh $$@ flow/handoff/lef.tcl flow/settings.tcl

$(VIEWS_DIR)/$(1)/stamps/verilog.stamp: FORCE
	@flow/stamp.sh $$@ flow/handoff/verilog.tcl $(HANDOFF_COMMON)

$(VIEWS_DIR)/$(1)/stamps/lib.stamp: FORCE
	@flow/stamp.sh $$@ flow/handoff/liberty.tcl flow/handoff/corner.tcl $(HANDOFF_COMMON)

$(VIEWS_DIR)/$(1)/stamps/reports.stamp: FORCE
	@flow/stamp.sh $$@ flow/handoff/reports.tcl flow/handoff/corner.tcl $(HANDOFF_COMMON)

$(VIEWS_DIR)/$(1)/stamps/manifest.stamp: FORCE
	@flow/stamp.sh $$@ flow/handoff/manifest.py

$(VIEWS_DIR)/$(1)/stamps/ports.stamp: FORCE
	@flow/stamp.sh $$@ flow/handoff/ports.tcl flow/settings.tcl

$(VIEWS_DIR)/$(1)/gds/$(TOP).gds: $(VIEWS_DIR)/$(1)/def/$(TOP).def $(VIEWS_DIR)/$(1)/stamps/gds.stamp
	@$$(call handoff_kit)
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	$(PYTHON_EXE) flow/gds.py --def $$< --out $$@ --kit $(KIT_DIR) 2>&1 | tee $(VIEWS_DIR)/$(1)/logs/gds.log

$(VIEWS_DIR)/$(1)/sdc/$(TOP)_%.sdc: $(VIEWS_DIR)/$(1)/stamps/sdc_%.stamp $(VIEWS_DIR)/$(1)/odb/$(TOP).odb \
        $(VIEWS_DIR)/$(1)/spef/$(TOP)_ss.spef $(VIEWS_DIR)/$(1)/spef/$(TOP)_ff.spef
	@$$(call handoff_kit)
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	$$($(1)_ENV) MODE=$$* SDC=$(3)/$(DESIGN)_$$*.sdc $(PNR) flow/handoff/sdc.tcl 2>&1 | tee $(VIEWS_DIR)/$(1)/logs/sdc_$$*.log

$(VIEWS_DIR)/$(1)/lef/$(TOP).lef: $(VIEWS_DIR)/$(1)/odb/$(TOP).odb $(VIEWS_DIR)/$(1)/stamps/lef.stamp
	@$$(call handoff_kit)
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	$$($(1)_ENV) $(PNR) flow/handoff/lef.tcl 2>&1 | tee $(VIEWS_DIR)/$(1)/logs/lef.log

$(VIEWS_DIR)/$(1)/verilog/$(TOP).v $(VIEWS_DIR)/$(1)/verilog/$(TOP)_power.v &: $(VIEWS_DIR)/$(1)/odb/$(TOP).odb \
        $(VIEWS_DIR)/$(1)/stamps/verilog.stamp
	@$$(call handoff_kit)
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	$$($(1)_ENV) $(PNR) flow/handoff/verilog.tcl 2>&1 | tee $(VIEWS_DIR)/$(1)/logs/verilog.log

$(VIEWS_DIR)/$(1)/lib/$(TOP)_%.lib: $(VIEWS_DIR)/$(1)/sdc/$(TOP)_func.sdc $(VIEWS_DIR)/$(1)/odb/$(TOP).odb \
        $(VIEWS_DIR)/$(1)/spef/$(TOP)_%.spef $(VIEWS_DIR)/$(1)/stamps/lib.stamp
	@$$(call handoff_kit)
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	$$($(1)_ENV) CORNER=$$* $(PNR) flow/handoff/liberty.tcl 2>&1 | tee $(VIEWS_DIR)/$(1)/logs/liberty_$$*.log

$(1)_REPORTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/reports/$(mode)_$(corner).rpt))

$(1)_VIEW_FILES := $(VIEWS_DIR)/$(1)/odb/$(TOP).odb $(VIEWS_DIR)/$(1)/def/$(TOP).def $(VIEWS_DIR)/$(1)/gds/$(TOP).gds \
    $(VIEWS_DIR)/$(1)/lef/$(TOP).lef $(VIEWS_DIR)/$(1)/verilog/$(TOP).v $(VIEWS_DIR)/$(1)/verilog/$(TOP)_power.v \
    $(addprefix $(VIEWS_DIR)/$(1)/spef/$(TOP)_,$(addsuffix .spef,$(VIEW_CORNERS))) \
    $(addprefix $(VIEWS_DIR)/$(1)/sdc/$(TOP)_,$(addsuffix .sdc,$(VIEW_MODES))) \
    $(addprefix $(VIEWS_DIR)/$(1)/lib/$(TOP)_,$(addsuffix .lib,$(VIEW_CORNERS))) $$($(1)_REPORTS)

$(VIEWS_DIR)/$(1)/MANIFEST: $$($(1)_VIEW_FILES) $(VIEWS_DIR)/$(1)/stamps/manifest.stamp
	python3 flow/handoff/manifest.py --views $(VIEWS_DIR)/$(1) --revision $(1) --source $(2) --constraints $(3)

views_$(1): $(VIEWS_DIR)/$(1)/MANIFEST

# List the database's ports in a session of its own
$(VIEWS_DIR)/$(1)/work/odb_ports.txt: $(VIEWS_DIR)/$(1)/odb/$(TOP).odb $(VIEWS_DIR)/$(1)/stamps/ports.stamp
	@$$(call handoff_kit)
	mkdir -p $(VIEWS_DIR)/$(1)/work $(VIEWS_DIR)/$(1)/logs
	$$($(1)_ENV) DATABASE=$$< LISTING=$$@ $(PNR) flow/handoff/ports.tcl 2>&1 | tee $(VIEWS_DIR)/$(1)/logs/ports.log

# Check one revision's views
views_check_$(1): $(VIEWS_DIR)/$(1)/MANIFEST $(VIEWS_DIR)/$(1)/work/odb_ports.txt
	$(PYTHON_EXE) flow/checks/views.py --views $(VIEWS_DIR)/$(1) --top $(TOP) 2>&1 \
	    | tee $(VIEWS_DIR)/$(1)/logs/views_check.log
endef

# Timing reports of one mode at each corner
# $(1) is the revision and $(2) the mode.
define handoff_reports
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/reports/$(2)_$(corner).rpt): $(VIEWS_DIR)/$(1)/reports/$(2)_%.rpt: \
        $(VIEWS_DIR)/$(1)/odb/$(TOP).odb $(VIEWS_DIR)/$(1)/spef/$(TOP)_%.spef $(VIEWS_DIR)/$(1)/sdc/$(TOP)_$(2).sdc \
        $(VIEWS_DIR)/$(1)/stamps/reports.stamp
	@$$(call handoff_kit)
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	$$($(1)_ENV) MODE=$(2) CORNER=$$* $(PNR) flow/handoff/reports.tcl 2>&1 | tee $(VIEWS_DIR)/$(1)/logs/reports_$(2)_$$*.log
endef

# Copy a file of the routed build when its content differs
define handoff_copy
test -f $(1) || { echo "views: $(1) is missing" >&2; exit 1; }; \
mkdir -p $(dir $(2)); \
cmp -s $(1) $(2) || { cp $(1) $(2); echo "views: copied $(1) to $(2)"; }
endef

# Refuse to run without the run-time SRAM views
define handoff_kit
test -f $(KIT_DIR)/views.done || { echo "views: no SRAM views in $(KIT_DIR), run make kit_views" >&2; exit 1; }
endef

$(eval $(call handoff_views,a0,$(A0_BUILD),$(A0_CONSTRAINTS)))
$(eval $(call handoff_views,b0,$(B0_BUILD),$(B0_CONSTRAINTS)))
$(foreach revision,$(VIEW_REVISIONS),$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_reports,$(revision),$(mode)))))

views: $(addprefix views_,$(VIEW_REVISIONS))

views_check:
	failed=""; \
	for revision in $(VIEW_REVISIONS); do \
	    $(MAKE) --no-print-directory views_check_$$revision || failed="$$failed $$revision"; \
	done; \
	echo "views_check: failed:$${failed:- none}"; \
	test -z "$$failed"

# Show that the check fails on views with known defects
views_check_defect: $(VIEWS_DIR)/a0/MANIFEST $(VIEWS_DIR)/a0/work/odb_ports.txt
	tests/cases/views/defects.sh $(VIEWS_DIR)/a0 $(VIEWS_DIR)/defects 2>&1 | tee $(VIEWS_DIR)/views_check_defect.log
