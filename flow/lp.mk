# =============================================================================
# lp.mk : releases 2.2 and 2.3, laid out anew on 2.0's outline
# =============================================================================

# -----------------------------------------------------------------------------
# Shared steps
# -----------------------------------------------------------------------------
# $(call apply_patches,FOLDER,PATCHES)
define apply_patches
	for patch in $(2); do \
	  patch -p1 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
endef

# $(call relayout_stage,FOLDER,SETTINGS,STAGE)
define relayout_stage
	mkdir -p $(1)/$(3)
	BUILD_DIR=$(1) LAYOUT_SETTINGS=$(2) $(LAYOUT) flow/$(3).tcl \
	  > $(1)/$(3)/$(3).log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)" $(1)/$(3)/$(3).log; exit 1; }
endef

# Each bad copy of a layout's DEF must fail its own rule.
# $(call memory_clocks_fails,LAYOUT_FOLDER,CHECK_FOLDER)
define memory_clocks_fails
	mkdir -p $(2)
	for case in buffer:own-gate scan-en:test-pin shared:shared; do \
	  set -- $$(echo $$case | tr : ' '); \
	  python3 tests/cases/memory_clocks/make_def.py $(1)/$(TOP).def $(2)/$$1.def --$$1 \
	    || exit 1; \
	  python3 scripts/check_memory_clocks.py --def $(2)/$$1.def --lefs $(CELL_LEFS) \
	    > $(2)/$$1.log; \
	  test $$? -eq 1 && grep -q "^FAIL: $$2:" $(2)/$$1.log || exit 1; \
	  grep "^FAIL: $$2:" $(2)/$$1.log; \
	done
endef

# The memory wrappers hold a clock gate, so each unit bench that holds a
# memory reads the gate and its model.
LP_GATE_FILES := rtl/clock_gate.sv tb/models/icg_cell.sv

# =============================================================================
# Template of one release
# =============================================================================
# $(eval $(call relayout,TARGET_PREFIX,VARIABLE_PREFIX)). The variable prefix
# names the build folder, and with _PATCHES, _SETTINGS, _CONFIG, _RELEASE,
# _LEF_BASE, _LEF_FROM and _LAST it gives the patches in the order applied,
# the layout settings, the sign-off configuration, the release number that
# names the abstract, the abstract that it must match, the target that writes
# that one and the last layout stage. All are set before the call. Every other reference in the body is
# written with $$, so that it expands only once the rules are read, as in a
# plain makefile, and a command-line override still reaches it.
define relayout
$(2)_SRC  := $$($(2))/src
$(2)_RTL  := $$(addprefix $$($(2)_SRC)/,$$(RTL))
$(2)_UNIT := $$($(2))/unit

.PHONY: $(1)-src $(1)-unit $(1)-bench $(1)-bench-check $(1)-synth

# -----------------------------------------------------------------------------
# Patched copy of the source and benches
# -----------------------------------------------------------------------------
$(1)-src: $$($(2)_SRC)/applied

$$($(2)_SRC)/applied: $$($(2)_PATCHES) $$(RTL) $$(ECO2_BENCH) tb/models/fakeram_256x64.sv
	rm -rf $$($(2)_SRC)
	mkdir -p $$($(2)_SRC)/tests
	cp -r rtl tb $$($(2)_SRC)/
	cp -r tests/unit $$($(2)_SRC)/tests/
	$$(call apply_patches,$$($(2)_SRC),$$($(2)_PATCHES))
	touch $$@

