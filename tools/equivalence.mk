# =============================================================================
# equivalence.mk : equivalence of the last layout netlist with the source
# =============================================================================
EQUIV_VERSION := eqcheck 0.14.0

EQUIV         := eqcheck
REFERENCE     := gatesyn ref
EQUIV_THREADS ?= 6
EQUIV_BUDGET  ?= 1800
EQUIV_DIR     := $(BUILD)/equiv
EQUIV_HINTS   := $(BUILD)/synth/hints

# The last stage of the flow: the ECO stage once the back end is included
EQUIV_DB      ?= $(if $(FINAL),$(FINAL),$(BUILD)/place)/$(TOP).odb

# Libraries as synthesis reads them
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS    := $(foreach vt,LVT SLVT, \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib

.PHONY: equiv equiv-fails

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The scan chains end on scan_out, which the source ties to zero, so it is
# taken off both designs and scan_en is held low in the job.
$(EQUIV_DIR)/reference.v: $(RTL)
	mkdir -p $(@D)
	$(REFERENCE) --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/reference.findings -o $@ $(RTL) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -5 $(EQUIV_DIR)/reference.log; exit 1; }

$(EQUIV_DIR)/netlist.v: $(EQUIV_DB) tools/equiv_netlist.py
	mkdir -p $(@D)
	printf 'write_verilog %s\n' $(EQUIV_DIR)/layout.v | $(LAYOUT) -db $(EQUIV_DB) /dev/stdin \
	  > $(EQUIV_DIR)/layout.log 2>&1 || { tail -5 $(EQUIV_DIR)/layout.log; exit 1; }
	python3 tools/equiv_netlist.py $(EQUIV_DIR)/layout.v $@ --remove-port scan_out

# Synthesis writes the hints beside its netlist.
$(EQUIV_HINTS)/hints.lec: $(BUILD)/synth/$(TOP).v
	@test -f $@ || { echo "equivalence.mk: $@ is missing, so synthesize again"; exit 1; }

# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so each job runs in the real path of its own folder with its inputs
# in in/ below it.
# $(call equiv_job,FOLDER,NETLIST)
define equiv_job
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/out
	cp $(EQUIV_DIR)/reference.v $(EQUIV_DIR)/reference.v.boxes $(1)/in/
	cp $(2) $(1)/in/netlist.v
	cp -r $(EQUIV_HINTS) $(1)/in/hints
	sed -e 's|@LIB_DIR@|$(EQUIV_LIB_DIR)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equiv.yaml > $(1)/job.yaml
endef

EQUIV_INPUTS := $(EQUIV_DIR)/reference.v $(EQUIV_DIR)/netlist.v $(EQUIV_HINTS)/hints.lec tools/equiv.yaml

# Only exit 0 is a proof. Exit 2 is no answer, which a real difference can
# also end in.
equiv: $(EQUIV_INPUTS)
	$(call equiv_job,$(EQUIV_DIR)/proof,$(EQUIV_DIR)/netlist.v)
	cd "$$(realpath $(EQUIV_DIR)/proof)" && $(EQUIV) --config job.yaml > out/eqcheck.txt 2>&1 \
	  || { grep -v "at work" out/eqcheck.txt | tail -8; exit 1; }
	grep -o "Verdict: EQUIVALENT (exit 0)" $(EQUIV_DIR)/proof/out/eqcheck.txt

# The same job must reject a copy of the netlist with one gate changed: exit 1
# is a rejection, anything else is not.
equiv-fails: $(EQUIV_INPUTS) tests/cases/equivalence/make_netlist.py
	python3 tests/cases/equivalence/make_netlist.py $(EQUIV_DIR)/netlist.v $(EQUIV_DIR)/mutant.v
	$(call equiv_job,$(EQUIV_DIR)/mutant,$(EQUIV_DIR)/mutant.v)
	cd "$$(realpath $(EQUIV_DIR)/mutant)" || exit 2; $(EQUIV) --config job.yaml > out/eqcheck.txt 2>&1; \
	  test $$? -eq 1 || { grep -v "at work" out/eqcheck.txt | tail -8; exit 1; }
	grep -o "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_DIR)/mutant/out/eqcheck.txt

# -----------------------------------------------------------------------------
# Release 1.1: the ECO netlist against the patched source
# -----------------------------------------------------------------------------
ECO1_EQUIV_DIR := $(BUILD)/eco1/equiv

.PHONY: equiv-eco1 equiv-eco1-fails

