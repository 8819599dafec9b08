# =============================================================================
# lp.mk : release 2.2, the low-power base laid out anew on 2.0's outline
# =============================================================================
LP          := $(BUILD)/lp
LP_SRC      := $(LP)/src
LP_RTL      := $(addprefix $(LP_SRC)/,$(RTL))
LP_PATCHES  := eco/rtl.patch eco/eco2/rtl.patch eco/lp/rtl.patch eco/bench.patch eco/eco2/bench.patch eco/lp/bench.patch
LP_UNIT     := $(LP)/unit

.PHONY: lp-src lp-unit lp-bench lp-bench-check lp-synth

# -----------------------------------------------------------------------------
# Thrice-patched copy of the source, with 2.1's benches
# -----------------------------------------------------------------------------
# 1.0's source with 1.1's patch, 2.1's and then 2.2's, and 2.1's benches with the
# unit benches tying the memories' new scan_en input low
lp-src: $(LP_SRC)/applied

$(LP_SRC)/applied: $(LP_PATCHES) $(RTL) $(ECO2_BENCH) tb/models/fakeram_256x64.sv
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)/tests
	cp -r rtl tb $(LP_SRC)/
	cp -r tests/unit $(LP_SRC)/tests/
	for patch in $(LP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	touch $@

# Every unit bench on the thrice-patched copy. The memory wrappers now hold a
# clock gate, so each bench that holds a memory reads the gate and its model.
LP_GATE_FILES := rtl/clock_gate.sv tb/models/icg_cell.sv

lp-unit: $(LP_SRC)/applied $(UNIT)/seam/vectors $(UNIT)/lane/vectors
	$(call unit_sim,map_tb,$(addprefix $(LP_SRC)/,rtl/sync_cell.sv rtl/sram_256x64.sv tb/models/fakeram_256x64.sv \
	  $(LP_GATE_FILES) rtl/npu_rx.sv rtl/map_fifo.sv rtl/tile_map.sv tests/unit/map_tb.sv),$(LP_UNIT)/map/map.log,+seed=1)
	$(call unit_sim,csr_tb,$(addprefix $(LP_SRC)/,rtl/sync_cell.sv rtl/csr.sv rtl/csr_core.sv \
	  tests/unit/csr_tb.sv),$(LP_UNIT)/csr/csr.log,+seed=1)
	$(call unit_sim,input_tb,$(addprefix $(LP_SRC)/,rtl/sru_pkg.sv rtl/isp_rx.sv rtl/line_buffer.sv \
	  rtl/sram_256x64.sv tb/models/fakeram_256x64.sv $(LP_GATE_FILES) tests/unit/input_tb.sv), \
	  $(LP_UNIT)/input/input.log,--seed 1)
	$(call unit_sim,scheduler_tb,$(addprefix $(LP_SRC)/,rtl/sru_pkg.sv rtl/tile_scheduler.sv \
	  tests/unit/scheduler_tb.sv),$(LP_UNIT)/scheduler/scheduler.log,--seed 1)
	$(call unit_sim,packer_tb,$(addprefix $(LP_SRC)/,rtl/skid_buffer.sv rtl/packer.sv \
	  tests/unit/packer_tb.sv),$(LP_UNIT)/packer/packer.log,+seed=2)
	$(call unit_sim,seam_tb,$(addprefix $(LP_SRC)/,rtl/sru_pkg.sv rtl/sram_256x64.sv tb/models/fakeram_256x64.sv \
	  $(LP_GATE_FILES) rtl/skid_buffer.sv rtl/packer.sv rtl/seam_beats.sv rtl/seam_blender.sv tests/unit/seam_tb.sv), \
	  $(LP_UNIT)/seam/seam.log,+vectors=$(UNIT)/seam/vectors +seed=3)
	$(call unit_sim,lane_tb,$(addprefix $(LP_SRC)/,rtl/sru_pkg.sv $(patsubst $(LP_SRC)/%,%,$(wildcard \
	  $(LP_SRC)/rtl/lane*.sv)) rtl/coef_store.sv rtl/clock_gate.sv rtl/sram_256x128.sv tb/models/fakeram_256x128.sv \
	  tb/models/icg_cell.sv tests/unit/lane_tb.sv),$(LP_UNIT)/lane/lane.log,+vectors=$(UNIT)/lane/vectors +slots=2)
	$(call unit_sim,lane_tb,$(addprefix $(LP_SRC)/,rtl/sru_pkg.sv $(patsubst $(LP_SRC)/%,%,$(wildcard \
	  $(LP_SRC)/rtl/lane*.sv)) rtl/coef_store.sv rtl/clock_gate.sv rtl/sram_256x128.sv tb/models/fakeram_256x128.sv \
	  tb/models/icg_cell.sv tests/unit/lane_tb.sv),$(LP_UNIT)/lane_ready/lane.log, \
	  +vectors=$(UNIT)/lane/vectors +slots=2 +ready=20 +seed=2)
	$(call unit_sim,sram_tb,$(addprefix $(LP_SRC)/,rtl/sram_256x64.sv rtl/sram_256x128.sv tb/models/fakeram_256x64.sv \
	  tb/models/fakeram_256x128.sv $(LP_GATE_FILES) tests/unit/sram_tb.sv),$(LP_UNIT)/sram/sram.log,+seed=1)

# Top-level bench, coverage and mutants on the thrice-patched copy
lp-bench: $(LP_SRC)/applied
	signoff run signoff/sru_lp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/lp-bench

# Lock, design description and every bench run, run in CI
lp-bench-check: $(LP_SRC)/applied
	signoff run signoff/sru_lp.toml --only lock,design,bench --out $(BUILD)/signoff/lp-bench-check

# -----------------------------------------------------------------------------
# Memory clock judgement
# -----------------------------------------------------------------------------
# One run of the top-level bench with the counting memory models, on the copy
# in LP_SRC as it stands, so that a planted fault in that copy is kept. The
# check target passes on the clean copy and requires the judgement's message
# from a copy with luma line buffer 0's gate held shut.
.PHONY: lp-memory-judgement lp-memory-judgement-check

LP_JUDGEMENT_FILES = tests/models/fakeram_256x64.sv tests/models/fakeram_256x128.sv tb/models/icg_cell.sv \
                     $(addprefix $(LP_SRC)/,$(RTL)) $(LP_SRC)/tb/sru_tb_pkg.sv $(LP_SRC)/tb/sru_tb.sv
LP_JUDGEMENT_LOG  ?= $(LP)/judgement/basic.log

lp-memory-judgement:
	$(call bench_run,$(LP_SRC),$(LP_JUDGEMENT_FILES),+test=basic +period_ns=0.714,$(LP_JUDGEMENT_LOG))

lp-memory-judgement-check: $(LP_SRC)/applied
	$(MAKE) --no-print-directory lp-memory-judgement
	rm -rf $(LP)/judgement/shut
	mkdir -p $(LP)/judgement/shut
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP)/judgement/shut/
	patch -s -p1 -d $(LP)/judgement/shut < tests/cases/faults/memory_gate_shut.patch
	! $(MAKE) --no-print-directory lp-memory-judgement LP_SRC=$(LP)/judgement/shut \
	    LP_JUDGEMENT_LOG=$(LP)/judgement/shut/basic.log > $(LP)/judgement/shut.log 2>&1
	grep -m 1 "memory clock and ce_in disagree" $(LP)/judgement/shut.log