# Every unit bench on the patched copy
$(1)-unit: $$($(2)_SRC)/applied $$(UNIT)/seam/vectors $$(UNIT)/lane/vectors
	$$(call unit_sim,map_tb,$$(addprefix $$($(2)_SRC)/,rtl/sync_cell.sv rtl/sram_256x64.sv tb/models/fakeram_256x64.sv \
	  $$(LP_GATE_FILES) rtl/npu_rx.sv rtl/map_fifo.sv rtl/tile_map.sv tests/unit/map_tb.sv),$$($(2)_UNIT)/map/map.log,+seed=1)
	$$(call unit_sim,csr_tb,$$(addprefix $$($(2)_SRC)/,rtl/sync_cell.sv rtl/csr.sv rtl/csr_core.sv \
	  tests/unit/csr_tb.sv),$$($(2)_UNIT)/csr/csr.log,+seed=1)
	$$(call unit_sim,input_tb,$$(addprefix $$($(2)_SRC)/,rtl/sru_pkg.sv rtl/isp_rx.sv rtl/line_buffer.sv \
	  rtl/sram_256x64.sv tb/models/fakeram_256x64.sv $$(LP_GATE_FILES) tests/unit/input_tb.sv), \
	  $$($(2)_UNIT)/input/input.log,--seed 1)
	$$(call unit_sim,scheduler_tb,$$(addprefix $$($(2)_SRC)/,rtl/sru_pkg.sv rtl/tile_scheduler.sv \
	  tests/unit/scheduler_tb.sv),$$($(2)_UNIT)/scheduler/scheduler.log,--seed 1)
	$$(call unit_sim,packer_tb,$$(addprefix $$($(2)_SRC)/,rtl/skid_buffer.sv rtl/packer.sv \
	  tests/unit/packer_tb.sv),$$($(2)_UNIT)/packer/packer.log,+seed=2)
	$$(call unit_sim,seam_tb,$$(addprefix $$($(2)_SRC)/,rtl/sru_pkg.sv rtl/sram_256x64.sv tb/models/fakeram_256x64.sv \
	  $$(LP_GATE_FILES) rtl/skid_buffer.sv rtl/packer.sv rtl/seam_beats.sv rtl/seam_blender.sv tests/unit/seam_tb.sv), \
	  $$($(2)_UNIT)/seam/seam.log,+vectors=$$(UNIT)/seam/vectors +seed=3)
	$$(call unit_sim,lane_tb,$$(addprefix $$($(2)_SRC)/,rtl/sru_pkg.sv $$(patsubst $$($(2)_SRC)/%,%,$$(wildcard \
	  $$($(2)_SRC)/rtl/lane*.sv)) rtl/coef_store.sv rtl/clock_gate.sv rtl/sram_256x128.sv tb/models/fakeram_256x128.sv \
	  tb/models/icg_cell.sv tests/unit/lane_tb.sv),$$($(2)_UNIT)/lane/lane.log,+vectors=$$(UNIT)/lane/vectors +slots=2)
	$$(call unit_sim,lane_tb,$$(addprefix $$($(2)_SRC)/,rtl/sru_pkg.sv $$(patsubst $$($(2)_SRC)/%,%,$$(wildcard \
	  $$($(2)_SRC)/rtl/lane*.sv)) rtl/coef_store.sv rtl/clock_gate.sv rtl/sram_256x128.sv tb/models/fakeram_256x128.sv \
	  tb/models/icg_cell.sv tests/unit/lane_tb.sv),$$($(2)_UNIT)/lane_ready/lane.log, \
	  +vectors=$$(UNIT)/lane/vectors +slots=2 +ready=20 +seed=2)
	$$(call unit_sim,sram_tb,$$(addprefix $$($(2)_SRC)/,rtl/sram_256x64.sv rtl/sram_256x128.sv tb/models/fakeram_256x64.sv \
	  tb/models/fakeram_256x128.sv $$(LP_GATE_FILES) tests/unit/sram_tb.sv),$$($(2)_UNIT)/sram/sram.log,+seed=1)

# Top-level bench, coverage and mutants on the patched copy
$(1)-bench: $$($(2)_SRC)/applied
	signoff run $$($(2)_CONFIG) --only lock,design,bench,coverage,mutants --out $$(BUILD)/signoff/$(1)-bench