$(ECO1_EQUIV_DIR)/reference.v: $(ECO1_SRC)/applied
	mkdir -p $(@D)
	$(REFERENCE) --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(ECO1_EQUIV_DIR)/reference.findings -o $@ $(ECO1_RTL) \
	  > $(ECO1_EQUIV_DIR)/reference.log 2>&1 || { tail -5 $(ECO1_EQUIV_DIR)/reference.log; exit 1; }

$(ECO1_EQUIV_DIR)/netlist.v: $(ECO1_FINAL)/$(TOP).odb tools/equiv_netlist.py
	mkdir -p $(@D)
	printf 'write_verilog %s\n' $(ECO1_EQUIV_DIR)/layout.v | $(LAYOUT) -db $< /dev/stdin \
	  > $(ECO1_EQUIV_DIR)/layout.log 2>&1 || { tail -5 $(ECO1_EQUIV_DIR)/layout.log; exit 1; }
	python3 tools/equiv_netlist.py $(ECO1_EQUIV_DIR)/layout.v $@ --remove-port scan_out

# $(call equiv_eco1_job,FOLDER,NETLIST)
define equiv_eco1_job
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/out
	cp $(ECO1_EQUIV_DIR)/reference.v $(ECO1_EQUIV_DIR)/reference.v.boxes $(1)/in/
	cp $(2) $(1)/in/netlist.v
	cp -r $(ECO1)/synth/hints $(1)/in/hints
	sed -e 's|@LIB_DIR@|$(EQUIV_LIB_DIR)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equiv.yaml > $(1)/job.yaml
endef

ECO1_EQUIV_INPUTS := $(ECO1_EQUIV_DIR)/reference.v $(ECO1_EQUIV_DIR)/netlist.v $(ECO1)/synth/$(TOP).v tools/equiv.yaml

equiv-eco1: $(ECO1_EQUIV_INPUTS)
	$(call equiv_eco1_job,$(ECO1_EQUIV_DIR)/proof,$(ECO1_EQUIV_DIR)/netlist.v)
	cd "$$(realpath $(ECO1_EQUIV_DIR)/proof)" && $(EQUIV) --config job.yaml > out/eqcheck.txt 2>&1 \
	  || { grep -v "at work" out/eqcheck.txt | tail -8; exit 1; }
	grep -o "Verdict: EQUIVALENT (exit 0)" $(ECO1_EQUIV_DIR)/proof/out/eqcheck.txt

# The ECO netlist with one gate changed must be rejected.
equiv-eco1-fails: $(ECO1_EQUIV_INPUTS) tests/cases/equivalence/make_netlist.py
	python3 tests/cases/equivalence/make_netlist.py $(ECO1_EQUIV_DIR)/netlist.v $(ECO1_EQUIV_DIR)/mutant.v
	$(call equiv_eco1_job,$(ECO1_EQUIV_DIR)/mutant,$(ECO1_EQUIV_DIR)/mutant.v)
	cd "$$(realpath $(ECO1_EQUIV_DIR)/mutant)" || exit 2; $(EQUIV) --config job.yaml > out/eqcheck.txt 2>&1; \
	  test $$? -eq 1 || { grep -v "at work" out/eqcheck.txt | tail -8; exit 1; }
	grep -o "Verdict: NOT-EQUIVALENT (exit 1)" $(ECO1_EQUIV_DIR)/mutant/out/eqcheck.txt

# -----------------------------------------------------------------------------
# Release 2.0: the derivative's netlist against the patched source
# -----------------------------------------------------------------------------
# The reference and the hints are release 1.1's, since the derivative is laid
# out from the same patched source and netlist.
COMPACT_EQUIV_DIR := $(BUILD)/compact/equiv

.PHONY: equiv-compact

$(COMPACT_EQUIV_DIR)/netlist.v: $(COMPACT_FINAL)/$(TOP).odb tools/equiv_netlist.py
	mkdir -p $(@D)
	printf 'write_verilog %s\n' $(COMPACT_EQUIV_DIR)/layout.v | $(LAYOUT) -db $< /dev/stdin \
	  > $(COMPACT_EQUIV_DIR)/layout.log 2>&1 || { tail -5 $(COMPACT_EQUIV_DIR)/layout.log; exit 1; }
	python3 tools/equiv_netlist.py $(COMPACT_EQUIV_DIR)/layout.v $@ --remove-port scan_out