# The product's 1080-row stripe, which runs beside the bench's twelve runs
.PHONY: lp-product

lp-product: $(LP_SRC)/applied
	$(call bench_run,$(LP_SRC),$(LP_JUDGEMENT_FILES),+test=product +period_ns=0.714,$(LP)/product/product.log)

# The tall stripes and the product stripe on 2.1's source, with 2.1's memory
# models and the pixel checks alone: only the top-level bench's part of the
# third bench patch is applied, and PIXELS_ONLY leaves the judgement out,
# because 2.1 clocks every memory in every cycle.
.PHONY: lp-tall-2.1 lp-tall-2.1-run

LP_TALL_21 := $(LP)/tall-2.1

lp-tall-2.1: $(ECO2_SRC)/applied eco/lp/bench.patch
	rm -rf $(LP_TALL_21)
	mkdir -p $(LP_TALL_21)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(LP_TALL_21)/
	awk '/^diff /{ keep = ($$0 ~ / ub\/tb\/sru_tb.sv$$/) } keep' eco/lp/bench.patch > $(LP_TALL_21)/top.patch
	patch -s -p1 -d $(LP_TALL_21) < $(LP_TALL_21)/top.patch
	for run in short_band product; do \
	  $(MAKE) --no-print-directory lp-tall-2.1-run LP_TALL_RUN=$$run || exit 1; \
	done