# Lock, design description and every bench run, run in CI
$(1)-bench-check: $$($(2)_SRC)/applied
	signoff run $$($(2)_CONFIG) --only lock,design,bench --out $$(BUILD)/signoff/$(1)-bench-check

# -----------------------------------------------------------------------------
# Memory clock judgement and the product stripe
# -----------------------------------------------------------------------------
# One run of the top-level bench with the counting memory models, on the
# patched copy as it stands, so that a planted fault in that copy is kept. The
# check target passes on the clean copy and requires the judgement's message
# from a copy with luma line buffer 0's gate held shut. The product's
# 1080-row stripe runs beside the bench's twelve runs.
.PHONY: $(1)-memory-judgement $(1)-memory-judgement-check $(1)-product

$(2)_JUDGEMENT_FILES = tests/models/fakeram_256x64.sv tests/models/fakeram_256x128.sv tb/models/icg_cell.sv \
                       $$(addprefix $$($(2)_SRC)/,$$(RTL)) $$($(2)_SRC)/tb/sru_tb_pkg.sv $$($(2)_SRC)/tb/sru_tb.sv
$(2)_JUDGEMENT_LOG  ?= $$($(2))/judgement/basic.log

$(1)-memory-judgement:
	$$(call bench_run,$$($(2)_SRC),$$($(2)_JUDGEMENT_FILES),+test=basic +period_ns=0.714,$$($(2)_JUDGEMENT_LOG))

$(1)-memory-judgement-check: $$($(2)_SRC)/applied
	$$(MAKE) --no-print-directory $(1)-memory-judgement
	rm -rf $$($(2))/judgement/shut
	mkdir -p $$($(2))/judgement/shut
	cp -r $$($(2)_SRC)/rtl $$($(2)_SRC)/tb $$($(2))/judgement/shut/
	patch -s -p1 -d $$($(2))/judgement/shut < tests/cases/faults/memory_gate_shut.patch
	! $$(MAKE) --no-print-directory $(1)-memory-judgement $(2)_SRC=$$($(2))/judgement/shut \
	    $(2)_JUDGEMENT_LOG=$$($(2))/judgement/shut/basic.log > $$($(2))/judgement/shut.log 2>&1
	grep -m 1 "memory clock and ce_in disagree" $$($(2))/judgement/shut.log

$(1)-product: $$($(2)_SRC)/applied
	$$(call bench_run,$$($(2)_SRC),$$($(2)_JUDGEMENT_FILES),+test=product +period_ns=0.714,$$($(2))/product/product.log)

# -----------------------------------------------------------------------------
# Synthesis of the patched copy: the netlist that the layout starts from
# -----------------------------------------------------------------------------
$(1)-synth: $$($(2))/synth/$$(TOP).v

# Synthesis reads only the RTL, so it follows the RTL's content: a bench
# patch that changes alone leaves the checksum file, and the layout, as they
# are.
$$($(2))/rtl.sum: $$($(2)_SRC)/applied
	cd $$($(2)_SRC) && sha256sum $$(RTL) > ../rtl.sum.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$$($(2))/synth/$$(TOP).v: $$($(2))/rtl.sum tools/synth.tcl $$(SDC) $$(PLATFORM)
	mkdir -p $$($(2))/synth
	printf '%s\n' $$($(2)_RTL) > $$($(2))/synth/files.f
	$$(SYNTHESIS) $$($(2))/synth/files.f $$(LANES) $$@ $$($(2))/synth/reports \
	  $$(BUILD)/platform $$(MAX_CELLS) > $$($(2))/synth/synth.log 2>&1 \
	  || { tail -5 $$($(2))/synth/synth.log; exit 1; }
	cat $$($(2))/synth/reports/size.txt

# -----------------------------------------------------------------------------
# Layout stages from the patched netlist, on 2.0's outline and pins
# -----------------------------------------------------------------------------
$(2)_FINAL := $$($(2))/final
$(2)_FLOW  := $$(FLOW) flow/settings_compact.tcl $$($(2)_SETTINGS)