equiv-compact: $(ECO1_EQUIV_DIR)/reference.v $(COMPACT_EQUIV_DIR)/netlist.v $(ECO1)/synth/$(TOP).v tools/equiv.yaml
	$(call equiv_eco1_job,$(COMPACT_EQUIV_DIR)/proof,$(COMPACT_EQUIV_DIR)/netlist.v)
	cd "$$(realpath $(COMPACT_EQUIV_DIR)/proof)" && $(EQUIV) --config job.yaml > out/eqcheck.txt 2>&1 \
	  || { grep -v "at work" out/eqcheck.txt | tail -8; exit 1; }
	grep -o "Verdict: EQUIVALENT (exit 0)" $(COMPACT_EQUIV_DIR)/proof/out/eqcheck.txt

# -----------------------------------------------------------------------------
# Releases 2.2 and 2.3: each final netlist against its patched source
# -----------------------------------------------------------------------------
# $(call equiv_relayout_job,FOLDER,NETLIST,RELEASE_FOLDER)
define equiv_relayout_job
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/out
	cp $(3)/equiv/reference.v $(3)/equiv/reference.v.boxes $(1)/in/
	cp $(2) $(1)/in/netlist.v
	cp -r $(3)/synth/hints $(1)/in/hints
	sed -e 's|@LIB_DIR@|$(EQUIV_LIB_DIR)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equiv.yaml > $(1)/job.yaml
endef

# $(call equiv_proves,FOLDER)
define equiv_proves
	cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > out/eqcheck.txt 2>&1 \
	  || { grep -v "at work" out/eqcheck.txt | tail -8; exit 1; }
	grep -o "Verdict: EQUIVALENT (exit 0)" $(1)/out/eqcheck.txt
endef

# $(call equiv_rejects,FOLDER)
define equiv_rejects
	cd "$$(realpath $(1))" || exit 2; $(EQUIV) --config job.yaml > out/eqcheck.txt 2>&1; \
	  test $$? -eq 1 || { grep -v "at work" out/eqcheck.txt | tail -8; exit 1; }
	grep -o "Verdict: NOT-EQUIVALENT (exit 1)" $(1)/out/eqcheck.txt
endef

# Targets of one release of flow/lp.mk's template, with the same prefixes:
# $(eval $(call equiv_relayout,TARGET_PREFIX,VARIABLE_PREFIX))
define equiv_relayout
$(2)_EQUIV_DIR := $$($(2))/equiv

.PHONY: equiv-$(1) equiv-$(1)-fails

$$($(2)_EQUIV_DIR)/reference.v: $$($(2)_SRC)/applied
	mkdir -p $$(@D)
	$$(REFERENCE) --top $$(TOP) -G LANES=$$(LANES) $$(addprefix --lib ,$$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $$($(2)_EQUIV_DIR)/reference.findings -o $$@ $$($(2)_RTL) \
	  > $$($(2)_EQUIV_DIR)/reference.log 2>&1 || { tail -5 $$($(2)_EQUIV_DIR)/reference.log; exit 1; }

$$($(2)_EQUIV_DIR)/netlist.v: $$($(2)_FINAL)/$$(TOP).odb tools/equiv_netlist.py
	mkdir -p $$(@D)
	printf 'write_verilog %s\n' $$($(2)_EQUIV_DIR)/layout.v | $$(LAYOUT) -db $$< /dev/stdin \
	  > $$($(2)_EQUIV_DIR)/layout.log 2>&1 || { tail -5 $$($(2)_EQUIV_DIR)/layout.log; exit 1; }
	python3 tools/equiv_netlist.py $$($(2)_EQUIV_DIR)/layout.v $$@ --remove-port scan_out

$(2)_EQUIV_INPUTS := $$($(2)_EQUIV_DIR)/reference.v $$($(2)_EQUIV_DIR)/netlist.v $$($(2))/synth/$$(TOP).v tools/equiv.yaml

equiv-$(1): $$($(2)_EQUIV_INPUTS)
	$$(call equiv_relayout_job,$$($(2)_EQUIV_DIR)/proof,$$($(2)_EQUIV_DIR)/netlist.v,$$($(2)))
	$$(call equiv_proves,$$($(2)_EQUIV_DIR)/proof)

# The final netlist with one gate changed must be rejected.
equiv-$(1)-fails: $$($(2)_EQUIV_INPUTS) tests/cases/equivalence/make_netlist.py
	python3 tests/cases/equivalence/make_netlist.py $$($(2)_EQUIV_DIR)/netlist.v $$($(2)_EQUIV_DIR)/mutant.v
	$$(call equiv_relayout_job,$$($(2)_EQUIV_DIR)/mutant,$$($(2)_EQUIV_DIR)/mutant.v,$$($(2)))
	$$(call equiv_rejects,$$($(2)_EQUIV_DIR)/mutant)
endef

$(eval $(call equiv_relayout,lp,LP))
$(eval $(call equiv_relayout,overlap,OVERLAP))