lp-tall-2.1-run:
	$(call bench_run,$(LP_TALL_21),-DPIXELS_ONLY tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
	  tb/models/icg_cell.sv $(addprefix $(LP_TALL_21)/,$(RTL)) $(LP_TALL_21)/tb/sru_tb_pkg.sv $(LP_TALL_21)/tb/sru_tb.sv, \
	  +test=$(LP_TALL_RUN) +period_ns=0.714,$(LP_TALL_21)/$(LP_TALL_RUN).log)

# -----------------------------------------------------------------------------
# Synthesis of the thrice-patched copy: the netlist that the layout starts from
# -----------------------------------------------------------------------------
lp-synth: $(LP)/synth/$(TOP).v

$(LP)/synth/$(TOP).v: $(LP_SRC)/applied tools/synth.tcl $(SDC) $(PLATFORM)
	mkdir -p $(LP)/synth
	printf '%s\n' $(LP_RTL) > $(LP)/synth/files.f
	$(SYNTHESIS) $(LP)/synth/files.f $(LANES) $@ $(LP)/synth/reports \
	  $(BUILD)/platform $(MAX_CELLS) > $(LP)/synth/synth.log 2>&1 \
	  || { tail -5 $(LP)/synth/synth.log; exit 1; }
	cat $(LP)/synth/reports/size.txt

# -----------------------------------------------------------------------------
# Layout stages from the thrice-patched netlist, on 2.0's outline and pins
# -----------------------------------------------------------------------------
LP_SETTINGS ?= flow/settings_lp.tcl
LP_FINAL    := $(LP)/final
LP_FLOW     := $(FLOW) flow/settings_compact.tcl $(LP_SETTINGS)

.PHONY: lp-place lp lp-gds

# $(call lp_stage,STAGE[,FOLDER])
define lp_stage
	mkdir -p $(LP)/$(if $(2),$(2),$(1))
	BUILD_DIR=$(LP) LAYOUT_SETTINGS=$(LP_SETTINGS) $(LAYOUT) flow/$(1).tcl \
	  > $(LP)/$(if $(2),$(2),$(1))/$(1).log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)" $(LP)/$(if $(2),$(2),$(1))/$(1).log; exit 1; }
endef

lp-place: $(LP)/place/$(TOP).odb
lp:       $(LP_FINAL)/$(TOP).odb
lp-gds:   $(LP)/gds/$(TOP).gds

$(LP)/floorplan/$(TOP).odb: $(LP)/synth/$(TOP).v $(COMPACT)/floorplan/$(TOP).odb flow/floorplan.tcl $(LP_FLOW) $(SDC)
	$(call lp_stage,floorplan)

$(LP)/grid/$(TOP).odb: $(LP)/floorplan/$(TOP).odb flow/grid.tcl $(LP_FLOW)
	$(call lp_stage,grid)

$(LP)/scan/$(TOP).odb: $(LP)/grid/$(TOP).odb flow/scan.tcl $(LP_FLOW)
	$(call lp_stage,scan)

$(LP)/place/$(TOP).odb: $(LP)/scan/$(TOP).odb flow/place.tcl flow/stitch.tcl flow/spares.tcl flow/vt.tcl $(LP_FLOW)
	$(call lp_stage,place)

$(LP)/cts/$(TOP).odb: $(LP)/place/$(TOP).odb flow/cts.tcl flow/stitch.tcl $(BACKEND) $(LP_SETTINGS) $(SDC)
	$(call lp_stage,cts)

$(LP)/route/$(TOP).odb: $(LP)/cts/$(TOP).odb flow/route.tcl $(BACKEND) $(LP_SETTINGS) $(SDC)
	$(call lp_stage,route)