.PHONY: $(1)-place $(1) $(1)-gds

$(1)-place: $$($(2))/place/$$(TOP).odb
$(1):       $$($(2)_FINAL)/$$(TOP).odb
$(1)-gds:   $$($(2))/gds/$$(TOP).gds

$$($(2))/floorplan/$$(TOP).odb: $$($(2))/synth/$$(TOP).v $$(COMPACT)/floorplan/$$(TOP).odb flow/floorplan.tcl $$($(2)_FLOW) $$(SDC)
	$$(call relayout_stage,$$($(2)),$$($(2)_SETTINGS),floorplan)

$$($(2))/grid/$$(TOP).odb: $$($(2))/floorplan/$$(TOP).odb flow/grid.tcl $$($(2)_FLOW)
	$$(call relayout_stage,$$($(2)),$$($(2)_SETTINGS),grid)

$$($(2))/scan/$$(TOP).odb: $$($(2))/grid/$$(TOP).odb flow/scan.tcl $$($(2)_FLOW)
	$$(call relayout_stage,$$($(2)),$$($(2)_SETTINGS),scan)

$$($(2))/place/$$(TOP).odb: $$($(2))/scan/$$(TOP).odb flow/place.tcl flow/stitch.tcl flow/spares.tcl flow/vt.tcl $$($(2)_FLOW)
	$$(call relayout_stage,$$($(2)),$$($(2)_SETTINGS),place)

$$($(2))/cts/$$(TOP).odb: $$($(2))/place/$$(TOP).odb flow/cts.tcl flow/stitch.tcl $$(BACKEND) $$($(2)_SETTINGS) $$(SDC)
	$$(call relayout_stage,$$($(2)),$$($(2)_SETTINGS),cts)

$$($(2))/route/$$(TOP).odb: $$($(2))/cts/$$(TOP).odb flow/route.tcl $$(BACKEND) $$($(2)_SETTINGS) $$(SDC)
	$$(call relayout_stage,$$($(2)),$$($(2)_SETTINGS),route)

$$($(2))/eco/$$(TOP).odb: $$($(2))/route/$$(TOP).odb flow/eco.tcl flow/eco_round.tcl $$(BACKEND) $$($(2)_SETTINGS) $$(SDC)
	$$(call relayout_stage,$$($(2)),$$($(2)_SETTINGS),eco)

$$($(2))/touchup/$$(TOP).odb: $$($(2))/eco/$$(TOP).odb flow/touchup.tcl flow/eco_round.tcl $$(BACKEND) $$($(2)_SETTINGS) $$(SDC)
	$$(call relayout_stage,$$($(2)),$$($(2)_SETTINGS),touchup)

# final/ links to the last stage's folder
$$($(2)_FINAL)/$$(TOP).odb: $$($(2))/$$($(2)_LAST)/$$(TOP).odb
	ln -sfn $$($(2)_LAST) $$($(2)_FINAL)

$$($(2))/gds/$$(TOP).gds: $$($(2)_FINAL)/$$(TOP).odb flow/gds.py $$(PLATFORM)
	mkdir -p $$(@D)
	$$(call gds_merge,$$($(2)_FINAL)/$$(TOP).def,$$@)

# -----------------------------------------------------------------------------
# Checks of the placed layout, run in CI
# -----------------------------------------------------------------------------
.PHONY: $(1)-check $(1)-spares $(1)-early $(1)-memory-clocks-placed $(1)-memory-clocks-fails-placed

$(1)-check: $$($(2))/place/$$(TOP).odb
	python3 scripts/check_floorplan.py --settings $$($(2)_SETTINGS) \
	  --chains constraints/scan_chains.tcl --platform $$(BUILD)/platform \
	  --floorplan $$($(2))/scan/$$(TOP).def --placed $$($(2))/place/$$(TOP).def

