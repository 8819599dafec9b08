# =============================================================================
# eco1.mk : release 1.1, patched source and ECO on 1.0's routed database
# =============================================================================
ECO1         := $(BUILD)/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_RTL     := $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_FINAL   := $(ECO1)/final
ECO1_GATE    := $(ECO1)/gate
ECO1_PATCHES := eco/rtl.patch eco/bench.patch
ECO1_BENCH   := tb/sru_tb_pkg.sv tb/sru_tb.sv tests/unit/input_tb.sv tests/unit/csr_tb.sv
ECO1_LIBS    := $(foreach vt,LVT SLVT, \
                  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: eco1-src eco1-unit eco1-bench eco1-synth eco1 eco1-gds eco1-check eco1-check-flow \
        eco1-gate-scan eco1-gate-reset signoff-1.0

# -----------------------------------------------------------------------------
# Patched copy of the source and benches
# -----------------------------------------------------------------------------
eco1-src: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(RTL) $(ECO1_BENCH) tb/models/fakeram_256x64.sv
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb $(ECO1_SRC)/
	cp -r tests/unit $(ECO1_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/bench.patch
	touch $@

# Unit benches of the patched receiver and registers
eco1-unit: $(ECO1_SRC)/applied
	$(call unit_sim,input_tb,$(addprefix $(ECO1_SRC)/,rtl/sru_pkg.sv rtl/isp_rx.sv rtl/line_buffer.sv \
	  rtl/sram_256x64.sv tb/models/fakeram_256x64.sv tests/unit/input_tb.sv),$(ECO1)/unit/input/input.log,--seed 1)
	$(call unit_sim,csr_tb,$(addprefix $(ECO1_SRC)/,rtl/sync_cell.sv rtl/csr.sv rtl/csr_core.sv \
	  tests/unit/csr_tb.sv),$(ECO1)/unit/csr/csr.log,+seed=1)

# Top-level bench, coverage and mutants on the patched copy
eco1-bench: $(ECO1_SRC)/applied
	signoff run signoff/sru_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco1-bench

# -----------------------------------------------------------------------------
# Synthesis of the patched copy
# -----------------------------------------------------------------------------
eco1-synth: $(ECO1)/synth/$(TOP).v

$(ECO1)/synth/$(TOP).v: $(ECO1_SRC)/applied tools/synth.tcl $(SDC) $(PLATFORM)
	mkdir -p $(ECO1)/synth
	printf '%s\n' $(ECO1_RTL) > $(ECO1)/synth/files.f
	$(SYNTHESIS) $(ECO1)/synth/files.f $(LANES) $@ $(ECO1)/synth/reports \
	  $(BUILD)/platform $(MAX_CELLS) > $(ECO1)/synth/synth.log 2>&1 \
	  || { tail -5 $(ECO1)/synth/synth.log; exit 1; }
	cat $(ECO1)/synth/reports/size.txt

# -----------------------------------------------------------------------------
# Patch plan and ECO stage on 1.0's routed database
# -----------------------------------------------------------------------------
$(ECO1)/plan.tcl: $(ECO1)/synth/$(TOP).v $(FINAL)/$(TOP).odb scripts/eco_patch.py
	python3 scripts/eco_patch.py --new $(ECO1)/synth/$(TOP).v --routed $(FINAL)/$(TOP).v \
	  --def $(FINAL)/$(TOP).def --patch eco/rtl.patch --top-source $(ECO1_SRC)/rtl/sru_top.sv \
	  --lefs $(CELL_LEFS) --libs $(ECO1_LIBS) --plan $@ --report $(ECO1)/plan.json

eco1: $(ECO1_FINAL)/$(TOP).odb

$(ECO1_FINAL)/$(TOP).odb: $(ECO1)/plan.tcl $(FINAL)/$(TOP).odb flow/eco1.tcl $(BACKEND) $(SDC)
	$(call layout_stage,eco1)

eco1-gds: $(ECO1)/gds/$(TOP).gds

$(ECO1)/gds/$(TOP).gds: $(ECO1_FINAL)/$(TOP).odb flow/gds.py $(PLATFORM)
	mkdir -p $(@D)
	$(call gds_merge,$(ECO1_FINAL)/$(TOP).def,$@)

# -----------------------------------------------------------------------------
# Repeatability of both releases' GDS
# -----------------------------------------------------------------------------
# A second merge of each release's routed DEF must give the same bytes. The XOR compares
# each GDS, layer by layer, with one merged by the GDS step of the commit
# GDS_REFERENCE (1.1's release commit, whose step also made 1.0's GDS).
GDS_REPEAT    := $(BUILD)/gds-repeat
GDS_XOR       := $(BUILD)/gds-xor
GDS_REFERENCE ?= f47c84b
GDS_RELEASES   = 1.0:$(FINAL)/$(TOP).def:$(BUILD)/gds/$(TOP).gds \
                 1.1:$(ECO1_FINAL)/$(TOP).def:$(ECO1)/gds/$(TOP).gds
GDS_REPEATED   = $(GDS_RELEASES) 2.0:$(BUILD)/compact/eco/$(TOP).def:$(BUILD)/compact/gds/$(TOP).gds \
                 2.1:$(BUILD)/eco2/final/$(TOP).def:$(BUILD)/eco2/gds/$(TOP).gds \
                 2.2:$(BUILD)/lp/final/$(TOP).def:$(BUILD)/lp/gds/$(TOP).gds \
                 2.3:$(BUILD)/overlap/final/$(TOP).def:$(BUILD)/overlap/gds/$(TOP).gds

# Three merges at a time, to stay within four cores
GDS_REPEAT_JOBS ?= 3

.PHONY: gds-repeat gds-xor

gds-repeat: $(BUILD)/gds/$(TOP).gds $(ECO1)/gds/$(TOP).gds $(BUILD)/compact/gds/$(TOP).gds $(BUILD)/eco2/gds/$(TOP).gds \
            $(BUILD)/lp/gds/$(TOP).gds $(BUILD)/overlap/gds/$(TOP).gds
	rm -rf $(GDS_REPEAT)
	mkdir -p $(GDS_REPEAT)
	started=0; for release in $(GDS_REPEATED); do \
	  set -- $$(echo $$release | tr : ' '); \
	  ( $(call gds_merge,$$2,$(GDS_REPEAT)/$(TOP)_$$1.gds) > $(GDS_REPEAT)/$$1.log 2>&1 \
	    && cmp $$3 $(GDS_REPEAT)/$(TOP)_$$1.gds && echo "release $$1: same bytes" \
	    || echo "release $$1: FAIL" ) & \
	  started=$$((started + 1)); test $$((started % $(GDS_REPEAT_JOBS))) -ne 0 || wait; \
	done; wait
	sha256sum $(BUILD)/gds/$(TOP).gds $(ECO1)/gds/$(TOP).gds $(BUILD)/compact/gds/$(TOP).gds $(BUILD)/eco2/gds/$(TOP).gds \
	  $(BUILD)/lp/gds/$(TOP).gds $(BUILD)/overlap/gds/$(TOP).gds \
	  $(GDS_REPEAT)/*.gds \
	  | tee $(GDS_REPEAT)/sha256.txt
	for release in $(GDS_REPEATED); do \
	  set -- $$(echo $$release | tr : ' '); cmp $$3 $(GDS_REPEAT)/$(TOP)_$$1.gds || exit 1; \
	done

gds-xor: $(BUILD)/gds/$(TOP).gds $(ECO1)/gds/$(TOP).gds
	rm -rf $(GDS_XOR)
	mkdir -p $(GDS_XOR)
	git show $(GDS_REFERENCE):flow/gds.py > $(GDS_XOR)/gds.py
	for release in $(GDS_RELEASES); do \
	  set -- $$(echo $$release | tr : ' '); \
	  ( $(call gds_merge,$$2,$(GDS_XOR)/$(TOP)_$$1.gds,$(GDS_XOR)/gds.py) > $(GDS_XOR)/$$1.log 2>&1 \
	    && python3 scripts/gds_xor.py $$3 $(GDS_XOR)/$(TOP)_$$1.gds --top $(TOP) --threads 4 \
	         --report $(GDS_XOR)/xor_$$1.txt > $(GDS_XOR)/xor_$$1.log 2>&1; \
	    echo "release $$1: exit $$?" > $(GDS_XOR)/status_$$1.txt ) & \
	done; wait
	sha256sum $(GDS_XOR)/*.gds | tee $(GDS_XOR)/sha256.txt
	for release in $(GDS_RELEASES); do \
	  set -- $$(echo $$release | tr : ' '); cat $(GDS_XOR)/status_$$1.txt; tail -n 1 $(GDS_XOR)/xor_$$1.txt; \
	  grep -qx "release $$1: exit 0" $(GDS_XOR)/status_$$1.txt || exit 1; \
	done

# -----------------------------------------------------------------------------
# Checks of the ECO layout
# -----------------------------------------------------------------------------
eco1-check: eco1-check-flow eco1-gate-scan eco1-gate-reset $(ECO1)/gds/$(TOP).gds
	python3 scripts/check_layers.py $(ECO1)/gds/$(TOP).gds
	python3 scripts/check_straps.py --def $(ECO1_FINAL)/$(TOP).def --tech-lef $(PLATFORM)
	python3 scripts/check_final.py --def $(ECO1_FINAL)/$(TOP).def --settings flow/settings.tcl \
	  --lefs $(CELL_LEFS)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --chains constraints/scan_chains.tcl --platform $(BUILD)/platform \
	  --floorplan $(BUILD)/scan/$(TOP).def --placed $(ECO1_FINAL)/$(TOP).def

eco1-check-flow: $(ECO1_FINAL)/$(TOP).odb
	python3 scripts/check_flow.py --stage $(ECO1_FINAL)

$(ECO1_GATE)/scan_chains.svh: $(ECO1_FINAL)/$(TOP).odb scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --netlist $(ECO1_FINAL)/$(TOP).v --stitched $(BUILD)/place/chains.rpt \
	  --added $(ECO1)/registers.txt --header $@ | tee $(ECO1_GATE)/scan_chains.rpt

eco1-gate-scan: $(GATE_CELLS) $(ECO1_GATE)/scan_chains.svh tests/gate/scan_shift_tb.sv
	$(call gate_sim,scan_shift_tb,$(ECO1_FINAL)/$(TOP).v,$(ECO1_GATE)/scan_shift.log,$(ECO1_GATE) tests/gate)

eco1-gate-reset: $(GATE_CELLS) $(ECO1_FINAL)/$(TOP).odb tests/gate/reset_x_tb.sv
	$(call gate_sim,reset_x_tb,$(ECO1_FINAL)/$(TOP).v,$(ECO1_GATE)/reset_x.log,tests/gate)

# 1.0's whole sign-off run on its own database
signoff-1.0: test gds
	signoff run signoff/sru.toml $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# Close-ups of the changed region: 1.0, the patch placed before routing, 1.1
# -----------------------------------------------------------------------------
ECO1_WINDOW  := 118 160 198 203
ECO1_PICTURE  = python3 scripts/layout_picture.py --lefs $(CELL_LEFS) --window $(ECO1_WINDOW) \
                  --width 560 --height 300 --highlight 'eco1_*' 'u_csr_core.quiet*' 'u_csr.axil_b*' \
                  'u_csr.write_state*' 'u_csr.*_toggle*'

.PHONY: eco1-picture

eco1-picture: $(ECO1_FINAL)/$(TOP).odb scripts/layout_picture.py
	mkdir -p $(PICTURES)
	$(ECO1_PICTURE) --def $(FINAL)/$(TOP).def --out $(PICTURES)/eco1_start.png
	$(ECO1_PICTURE) --def $(ECO1)/patch/$(TOP).def --out $(PICTURES)/eco1_placed.png
	$(ECO1_PICTURE) --def $(ECO1_FINAL)/$(TOP).def --out $(PICTURES)/eco1_final.png