# The repair stage writes its database under eco/, which final/ links to.
$(LP_FINAL)/$(TOP).odb: $(LP)/route/$(TOP).odb flow/eco.tcl $(BACKEND) $(LP_SETTINGS) $(SDC)
	$(call lp_stage,eco)
	ln -sfn eco $(LP_FINAL)

$(LP)/gds/$(TOP).gds: $(LP_FINAL)/$(TOP).odb flow/gds.py $(PLATFORM)
	mkdir -p $(@D)
	$(call gds_merge,$(LP_FINAL)/$(TOP).def,$@)

# -----------------------------------------------------------------------------
# Checks of the placed layout, run in CI
# -----------------------------------------------------------------------------
.PHONY: lp-check lp-spares lp-early

lp-check: $(LP)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --settings $(LP_SETTINGS) \
	  --chains constraints/scan_chains.tcl --platform $(BUILD)/platform \
	  --floorplan $(LP)/scan/$(TOP).def --placed $(LP)/place/$(TOP).def

lp-spares: $(LP)/place/$(TOP).odb
	python3 scripts/check_spares.py --def $(LP)/place/$(TOP).def --settings $(LP_SETTINGS)

lp-early: $(LP)/place/$(TOP).odb
	signoff run signoff/sru_lp.toml --early $(LP)/place/$(TOP).def

# -----------------------------------------------------------------------------
# Memory clocks, scan shift and resets of the final layout
# -----------------------------------------------------------------------------
LP_GATE        := $(LP)/gate
LP_CHECKS      := $(LP)/checks
LP_CHAINS      ?= $(LP)/cts/chains.rpt
LP_CLOCKS_FROM ?= $(LP_FINAL)

.PHONY: lp-memory-clocks lp-memory-clocks-fails lp-gate-scan lp-gate-scan-fails lp-gate-reset lp-reset-fails

# Every macro's clock pin on its own gate, beside the pin, with the gate's
# test pin tied low
lp-memory-clocks: $(LP_FINAL)/$(TOP).odb scripts/check_memory_clocks.py
	python3 scripts/check_memory_clocks.py --def $(LP_FINAL)/$(TOP).def --lefs $(CELL_LEFS)

# Each bad copy must fail its own rule. LP_CLOCKS_FROM=$(LP)/place serves as well.
lp-memory-clocks-fails: $(LP_CLOCKS_FROM)/$(TOP).odb
	mkdir -p $(LP_CHECKS)/clocks
	for case in buffer:own-gate scan-en:test-pin shared:shared; do \
	  set -- $$(echo $$case | tr : ' '); \
	  python3 tests/cases/memory_clocks/make_def.py $(LP_CLOCKS_FROM)/$(TOP).def $(LP_CHECKS)/clocks/$$1.def --$$1 \
	    || exit 1; \
	  python3 scripts/check_memory_clocks.py --def $(LP_CHECKS)/clocks/$$1.def --lefs $(CELL_LEFS) \
	    > $(LP_CHECKS)/clocks/$$1.log; \
	  test $$? -eq 1 && grep -q "^FAIL: $$2:" $(LP_CHECKS)/clocks/$$1.log || exit 1; \
	  grep "^FAIL: $$2:" $(LP_CHECKS)/clocks/$$1.log; \
	done

$(LP_GATE)/scan_chains.svh: $(LP_FINAL)/$(TOP).odb scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --netlist $(LP_FINAL)/$(TOP).v --stitched $(LP_CHAINS) \
	  --header $@ | tee $(LP_GATE)/scan_chains.rpt

# Its presence on the include path turns on the bench's memory clock check.
$(LP_GATE)/memory_clocks.svh: $(LP_FINAL)/$(TOP).odb scripts/memory_clocks.py
	mkdir -p $(@D)
	python3 scripts/memory_clocks.py --netlist $(LP_FINAL)/$(TOP).v --header $@