$(1)-spares: $$($(2))/place/$$(TOP).odb
	python3 scripts/check_spares.py --def $$($(2))/place/$$(TOP).def --settings $$($(2)_SETTINGS)

$(1)-early: $$($(2))/place/$$(TOP).odb
	signoff run $$($(2)_CONFIG) --early $$($(2))/place/$$(TOP).def

# The clock-tree stage moves each memory gate beside its macro's clock pin,
# so the placed layout is held to the other rules alone.
$(1)-memory-clocks-placed: $$($(2))/place/$$(TOP).odb scripts/check_memory_clocks.py
	python3 scripts/check_memory_clocks.py --def $$($(2))/place/$$(TOP).def --lefs $$(CELL_LEFS) --distance 400

$(1)-memory-clocks-fails-placed: $$($(2))/place/$$(TOP).odb
	$$(call memory_clocks_fails,$$($(2))/place,$$($(2)_CHECKS)/clocks_placed)

# -----------------------------------------------------------------------------
# Memory clocks, scan shift and resets of the final layout
# -----------------------------------------------------------------------------
$(2)_GATE        := $$($(2))/gate
$(2)_CHECKS      := $$($(2))/checks
$(2)_CHAINS      ?= $$($(2))/cts/chains.rpt
$(2)_CLOCKS_FROM ?= $$($(2)_FINAL)

.PHONY: $(1)-memory-clocks $(1)-memory-clocks-fails $(1)-gate-scan $(1)-gate-scan-fails $(1)-gate-reset $(1)-reset-fails

# Every macro's clock pin on its own gate, beside the pin, with the gate's
# test pin tied low
$(1)-memory-clocks: $$($(2)_FINAL)/$$(TOP).odb scripts/check_memory_clocks.py
	python3 scripts/check_memory_clocks.py --def $$($(2)_FINAL)/$$(TOP).def --lefs $$(CELL_LEFS)

$(1)-memory-clocks-fails: $$($(2)_CLOCKS_FROM)/$$(TOP).odb
	$$(call memory_clocks_fails,$$($(2)_CLOCKS_FROM),$$($(2)_CHECKS)/clocks)

$$($(2)_GATE)/scan_chains.svh: $$($(2)_FINAL)/$$(TOP).odb scripts/scan_chains.py
	mkdir -p $$(@D)
	python3 scripts/scan_chains.py --netlist $$($(2)_FINAL)/$$(TOP).v --stitched $$($(2)_CHAINS) \
	  --header $$@ | tee $$($(2)_GATE)/scan_chains.rpt

# Its presence on the include path turns on the bench's memory clock check.
$$($(2)_GATE)/memory_clocks.svh: $$($(2)_FINAL)/$$(TOP).odb scripts/memory_clocks.py
	mkdir -p $$(@D)
	python3 scripts/memory_clocks.py --netlist $$($(2)_FINAL)/$$(TOP).v --header $$@

$(1)-gate-scan: $$(GATE_CELLS) $$($(2)_GATE)/scan_chains.svh $$($(2)_GATE)/memory_clocks.svh tests/gate/scan_shift_tb.sv
	$$(call gate_sim,scan_shift_tb,$$($(2)_FINAL)/$$(TOP).v,$$($(2)_GATE)/scan_shift.log,$$($(2)_GATE) tests/gate)
	grep "^memory clocks: 26 macros, 0 clocked in shift" $$($(2)_GATE)/scan_shift.log

# A memory gate with scan_en on its test pin must be counted.
$(1)-gate-scan-fails: $$(GATE_CELLS) $$($(2)_GATE)/scan_chains.svh $$($(2)_GATE)/memory_clocks.svh tests/gate/scan_shift_tb.sv
	mkdir -p $$($(2)_CHECKS)/scan
	python3 tests/cases/memory_clocks/make_netlist.py $$($(2)_FINAL)/$$(TOP).v $$($(2)_CHECKS)/scan/scan_en.v
	$$(call gate_sim_rejects,scan_shift_tb,$$($(2)_CHECKS)/scan/scan_en.v,$$($(2)_CHECKS)/scan/scan_en.log,$$($(2)_GATE) tests/gate)
	grep -F "memory u_tile_map.g_bank[3].u_ram.u_macro:" $$($(2)_CHECKS)/scan/scan_en.log

