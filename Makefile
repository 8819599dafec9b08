# =============================================================================
# Makefile : build, tests and checks of the sru block
# =============================================================================
include tools/tools.mk
include tools/unit.mk

BUILD     := build
LANES     ?= 2
MAX_CELLS ?= 110000
TOP       := sru_top

RTL       := rtl/sru_pkg.sv $(sort $(filter-out rtl/sru_pkg.sv,$(wildcard rtl/*.sv)))
SDC       := $(wildcard constraints/*.sdc) constraints/scan_chains.tcl
FLOW      := flow/common.tcl flow/settings.tcl
PLATFORM  := $(BUILD)/platform/asap7_tech_7m.lef

.DELETE_ON_ERROR:
.PHONY: all test signoff model-test unit bench check-flow platform synth floorplan grid scan place check check-fails early \
        counts clean-layout

all: place check

# -----------------------------------------------------------------------------
# Tests run by continuous integration
# -----------------------------------------------------------------------------
test: model-test crossing-skew-fails unit bench bench-random place check check-fails early eco check-flow backend-check backend-check-fails \
      equiv equiv-fails eco1-unit eco1-bench compact-check compact-spares compact-spares-fails compact-early \
      eco2-unit eco2-bench-check eco2-bench-old eco2-spares-fails-placed eco2-xor-fails \
      lp-unit lp-bench-check lp-memory-judgement-check lp-product lp-tall-2.1 lp-check lp-spares lp-early lp-memory-clocks-placed \
      lp-memory-clocks-fails-placed \
      overlap-unit overlap-bench-check overlap-memory-judgement-check overlap-product overlap-before overlap-check \
      overlap-spares overlap-early overlap-memory-clocks-placed overlap-memory-clocks-fails-placed

# Everything from a clean checkout to the whole sign-off run of release 2.3,
# with releases 1.0, 1.1, 2.0, 2.1 and 2.2 rebuilt on the way. SIGNOFF_ARGS
# can add --record or --release.
signoff: test gds eco1-check equiv-eco1 equiv-eco1-fails compact-check-final equiv-compact gds-repeat \
         eco2-synth eco2-check-final eco2-spares-fails eco2-lef-fails lp-check-final equiv-lp equiv-lp-fails \
         overlap-check-final equiv-overlap equiv-overlap-fails
	signoff run signoff/sru_overlap.toml $(SIGNOFF_ARGS)

model-test:
	python3 -m pytest -q tests/test_model.py

# Unit benches, each on its own unit
UNIT := $(BUILD)/unit

unit: $(UNIT)/seam/vectors $(UNIT)/lane/vectors
	$(call unit_sim,map_tb,rtl/sync_cell.sv rtl/sram_256x64.sv tb/models/fakeram_256x64.sv \
	  rtl/npu_rx.sv rtl/map_fifo.sv rtl/tile_map.sv tests/unit/map_tb.sv,$(UNIT)/map/map.log,+seed=1)
	$(call unit_sim,csr_tb,rtl/sync_cell.sv rtl/csr.sv rtl/csr_core.sv tests/unit/csr_tb.sv,$(UNIT)/csr/csr.log,+seed=1)
	$(call unit_sim,input_tb,rtl/sru_pkg.sv rtl/isp_rx.sv rtl/line_buffer.sv rtl/sram_256x64.sv \
	  tb/models/fakeram_256x64.sv tests/unit/input_tb.sv,$(UNIT)/input/input.log,--seed 1)
	$(call unit_sim,scheduler_tb,rtl/sru_pkg.sv rtl/tile_scheduler.sv tests/unit/scheduler_tb.sv,$(UNIT)/scheduler/scheduler.log,--seed 1)
	$(call unit_sim,packer_tb,rtl/skid_buffer.sv rtl/packer.sv tests/unit/packer_tb.sv,$(UNIT)/packer/packer.log,+seed=2)
	$(call unit_sim,seam_tb,rtl/sru_pkg.sv rtl/sram_256x64.sv tb/models/fakeram_256x64.sv rtl/skid_buffer.sv \
	  rtl/packer.sv rtl/seam_beats.sv rtl/seam_blender.sv tests/unit/seam_tb.sv,$(UNIT)/seam/seam.log,+vectors=$(UNIT)/seam/vectors +seed=3)
	$(call unit_sim,lane_tb,rtl/sru_pkg.sv $(wildcard rtl/lane*.sv) rtl/coef_store.sv rtl/clock_gate.sv \
	  rtl/sram_256x128.sv tb/models/fakeram_256x128.sv tb/models/icg_cell.sv tests/unit/lane_tb.sv,$(UNIT)/lane/lane.log,+vectors=$(UNIT)/lane/vectors +slots=2)

$(UNIT)/seam/vectors: tests/unit/seam_vectors.py
	python3 tests/unit/seam_vectors.py $@

$(UNIT)/lane/vectors: tests/unit/lane_vectors.py model/sru_model.py
	python3 tests/unit/lane_vectors.py $@ --seed 1

# Top-level bench, coverage and mutants, judged by the sign-off command
bench:
	signoff run signoff/sru.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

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
	python3 scripts/check_flow.py --stage tests/cases/flow_check; test $$? -eq 1

# Slack and router markers of the final stage, against the pending list
check-flow: $(BUILD)/eco/$(TOP).odb
	python3 scripts/check_flow.py --stage $(BUILD)/eco

early: $(BUILD)/place/$(TOP).odb
	signoff run signoff/sru.toml --early $(BUILD)/place/$(TOP).def

clean-layout:
	rm -rf $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/scan $(BUILD)/place

# Clock tree, routing, ECO, GDS and the final layout's checks
include flow/backend.mk

# Pictures of the final layout and the views for chip integration
include flow/picture.mk
include flow/handoff.mk

# Release 1.1, the patched copy and its ECO on the routed database
include flow/eco1.mk

# Release 2.0, the compact derivative with spare cells
include flow/compact.mk

# Release 2.1, CTRL.PLAIN as a metal-only change on 2.0's database
include flow/eco2.mk

# Releases 2.2, the low-power base, and 2.3, each laid out anew on 2.0's outline
include flow/lp.mk

# Equivalence of the last netlist with the source, after the stages it reads
include tools/equivalence.mk