lp-gate-scan: $(GATE_CELLS) $(LP_GATE)/scan_chains.svh $(LP_GATE)/memory_clocks.svh tests/gate/scan_shift_tb.sv
	$(call gate_sim,scan_shift_tb,$(LP_FINAL)/$(TOP).v,$(LP_GATE)/scan_shift.log,$(LP_GATE) tests/gate)
	grep "^memory clocks: 26 macros, 0 clocked in shift" $(LP_GATE)/scan_shift.log

# A memory gate with scan_en on its test pin must be counted.
lp-gate-scan-fails: $(GATE_CELLS) $(LP_GATE)/scan_chains.svh $(LP_GATE)/memory_clocks.svh tests/gate/scan_shift_tb.sv
	mkdir -p $(LP_CHECKS)/scan
	python3 tests/cases/memory_clocks/make_netlist.py $(LP_FINAL)/$(TOP).v $(LP_CHECKS)/scan/scan_en.v
	$(call gate_sim_rejects,scan_shift_tb,$(LP_CHECKS)/scan/scan_en.v,$(LP_CHECKS)/scan/scan_en.log,$(LP_GATE) tests/gate)
	grep -F "memory u_tile_map.g_bank[3].u_ram.u_macro:" $(LP_CHECKS)/scan/scan_en.log

lp-gate-reset: $(GATE_CELLS) $(LP_FINAL)/$(TOP).odb tests/gate/reset_x_tb.sv
	mkdir -p $(LP_GATE)
	$(call gate_sim,reset_x_tb,$(LP_FINAL)/$(TOP).v,$(LP_GATE)/reset_x.log,tests/gate)

# The cfg domain reset taken from core_rst_n passes all resets applied
# together, and the resets applied alone must find it.
lp-reset-fails: $(GATE_CELLS) $(LP_FINAL)/$(TOP).odb tests/gate/reset_x_tb.sv
	mkdir -p $(LP_CHECKS)/reset
	python3 tests/cases/reset_x/make_netlist.py $(LP_FINAL)/$(TOP).v $(LP_CHECKS)/reset/crossed.v --crossed
	$(call gate_sim_rejects,reset_x_tb,$(LP_CHECKS)/reset/crossed.v,$(LP_CHECKS)/reset/crossed.log,tests/gate)
	grep "expected (c[a-z]*_rst_n alone)" $(LP_CHECKS)/reset/crossed.log

# -----------------------------------------------------------------------------
# Memory clock checks of the placed layout, run in CI
# -----------------------------------------------------------------------------
.PHONY: lp-memory-clocks-placed lp-memory-clocks-fails-placed

# The clock-tree stage moves each gate beside its macro's clock pin, so the
# placed layout is held to the other rules alone.
lp-memory-clocks-placed: $(LP)/place/$(TOP).odb scripts/check_memory_clocks.py
	python3 scripts/check_memory_clocks.py --def $(LP)/place/$(TOP).def --lefs $(CELL_LEFS) --distance 400

lp-memory-clocks-fails-placed: $(LP)/place/$(TOP).odb
	$(MAKE) lp-memory-clocks-fails LP_CLOCKS_FROM=$(LP)/place

# -----------------------------------------------------------------------------
# Checks of the final layout, run by make signoff
# -----------------------------------------------------------------------------
.PHONY: lp-check-final lp-check-flow lp-spares-final lp-lef signoff-2.1

lp-check-final: lp-check-flow lp-spares-final lp-memory-clocks lp-memory-clocks-fails lp-gate-scan lp-gate-scan-fails \
                lp-gate-reset lp-reset-fails lp-lef $(LP)/gds/$(TOP).gds
	python3 scripts/check_layers.py $(LP)/gds/$(TOP).gds
	python3 scripts/check_straps.py --def $(LP_FINAL)/$(TOP).def --tech-lef $(PLATFORM)
	python3 scripts/check_final.py --def $(LP_FINAL)/$(TOP).def --settings flow/settings.tcl \
	  --lefs $(CELL_LEFS)
	python3 scripts/check_floorplan.py --settings $(LP_SETTINGS) \
	  --chains constraints/scan_chains.tcl --platform $(BUILD)/platform \
	  --floorplan $(LP)/scan/$(TOP).def --placed $(LP_FINAL)/$(TOP).def