$(1)-gate-reset: $$(GATE_CELLS) $$($(2)_FINAL)/$$(TOP).odb tests/gate/reset_x_tb.sv
	mkdir -p $$($(2)_GATE)
	$$(call gate_sim,reset_x_tb,$$($(2)_FINAL)/$$(TOP).v,$$($(2)_GATE)/reset_x.log,tests/gate)

# The cfg domain reset taken from core_rst_n passes all resets applied
# together, and the resets applied alone must find it.
$(1)-reset-fails: $$(GATE_CELLS) $$($(2)_FINAL)/$$(TOP).odb tests/gate/reset_x_tb.sv
	mkdir -p $$($(2)_CHECKS)/reset
	python3 tests/cases/reset_x/make_netlist.py $$($(2)_FINAL)/$$(TOP).v $$($(2)_CHECKS)/reset/crossed.v --crossed
	$$(call gate_sim_rejects,reset_x_tb,$$($(2)_CHECKS)/reset/crossed.v,$$($(2)_CHECKS)/reset/crossed.log,tests/gate)
	grep "expected (c[a-z]*_rst_n alone)" $$($(2)_CHECKS)/reset/crossed.log

# -----------------------------------------------------------------------------
# Checks of the final layout, run by make signoff
# -----------------------------------------------------------------------------
.PHONY: $(1)-check-final $(1)-check-flow $(1)-spares-final $(1)-lef

$(1)-check-final: $(1)-check-flow $(1)-spares-final $(1)-memory-clocks $(1)-memory-clocks-fails $(1)-gate-scan \
                  $(1)-gate-scan-fails $(1)-gate-reset $(1)-reset-fails $(1)-lef $$($(2))/gds/$$(TOP).gds
	python3 scripts/check_layers.py $$($(2))/gds/$$(TOP).gds
	python3 scripts/check_straps.py --def $$($(2)_FINAL)/$$(TOP).def --tech-lef $$(PLATFORM)
	python3 scripts/check_final.py --def $$($(2)_FINAL)/$$(TOP).def --settings flow/settings.tcl \
	  --lefs $$(CELL_LEFS)
	python3 scripts/check_floorplan.py --settings $$($(2)_SETTINGS) \
	  --chains constraints/scan_chains.tcl --platform $$(BUILD)/platform \
	  --floorplan $$($(2))/scan/$$(TOP).def --placed $$($(2)_FINAL)/$$(TOP).def

$(1)-check-flow: $$($(2)_FINAL)/$$(TOP).odb
	python3 scripts/check_flow.py --stage $$($(2)_FINAL)

$(1)-spares-final: $$($(2)_FINAL)/$$(TOP).odb
	python3 scripts/check_spares.py --def $$($(2)_FINAL)/$$(TOP).def --settings $$($(2)_SETTINGS)

# The abstract against that of the release it replaces, each written by the
# hand-off's own session: the outline and the pins must be the same line by
# line.
$(1)-lef: $$($(2)_FINAL)/$$(TOP).odb $$($(2)_LEF_FROM)
	mkdir -p $$($(2))/lef/$$($(2)_RELEASE)/work
	HANDOFF_DIR=$$($(2))/lef/$$($(2)_RELEASE) HANDOFF_STAGE=$$($(2)_FINAL:$$(BUILD)/%=%) SIGNOFF_RUN=none $$(LAYOUT) flow/handoff_layout.tcl \
	  > $$($(2))/lef/$$($(2)_RELEASE)/layout.log 2>&1 || { tail -5 $$($(2))/lef/$$($(2)_RELEASE)/layout.log; exit 1; }
	python3 scripts/compare_lef.py $$($(2)_LEF_BASE) $$($(2))/lef/$$($(2)_RELEASE)/$$(TOP).lef | tee $$($(2))/lef/compare.log

