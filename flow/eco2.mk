# =============================================================================
# eco2.mk : release 2.1, CTRL.PLAIN as a metal-only change on 2.0's database
# =============================================================================
ECO2         := $(BUILD)/eco2
ECO2_SRC     := $(ECO2)/src
ECO2_RTL     := $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_PATCHES := eco/rtl.patch eco/eco2/rtl.patch eco/bench.patch eco/eco2/bench.patch
ECO2_BENCH   := tb/sru_tb_pkg.sv tb/sru_tb.sv $(wildcard tests/unit/*.sv)
ECO2_UNIT    := $(ECO2)/unit

.PHONY: eco2-src eco2-unit eco2-bench eco2-synth

# -----------------------------------------------------------------------------
# Twice-patched copy of the source and benches
# -----------------------------------------------------------------------------
# 1.0's source with 1.1's patch and then 2.1's, and the benches alike
eco2-src: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(ECO2_PATCHES) $(RTL) $(ECO2_BENCH) tb/models/fakeram_256x64.sv
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb $(ECO2_SRC)/
	cp -r tests/unit $(ECO2_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < eco/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < eco/eco2/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < eco/bench.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < eco/eco2/bench.patch
	touch $@

# Every unit bench on the twice-patched copy
eco2-unit: $(ECO2_SRC)/applied $(UNIT)/seam/vectors $(UNIT)/lane/vectors
	$(call unit_sim,map_tb,$(addprefix $(ECO2_SRC)/,rtl/sync_cell.sv rtl/sram_256x64.sv tb/models/fakeram_256x64.sv \
	  rtl/npu_rx.sv rtl/map_fifo.sv rtl/tile_map.sv tests/unit/map_tb.sv),$(ECO2_UNIT)/map/map.log,+seed=1)
	$(call unit_sim,csr_tb,$(addprefix $(ECO2_SRC)/,rtl/sync_cell.sv rtl/csr.sv rtl/csr_core.sv \
	  tests/unit/csr_tb.sv),$(ECO2_UNIT)/csr/csr.log,+seed=1)
	$(call unit_sim,input_tb,$(addprefix $(ECO2_SRC)/,rtl/sru_pkg.sv rtl/isp_rx.sv rtl/line_buffer.sv \
	  rtl/sram_256x64.sv tb/models/fakeram_256x64.sv tests/unit/input_tb.sv),$(ECO2_UNIT)/input/input.log,--seed 1)
	$(call unit_sim,scheduler_tb,$(addprefix $(ECO2_SRC)/,rtl/sru_pkg.sv rtl/tile_scheduler.sv \
	  tests/unit/scheduler_tb.sv),$(ECO2_UNIT)/scheduler/scheduler.log,--seed 1)
	$(call unit_sim,packer_tb,$(addprefix $(ECO2_SRC)/,rtl/skid_buffer.sv rtl/packer.sv \
	  tests/unit/packer_tb.sv),$(ECO2_UNIT)/packer/packer.log,+seed=2)
	$(call unit_sim,seam_tb,$(addprefix $(ECO2_SRC)/,rtl/sru_pkg.sv rtl/sram_256x64.sv tb/models/fakeram_256x64.sv \
	  rtl/skid_buffer.sv rtl/packer.sv rtl/seam_beats.sv rtl/seam_blender.sv tests/unit/seam_tb.sv), \
	  $(ECO2_UNIT)/seam/seam.log,+vectors=$(UNIT)/seam/vectors +seed=3)
	$(call unit_sim,lane_tb,$(addprefix $(ECO2_SRC)/,rtl/sru_pkg.sv $(patsubst $(ECO2_SRC)/%,%,$(wildcard \
	  $(ECO2_SRC)/rtl/lane*.sv)) rtl/coef_store.sv rtl/clock_gate.sv rtl/sram_256x128.sv tb/models/fakeram_256x128.sv \
	  tb/models/icg_cell.sv tests/unit/lane_tb.sv),$(ECO2_UNIT)/lane/lane.log,+vectors=$(UNIT)/lane/vectors +slots=2)

# Top-level bench, coverage and mutants on the twice-patched copy
eco2-bench: $(ECO2_SRC)/applied
	signoff run signoff/sru_eco2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco2-bench

# -----------------------------------------------------------------------------
# Synthesis of the twice-patched copy: the reference netlist of the change
# -----------------------------------------------------------------------------
eco2-synth: $(ECO2)/synth/$(TOP).v

$(ECO2)/synth/$(TOP).v: $(ECO2_SRC)/applied tools/synth.tcl $(SDC) $(PLATFORM)
	mkdir -p $(ECO2)/synth
	printf '%s\n' $(ECO2_RTL) > $(ECO2)/synth/files.f
	$(SYNTHESIS) $(ECO2)/synth/files.f $(LANES) $@ $(ECO2)/synth/reports \
	  $(BUILD)/platform $(MAX_CELLS) > $(ECO2)/synth/synth.log 2>&1 \
	  || { tail -5 $(ECO2)/synth/synth.log; exit 1; }
	cat $(ECO2)/synth/reports/size.txt

# -----------------------------------------------------------------------------
# Checks of the change on bad inputs
# -----------------------------------------------------------------------------
# Each check must pass its good case and reject each bad one (exit 1) for its
# own rule. The cases are built from 2.0's files and small synthetic ones.
ECO2_CHECKS      := $(ECO2)/checks
ECO2_USES_CASE   := tests/cases/spare_check/uses_good.csv
ECO2_SPARES_FROM ?= $(COMPACT_FINAL)
ECO2_SPARES_BAD   = $(ECO2_CHECKS)/spares_$(notdir $(ECO2_SPARES_FROM))
ECO2_LAYER_MAP   := $(BUILD)/platform/asap7_7m.lyp
ECO2_KEPT_LAYERS := well fin Gate Dummy GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT SRAMVT SRAMDRC \
                    P_SUB BOUNDARY V4 M5 V5 M6 V6 M7
ECO2_LEF_BASE    ?= $(ECO2)/lef/2.0/$(TOP).lef
ECO2_RESET_FROM  ?= $(COMPACT_FINAL)
ECO2_UNRESET     ?= u_csr.run

.PHONY: eco2-spares-fails eco2-xor-fails eco2-lef-fails eco2-reset-fails

# The use list applied to 2.0's final DEF, and its bad copies. The placed DEF
# serves as well, with ECO2_SPARES_FROM=$(COMPACT)/place.
eco2-spares-fails: $(ECO2_SPARES_FROM)/$(TOP).odb
	python3 tests/cases/spare_check/make_def.py $(ECO2_SPARES_FROM)/$(TOP).def --settings $(COMPACT_SETTINGS) \
	  --uses $(ECO2_USES_CASE) --folder $(ECO2_SPARES_BAD)
	python3 scripts/check_spares.py --def $(ECO2_SPARES_BAD)/uses_good.def --settings $(COMPACT_SETTINGS) \
	  --uses $(ECO2_USES_CASE) > $(ECO2_SPARES_BAD)/uses_good.log || { cat $(ECO2_SPARES_BAD)/uses_good.log; exit 1; }
	grep -E "^note: (used|unscanned):|^check_spares:" $(ECO2_SPARES_BAD)/uses_good.log
	for rule in unlisted listed-idle drives inputs base-pins; do \
	  python3 scripts/check_spares.py --def $(ECO2_SPARES_BAD)/uses_$$rule.def --settings $(COMPACT_SETTINGS) \
	    --uses $(ECO2_USES_CASE) > $(ECO2_SPARES_BAD)/uses_$$rule.log; \
	  test $$? -eq 1 && grep -q "^FAIL: $$rule:" $(ECO2_SPARES_BAD)/uses_$$rule.log || exit 1; \
	  grep "^FAIL: $$rule:" $(ECO2_SPARES_BAD)/uses_$$rule.log; \
	done

# A wire moved on M2 passes the XOR with the kept layers, and a wire added on
# M5 fails it.
eco2-xor-fails: $(PLATFORM)
	mkdir -p $(ECO2_CHECKS)/xor
	python3 tests/cases/gds_compare/make_gds.py $(ECO2_CHECKS)/xor/compare.gds
	python3 tests/cases/gds_compare/make_gds.py --moved $(ECO2_CHECKS)/xor/compare_m2.gds
	python3 tests/cases/gds_compare/make_gds.py --added-m5 $(ECO2_CHECKS)/xor/compare_m5.gds
	python3 scripts/gds_xor.py $(ECO2_CHECKS)/xor/compare.gds $(ECO2_CHECKS)/xor/compare_m2.gds --top compare_case \
	  --layer-map $(ECO2_LAYER_MAP) --same $(ECO2_KEPT_LAYERS) > $(ECO2_CHECKS)/xor/m2.log \
	  || { cat $(ECO2_CHECKS)/xor/m2.log; exit 1; }
	grep -x "differing layers: M2" $(ECO2_CHECKS)/xor/m2.log
	python3 scripts/gds_xor.py $(ECO2_CHECKS)/xor/compare.gds $(ECO2_CHECKS)/xor/compare_m5.gds --top compare_case \
	  --layer-map $(ECO2_LAYER_MAP) --same $(ECO2_KEPT_LAYERS) > $(ECO2_CHECKS)/xor/m5.log; test $$? -eq 1
	grep "^FAIL: same:" $(ECO2_CHECKS)/xor/m5.log

# An added comment passes the abstract comparison and is listed, and a pin
# moved by one track fails it.
eco2-lef-fails: eco2-lef
	mkdir -p $(ECO2_CHECKS)/lef
	python3 tests/cases/lef_compare/make_lef.py $(ECO2_LEF_BASE) $(ECO2_CHECKS)/lef/note.lef \
	  --note "written again from the same database"
	python3 tests/cases/lef_compare/make_lef.py $(ECO2_LEF_BASE) $(ECO2_CHECKS)/lef/moved.lef --moved 'axil_araddr[0]'
	python3 scripts/compare_lef.py $(ECO2_LEF_BASE) $(ECO2_CHECKS)/lef/note.lef > $(ECO2_CHECKS)/lef/note.log \
	  || { cat $(ECO2_CHECKS)/lef/note.log; exit 1; }
	grep "^note: other:" $(ECO2_CHECKS)/lef/note.log
	python3 scripts/compare_lef.py $(ECO2_LEF_BASE) $(ECO2_CHECKS)/lef/moved.lef > $(ECO2_CHECKS)/lef/moved.log; \
	  test $$? -eq 1
	grep "^FAIL: pins:" $(ECO2_CHECKS)/lef/moved.log

# A register read through CTRL loses its reset, and the four-state bench must
# fail on the read. ECO2_RESET_FROM and ECO2_UNRESET name another netlist and
# register, such as a PLAIN bit of 2.1.
eco2-reset-fails: $(GATE_CELLS) $(ECO2_RESET_FROM)/$(TOP).odb tests/gate/reset_x_tb.sv
	mkdir -p $(ECO2_CHECKS)/reset
	python3 tests/cases/reset_x/make_netlist.py $(ECO2_RESET_FROM)/$(TOP).v $(ECO2_CHECKS)/reset/unreset.v \
	  --unreset $(ECO2_UNRESET)
	$(call gate_sim_rejects,reset_x_tb,$(ECO2_CHECKS)/reset/unreset.v,$(ECO2_CHECKS)/reset/unreset.log,tests/gate)
	grep "ps: CTRL read returns" $(ECO2_CHECKS)/reset/unreset.log

# -----------------------------------------------------------------------------
# Spare uses and the ECO stage on 2.0's routed database
# -----------------------------------------------------------------------------
# The committed list eco/eco2/spares.csv is the change. eco2-map writes it
# again from the gates in eco/eco2/logic.txt, nearest spares first.
ECO2_USES  := eco/eco2/spares.csv
ECO2_FINAL := $(ECO2)/final

.PHONY: eco2-map eco2 eco2-gds

eco2-map: $(COMPACT_FINAL)/$(TOP).odb scripts/eco2_map.py eco/eco2/logic.txt
	python3 scripts/eco2_map.py --logic eco/eco2/logic.txt --def $(COMPACT_FINAL)/$(TOP).def \
	  --netlist $(COMPACT_FINAL)/$(TOP).v --lefs $(CELL_LEFS) --uses $(ECO2_USES) --report $(ECO2)/map.txt

eco2: $(ECO2_FINAL)/$(TOP).odb

$(ECO2_FINAL)/$(TOP).odb: $(ECO2_USES) $(COMPACT_FINAL)/$(TOP).odb flow/eco2.tcl $(BACKEND) $(COMPACT_SETTINGS) $(SDC)
	mkdir -p $(ECO2_FINAL)
	ECO2_DIR=$(ECO2) ECO2_USES=$(ECO2_USES) BUILD_DIR=$(COMPACT) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) \
	  $(LAYOUT) flow/eco2.tcl > $(ECO2_FINAL)/eco2.log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)" $(ECO2_FINAL)/eco2.log; exit 1; }
	cat $(ECO2_FINAL)/slack.rpt

eco2-gds: $(ECO2)/gds/$(TOP).gds

$(ECO2)/gds/$(TOP).gds: $(ECO2_FINAL)/$(TOP).odb flow/gds.py $(PLATFORM)
	mkdir -p $(@D)
	$(call gds_merge,$(ECO2_FINAL)/$(TOP).def,$@)

# -----------------------------------------------------------------------------
# Checks of the final layout, run by make signoff
# -----------------------------------------------------------------------------
ECO2_GATE          := $(ECO2)/gate
ECO2_PLAIN_REGISTER = $(shell grep -m 1 ',plain_reg0:' $(ECO2_USES) | cut -d, -f1)

.PHONY: eco2-check-final eco2-check-flow eco2-spares-final eco2-gate-scan eco2-gate-reset eco2-plain-reset-fails \
        eco2-xor eco2-lef signoff-2.0

eco2-check-final: eco2-check-flow eco2-spares-final eco2-gate-scan eco2-gate-reset eco2-plain-reset-fails \
                  eco2-xor eco2-lef $(ECO2)/gds/$(TOP).gds
	python3 scripts/check_layers.py $(ECO2)/gds/$(TOP).gds
	python3 scripts/check_straps.py --def $(ECO2_FINAL)/$(TOP).def --tech-lef $(PLATFORM)
	python3 scripts/check_final.py --def $(ECO2_FINAL)/$(TOP).def --settings flow/settings.tcl \
	  --lefs $(CELL_LEFS)
	python3 scripts/check_floorplan.py --settings $(COMPACT_SETTINGS) \
	  --chains constraints/scan_chains.tcl --platform $(BUILD)/platform \
	  --floorplan $(COMPACT)/scan/$(TOP).def --placed $(ECO2_FINAL)/$(TOP).def

eco2-check-flow: $(ECO2_FINAL)/$(TOP).odb
	python3 scripts/check_flow.py --stage $(ECO2_FINAL)

eco2-spares-final: $(ECO2_FINAL)/$(TOP).odb
	python3 scripts/check_spares.py --def $(ECO2_FINAL)/$(TOP).def --settings $(COMPACT_SETTINGS) --uses $(ECO2_USES)

$(ECO2_GATE)/scan_chains.svh: $(ECO2_FINAL)/$(TOP).odb scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --netlist $(ECO2_FINAL)/$(TOP).v --stitched $(COMPACT)/place/chains.rpt \
	  --header $@ | tee $(ECO2_GATE)/scan_chains.rpt

eco2-gate-scan: $(GATE_CELLS) $(ECO2_GATE)/scan_chains.svh tests/gate/scan_shift_tb.sv
	$(call gate_sim,scan_shift_tb,$(ECO2_FINAL)/$(TOP).v,$(ECO2_GATE)/scan_shift.log,$(ECO2_GATE) tests/gate)

eco2-gate-reset: $(GATE_CELLS) $(ECO2_FINAL)/$(TOP).odb tests/gate/reset_x_tb.sv
	$(call gate_sim,reset_x_tb,$(ECO2_FINAL)/$(TOP).v,$(ECO2_GATE)/reset_x.log,tests/gate)

# The four-state bench must fail on 2.1's netlist with PLAIN[0]'s register
# cut from its reset
eco2-plain-reset-fails: $(ECO2_FINAL)/$(TOP).odb
	$(MAKE) eco2-reset-fails ECO2_RESET_FROM=$(ECO2_FINAL) ECO2_UNRESET=$(ECO2_PLAIN_REGISTER)

# Layer-by-layer XOR against 2.0's GDS: every layer below M1 and M5 to M7
# with V4 to V6 the same, and the layers that differ listed
eco2-xor: $(ECO2)/gds/$(TOP).gds $(COMPACT)/gds/$(TOP).gds
	mkdir -p $(ECO2)/xor
	python3 scripts/gds_xor.py $(COMPACT)/gds/$(TOP).gds $(ECO2)/gds/$(TOP).gds --top $(TOP) --threads 4 \
	  --layer-map $(ECO2_LAYER_MAP) --same $(ECO2_KEPT_LAYERS) --report $(ECO2)/xor/xor.txt \
	  > $(ECO2)/xor/xor.log || { cat $(ECO2)/xor/xor.log; exit 1; }
	grep "^differing layers:" $(ECO2)/xor/xor.log

# 2.1's abstract against 2.0's, each written by the hand-off's own session
eco2-lef: $(ECO2_FINAL)/$(TOP).odb $(COMPACT_FINAL)/$(TOP).odb
	for release in 2.0:$(COMPACT)/eco 2.1:$(ECO2)/final; do \
	  set -- $$(echo $$release | tr : ' '); mkdir -p $(ECO2)/lef/$$1/work; \
	  HANDOFF_DIR=$(ECO2)/lef/$$1 HANDOFF_STAGE=$${2#$(BUILD)/} SIGNOFF_RUN=none $(LAYOUT) flow/handoff_layout.tcl \
	    > $(ECO2)/lef/$$1/layout.log 2>&1 || { tail -5 $(ECO2)/lef/$$1/layout.log; exit 1; }; \
	done
	python3 scripts/compare_lef.py $(ECO2)/lef/2.0/$(TOP).lef $(ECO2)/lef/2.1/$(TOP).lef | tee $(ECO2)/lef/compare.log

# 2.0's whole sign-off run on its own database
signoff-2.0: test gds eco1-check equiv-eco1 equiv-eco1-fails compact-check-final equiv-compact gds-repeat
	signoff run signoff/sru_compact.toml $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# The twice-patched bench on 2.0's source
# -----------------------------------------------------------------------------
# 2.0 runs 1.1's patched source. Every run that holds a PLAIN case must fail
# on it, and every other run must pass.
ECO2_OLD       := $(ECO2)/bench-old
ECO2_OLD_FAIL  := basic maps reset_core reset_cfg reset_npu reset_all axi
ECO2_OLD_PASS  := backpressure seams short_band coef workload
ECO2_OLD_FILES := $(addprefix $(ECO2_OLD)/src/,$(RTL)) tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
                  tb/models/icg_cell.sv $(ECO2_SRC)/tb/sru_tb_pkg.sv $(ECO2_SRC)/tb/sru_tb.sv

.PHONY: eco2-bench-old

eco2-bench-old: $(ECO2_SRC)/applied
	rm -rf $(ECO2_OLD)
	mkdir -p $(ECO2_OLD)/src
	cp -r rtl $(ECO2_OLD)/src/
	patch -p1 --no-backup-if-mismatch -d $(ECO2_OLD)/src < eco/rtl.patch
	printf '%s\n' $(ECO2_OLD_FAIL) $(ECO2_OLD_PASS) | xargs -P 2 -n 1 sh -c \
	  '$(UNIT_SIM) $(ECO2_OLD_FILES) +test=$$0 > $(ECO2_OLD)/$$0.log 2>&1; echo "$$0 $$? $$(tail -n 1 $(ECO2_OLD)/$$0.log)"' \
	  | sort > $(ECO2_OLD)/summary.txt
	for run in $(ECO2_OLD_FAIL); do \
	  grep -qE "^$$run [1-9][0-9]* BENCH FAIL$$" $(ECO2_OLD)/summary.txt \
	    || { echo "$$run does not fail on 2.0's source"; exit 1; }; \
	  echo "$$run fails on 2.0's source:"; grep -m 2 "sru_tb.sv:" $(ECO2_OLD)/$$run.log | sed 's/^/  /'; \
	done
	for run in $(ECO2_OLD_PASS); do \
	  grep -qx "$$run 0 BENCH PASS" $(ECO2_OLD)/summary.txt || { echo "$$run does not pass on 2.0's source"; exit 1; }; \
	done
	@echo "eco2-bench-old: $(words $(ECO2_OLD_FAIL)) runs fail and $(words $(ECO2_OLD_PASS)) pass on 2.0's source"

# -----------------------------------------------------------------------------
# Checks of the change run in CI
# -----------------------------------------------------------------------------
.PHONY: eco2-bench-check eco2-spares-fails-placed

# Lock, design description and every bench run on the twice-patched copy
eco2-bench-check: $(ECO2_SRC)/applied
	signoff run signoff/sru_eco2.toml --only lock,design,bench --out $(BUILD)/signoff/eco2-bench-check

# The spare check's bad cases on 2.0's placed layout, which CI builds
eco2-spares-fails-placed: $(COMPACT)/place/$(TOP).odb
	$(MAKE) eco2-spares-fails ECO2_SPARES_FROM=$(COMPACT)/place

# Worst setup and hold paths through the change at SS and FF, on the
# parasitics of the named sign-off run
ECO2_PATHS := $(ECO2)/paths

.PHONY: eco2-paths

eco2-paths: $(ECO2_FINAL)/$(TOP).odb
	for corner in SS FF; do \
	  ECO2_CORNER=$$corner ECO2_PATHS=$(ECO2_PATHS) SIGNOFF_RUN=$(SIGNOFF_RUN) $(LAYOUT) flow/eco2_paths.tcl \
	    > $(ECO2_PATHS)_$$corner.log 2>&1 || { tail -5 $(ECO2_PATHS)_$$corner.log; exit 1; }; \
	done
	for report in $(ECO2_PATHS)/*_ends.rpt; do \
	  echo "$$(basename $$report): $$(grep -E '\((MET|VIOLATED)\)' $$report | awk '{ print $$(NF - 1), $$1 }' | sort -g | head -n 1)"; \
	done

# -----------------------------------------------------------------------------
# Picture of the final layout with the used spares
# -----------------------------------------------------------------------------
ECO2_USED = $(sort $(shell sed -n 's/^\(spare_[0-9]*_[0-9]*\),.*/\1/p' $(ECO2_USES)))

.PHONY: eco2-picture

eco2-picture: $(PICTURES)/layout_eco2.png

$(PICTURES)/layout_eco2.png: $(ECO2_FINAL)/$(TOP).odb $(ECO2_USES) scripts/layout_picture.py scripts/def_reader.py
	mkdir -p $(@D)
	python3 scripts/layout_picture.py --def $(ECO2_FINAL)/$(TOP).def --lefs $(CELL_LEFS) --mark $(ECO2_USED) \
	  --mark-pixels 5 --mark-label "spare cells used by 2.1" --out $@