lp-check-flow: $(LP_FINAL)/$(TOP).odb
	python3 scripts/check_flow.py --stage $(LP_FINAL)

lp-spares-final: $(LP_FINAL)/$(TOP).odb
	python3 scripts/check_spares.py --def $(LP_FINAL)/$(TOP).def --settings $(LP_SETTINGS)

# 2.2's abstract against 2.1's, each written by the hand-off's own session:
# the outline and the pins must be the same line by line.
lp-lef: $(LP_FINAL)/$(TOP).odb eco2-lef
	mkdir -p $(LP)/lef/2.2/work
	HANDOFF_DIR=$(LP)/lef/2.2 HANDOFF_STAGE=$(LP_FINAL:$(BUILD)/%=%) SIGNOFF_RUN=none $(LAYOUT) flow/handoff_layout.tcl \
	  > $(LP)/lef/2.2/layout.log 2>&1 || { tail -5 $(LP)/lef/2.2/layout.log; exit 1; }
	python3 scripts/compare_lef.py $(ECO2)/lef/2.1/$(TOP).lef $(LP)/lef/2.2/$(TOP).lef | tee $(LP)/lef/compare.log

# 2.1's whole sign-off run on its own database
signoff-2.1: test gds eco1-check equiv-eco1 equiv-eco1-fails compact-check-final equiv-compact gds-repeat \
             eco2-synth eco2-check-final eco2-spares-fails eco2-lef-fails
	signoff run signoff/sru_eco2.toml $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# Picture of the final layout with the memory clock gates
# -----------------------------------------------------------------------------
.PHONY: lp-picture

lp-picture: $(PICTURES)/layout_lp.png

$(PICTURES)/layout_lp.png: $(LP_FINAL)/$(TOP).odb scripts/layout_picture.py scripts/def_reader.py
	mkdir -p $(@D)
	python3 scripts/layout_picture.py --def $(LP_FINAL)/$(TOP).def --lefs $(CELL_LEFS) --mark '*u_ram.u_clock_gate.u_icg' \
	  --mark-pixels 6 --mark-label "memory clock gates" --out $@

# -----------------------------------------------------------------------------
# Memory clock gates' enable timing and the global-route map, for the record
# -----------------------------------------------------------------------------
LP_GATES    := $(LP)/gates
SIGNOFF_LP  ?= $(BUILD)/signoff/sru_lp

.PHONY: lp-gates lp-route-map lp-route-map-fails

lp-gates: $(LP_FINAL)/$(TOP).odb
	for corner in SS FF; do \
	  LP_CORNER=$$corner LP_GATES=$(LP_GATES) SIGNOFF_RUN=$(SIGNOFF_LP) $(LAYOUT) flow/lp_gates.tcl \
	    > $(LP_GATES)_$$corner.log 2>&1 || { tail -5 $(LP_GATES)_$$corner.log; exit 1; }; \
	done
	for report in $(LP_GATES)/SS_max.rpt $(LP_GATES)/FF_min.rpt; do \
	  echo "$$(basename $$report): $$(grep -E '\((MET|VIOLATED)\)' $$report | awk '{ print $$(NF - 1) }' | sort -g \
	    | sed -n '1p;$$p' | tr '\n' ' ')"; \
	done

# Guide use of 2.0's and 2.2's global routes after the clock tree
lp-route-map: $(LP)/route/$(TOP).odb $(COMPACT)/route/$(TOP).odb scripts/route_map.py
	for release in 2_0:$(COMPACT) 2_2:$(LP); do \
	  python3 scripts/route_map.py --guide $${release#*:}/route/route.guide --def $${release#*:}/route/$(TOP).def \
	    --lefs $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram_256x128.lef --scale 1.0 \
	    --out $(PICTURES)/route_map_$${release%%:*}.png || exit 1; \
	done

lp-route-map-fails: scripts/route_map.py
	python3 scripts/route_map.py --guide tests/cases/route_map/bad.guide --def $(LP)/route/$(TOP).def \
	  --lefs $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram_256x128.lef --out $(LP)/checks/bad_map.png \
	  > $(LP)/checks/bad_map.log; test $$? -eq 1
	grep "^route_map: FAIL" $(LP)/checks/bad_map.log