# -----------------------------------------------------------------------------
# Picture of the final layout with the memory clock gates
# -----------------------------------------------------------------------------
.PHONY: $(1)-picture

$(1)-picture: $$(PICTURES)/layout_$(1).png

$$(PICTURES)/layout_$(1).png: $$($(2)_FINAL)/$$(TOP).odb scripts/layout_picture.py scripts/def_reader.py
	mkdir -p $$(@D)
	python3 scripts/layout_picture.py --def $$($(2)_FINAL)/$$(TOP).def --lefs $$(CELL_LEFS) --mark '*u_ram.u_clock_gate.u_icg' \
	  --mark-pixels 6 --mark-label "memory clock gates" --out $$@
endef

# =============================================================================
# Release 2.2, the low-power base
# =============================================================================
# 1.0's source with 1.1's patch, 2.1's and then 2.2's, and 2.1's benches with
# the unit benches tying the memories' new scan_en input low
LP              := $(BUILD)/lp
LP_PATCHES      := eco/rtl.patch eco/eco2/rtl.patch eco/lp/rtl.patch eco/bench.patch eco/eco2/bench.patch eco/lp/bench.patch
LP_SETTINGS     ?= flow/settings_lp.tcl
LP_CONFIG       := signoff/sru_lp.toml
LP_RELEASE      := 2.2
LP_LEF_BASE     := $(ECO2)/lef/2.1/$(TOP).lef
LP_LEF_FROM     := eco2-lef
LP_LAST         := eco

$(eval $(call relayout,lp,LP))

# -----------------------------------------------------------------------------
# 2.1's source on the tall stripes
# -----------------------------------------------------------------------------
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

# =============================================================================
# Release 2.3, release 2.2 with the fourth patches
# =============================================================================
# 2.2's patched copy with the fourth source patch and the fourth bench patch
# on top, in that order, laid out like 2.2 and dropping in for it
OVERLAP          := $(BUILD)/overlap
OVERLAP_PATCHES  := $(LP_PATCHES) eco/overlap/rtl.patch eco/overlap/bench.patch
OVERLAP_SETTINGS ?= flow/settings_lp.tcl
OVERLAP_CONFIG   := signoff/sru_overlap.toml
OVERLAP_RELEASE  := 2.3
OVERLAP_LEF_BASE := $(LP)/lef/2.2/$(TOP).lef
OVERLAP_LEF_FROM := lp-lef
OVERLAP_LAST     := touchup

$(eval $(call relayout,overlap,OVERLAP))

# -----------------------------------------------------------------------------
# 2.3's bench on 2.2's source
# -----------------------------------------------------------------------------
# The workload run of 2.3's bench on 2.2's patched copy must miss the
# throughput target and say so. The patterns follow the bench's own lines.
.PHONY: overlap-before overlap-before-run

OVERLAP_BEFORE        := $(OVERLAP)/before
OVERLAP_BEFORE_FIGURE ?= ^FIGURE luma_px_per_cycle
OVERLAP_BEFORE_SAYS   ?= luma_px_per_cycle [0-9.]+ is below 2\.85

overlap-before: $(LP_SRC)/applied eco/overlap/bench.patch
	rm -rf $(OVERLAP_BEFORE)
	mkdir -p $(OVERLAP_BEFORE)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/tests $(OVERLAP_BEFORE)/
	patch -s -p1 -d $(OVERLAP_BEFORE) < eco/overlap/bench.patch
	! $(MAKE) --no-print-directory overlap-before-run > $(OVERLAP_BEFORE)/run.log 2>&1
	grep -m 1 -E "$(OVERLAP_BEFORE_FIGURE)" $(OVERLAP_BEFORE)/workload.log
	grep -v "^FIGURE" $(OVERLAP_BEFORE)/workload.log | grep -m 1 -E "$(OVERLAP_BEFORE_SAYS)"

