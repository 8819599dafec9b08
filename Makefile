# =============================================================================
# Makefile : build of the sru block from RTL to placed layout
# =============================================================================
include tools/tools.mk

BUILD     := build
LANES     ?= 2
MAX_CELLS ?= 110000
TOP       := sru_top

RTL       := rtl/sru_pkg.sv $(sort $(filter-out rtl/sru_pkg.sv,$(wildcard rtl/*.sv)))
SDC       := $(wildcard constraints/*.sdc) constraints/scan_chains.tcl
FLOW      := flow/common.tcl flow/settings.tcl
PLATFORM  := $(BUILD)/platform/asap7_tech_7m.lef

.DELETE_ON_ERROR:
.PHONY: all platform synth floorplan grid scan place check check-fails early counts clean-layout

all: place check

# -----------------------------------------------------------------------------
# Seven-layer platform
# -----------------------------------------------------------------------------
platform: $(PLATFORM)

$(PLATFORM): flow/make_platform.py
	python3 flow/make_platform.py --out $(BUILD)/platform

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/$(TOP).v: $(RTL) $(SDC) tools/synth.tcl $(PLATFORM)
	mkdir -p $(BUILD)/synth
	printf '%s\n' $(RTL) > $(BUILD)/synth/files.f
	$(SYNTHESIS) $(BUILD)/synth/files.f $(LANES) $@ $(BUILD)/synth/reports \
	  $(BUILD)/platform $(MAX_CELLS) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -5 $(BUILD)/synth/synth.log; exit 1; }
	cat $(BUILD)/synth/reports/size.txt

# Cell counts for every accepted lane count, without the size limit
counts: $(PLATFORM)
	mkdir -p $(BUILD)/counts
	printf '%s\n' $(RTL) > $(BUILD)/counts/files.f
	for lanes in 1 2 3; do \
	  $(SYNTHESIS) $(BUILD)/counts/files.f $$lanes $(BUILD)/counts/lanes$$lanes/$(TOP).v \
	    $(BUILD)/counts/lanes$$lanes $(BUILD)/platform 1000000 \
	    > $(BUILD)/counts/lanes$$lanes.log 2>&1 || exit 1; \
	done
	for lanes in 1 2 3; do \
	  awk -v lanes=$$lanes '$$1 == "cells" {c = $$2} $$1 == "slvt" {s = $$2} \
	    END {printf "lanes %d cells %7d slvt %5.1f%%%s\n", lanes, c, 100 * s / c, (c > $(MAX_CELLS) ? " over the limit" : "")}' \
	    $(BUILD)/counts/lanes$$lanes/size.txt; \
	done | tee $(BUILD)/counts/counts.txt

# -----------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# -----------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan/$(TOP).odb
grid:      $(BUILD)/grid/$(TOP).odb
scan:      $(BUILD)/scan/$(TOP).odb
place:     $(BUILD)/place/$(TOP).odb

define layout_stage
	mkdir -p $(BUILD)/$(1)
	$(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)" $(BUILD)/$(1)/$(1).log; exit 1; }
endef

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(FLOW) $(SDC)
	$(call layout_stage,floorplan)

$(BUILD)/grid/$(TOP).odb: $(BUILD)/floorplan/$(TOP).odb flow/grid.tcl $(FLOW)
	$(call layout_stage,grid)

$(BUILD)/scan/$(TOP).odb: $(BUILD)/grid/$(TOP).odb flow/scan.tcl $(FLOW)
	$(call layout_stage,scan)

$(BUILD)/place/$(TOP).odb: $(BUILD)/scan/$(TOP).odb flow/place.tcl flow/stitch.tcl flow/vt.tcl $(FLOW)
	$(call layout_stage,place)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --chains constraints/scan_chains.tcl --platform $(BUILD)/platform \
	  --floorplan $(BUILD)/scan/$(TOP).def --placed $(BUILD)/place/$(TOP).def

# The check must reject the bad cases: exit 1 is a rejection, 0 or 2 is not.
check-fails: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --chains constraints/scan_chains.tcl --platform $(BUILD)/platform \
	  --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def; \
	  test $$? -eq 1
	python3 scripts/check_floorplan.py --settings tests/cases/floorplan_bad_settings.tcl \
	  --chains constraints/scan_chains.tcl --platform $(BUILD)/platform \
	  --floorplan $(BUILD)/scan/$(TOP).def --placed $(BUILD)/place/$(TOP).def; \
	  test $$? -eq 1

early: $(BUILD)/place/$(TOP).odb
	signoff run signoff/sru.toml --early $(BUILD)/place/$(TOP).def

clean-layout:
	rm -rf $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/scan $(BUILD)/place