overlap-before-run:
	$(call bench_run,$(OVERLAP_BEFORE),tests/models/fakeram_256x64.sv tests/models/fakeram_256x128.sv \
	  tb/models/icg_cell.sv $(addprefix $(OVERLAP_BEFORE)/,$(RTL)) $(OVERLAP_BEFORE)/tb/sru_tb_pkg.sv \
	  $(OVERLAP_BEFORE)/tb/sru_tb.sv,+test=workload +period_ns=0.714,$(OVERLAP_BEFORE)/workload.log)

# =============================================================================
# Whole sign-off runs of 2.1 and 2.2, each on its own database
# =============================================================================
.PHONY: signoff-2.1 signoff-2.2

signoff-2.1: test gds eco1-check equiv-eco1 equiv-eco1-fails compact-check-final equiv-compact gds-repeat \
             eco2-synth eco2-check-final eco2-spares-fails eco2-lef-fails
	signoff run signoff/sru_eco2.toml $(SIGNOFF_ARGS)

signoff-2.2: test gds eco1-check equiv-eco1 equiv-eco1-fails compact-check-final equiv-compact gds-repeat \
             eco2-synth eco2-check-final eco2-spares-fails eco2-lef-fails lp-check-final equiv-lp equiv-lp-fails
	signoff run signoff/sru_lp.toml $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk, for the record
# -----------------------------------------------------------------------------
# Worst setup and hold slack each way at SS and FF on sign-off's parasitics,
# and the pin skew between the two clocks that those slacks leave. 2.2's
# parasitics come from a sign-off run of its parasitics check alone.
SIGNOFF_OVERLAP  ?= $(BUILD)/signoff/sru_overlap
SIGNOFF_LP_RC    ?= $(BUILD)/signoff/lp-rc

.PHONY: overlap-crossing lp-crossing crossing-skew-fails

# $(call crossing_report,STAGE,SIGNOFF_RUN,FOLDER)
define crossing_report
	mkdir -p $(3)
	for corner in SS FF; do \
	  CROSSING_CORNER=$$corner CROSSING_DIR=$(3) CROSSING_STAGE=$(1) SIGNOFF_RUN=$(2) \
	    $(LAYOUT) flow/crossing_slack.tcl > $(3)/$$corner.log 2>&1 || { tail -5 $(3)/$$corner.log; exit 1; }; \
	done
	python3 scripts/crossing_skew.py --summary SS=$(3)/SS.txt FF=$(3)/FF.txt | tee $(3)/skew.txt
endef

overlap-crossing: $(OVERLAP_FINAL)/$(TOP).odb flow/crossing_slack.tcl scripts/crossing_skew.py
	$(call crossing_report,$(OVERLAP_FINAL),$(SIGNOFF_OVERLAP),$(OVERLAP)/crossing)

lp-crossing: $(LP_FINAL)/$(TOP).odb flow/crossing_slack.tcl scripts/crossing_skew.py
	signoff run $(LP_CONFIG) --only parasitics --out $(SIGNOFF_LP_RC)
	$(call crossing_report,$(LP_FINAL),$(SIGNOFF_LP_RC),$(LP)/crossing)

# A summary without one of the four slacks must be refused
crossing-skew-fails: scripts/crossing_skew.py
	mkdir -p $(OVERLAP)/checks
	python3 scripts/crossing_skew.py --summary SS=tests/cases/crossing/SS_missing_hold.txt \
	  > $(OVERLAP)/checks/crossing_skew.log; test $$? -eq 1
	grep "^crossing_skew: FAIL: .*no slack for cfg_clk core_clk hold" $(OVERLAP)/checks/crossing_skew.log
