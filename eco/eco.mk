# Functional ECO on the routed release layout
#
# An ECO is named by ECO_NAME, with its RTL and bench patch in
# eco/ECO_NAME.patch, its sign-off configuration in
# signoff/txsched_ECO_NAME.toml and the instance pattern of the logic that it
# may change in ECO_SCOPE. The patch changes a copy of the RTL and testbench in
# the build folder. The steps take the release's final database, copy in the
# cones of the registers that the patched synthesis changes, and route, repair
# and fill around them. No ECO is open on this release, so the rules below
# exist only when ECO_NAME is given.

ifneq ($(ECO_NAME),)

ifeq ($(ECO_SCOPE),)
$(error ECO_SCOPE must name the instances that the ECO $(ECO_NAME) may change)
endif

ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_CONFIG := signoff/$(TOP)_$(ECO_NAME).toml
ECO_FINAL := $(ECO_BUILD)/final
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

LIB_DIR = $(TXS_PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(TXS_PLATFORM_DIR)/lef
ECO_LEFS = $(foreach tag,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_128x64.lef
ECO_LIBERTY = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

.PHONY: eco-layout eco-src eco-synth eco-bench eco-checks eco-handoff eco-signoff

# The removed cells must match the except list of the frozen table
eco-layout: $(ECO_FINAL)/$(TOP).def
	python3 eco/frozen_except.py --check $(ECO_CONFIG) $(ECO_BUILD)/patch/removed_cells.txt

# Copy the sources and apply the patch
$(eval $(call stamp,eco_src,design.json $(RTL) $(BENCH_FILES) $(ECO_PATCH) eco/eco.mk,))

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(BUILD)/stamps/eco_src.sha256
	@echo "$(ECO_NAME): patching a copy of $(words $(RTL)) RTL and $(words $(BENCH_FILES)) bench files"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(RTL) $(BENCH_FILES) $(ECO_SRC)
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 eco/design_json.py design.json $(ECO_SRC) > $@

# Synthesize the patched RTL as the release was synthesized
$(eval $(call stamp,eco_synth,$(ECO_SRC)/design.json $(ECO_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS)))

$(BUILD)/stamps/eco_synth.sha256: $(ECO_SRC)/design.json

eco-synth: $(ECO_BUILD)/synth/$(TOP).v

$(ECO_BUILD)/synth/$(TOP).v: $(BUILD)/stamps/eco_synth.sha256
	@echo "$(ECO_NAME): synthesis of the patched RTL, $(THREADS) threads"
	@rm -rf $(@D) && mkdir -p $(@D)
	@printf '%s\n' $(ECO_RTL) > $(@D)/files.f
	SYNTH_FILES=$(@D)/files.f SYNTH_SDC=constraints/r64.sdc SYNTH_OUT=$(@D) THREADS=$(THREADS) \
		$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells.rpt

# Find the changed registers and write the patch script
$(eval $(call stamp,eco_cones,$(ECO_BUILD)/synth/$(TOP).v $(BUILD)/final/$(TOP).v eco/cones.py,$(ECO_SCOPE)))

$(BUILD)/stamps/eco_cones.sha256: $(ECO_BUILD)/synth/$(TOP).v $(BUILD)/final/$(TOP).def

$(ECO_BUILD)/cones/patch.tcl: $(BUILD)/stamps/eco_cones.sha256
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 eco/cones.py --scope '$(ECO_SCOPE)' --constant scan_en=0 --ignore-port 'scan_out*' \
		--lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
		--patched $(ECO_BUILD)/synth/$(TOP).v --routed $(BUILD)/final/$(TOP).v \
		--tcl $@ --report $(@D)/cones.rpt
	@head -n 6 $(@D)/cones.rpt

# Layout steps on the release database, each from the last one's checkpoint
# $(call eco_step,NAME,SCRIPT,INPUT DATABASE,INPUT FILES)
ECO_SETTINGS = eco/settings.tcl flow/settings.tcl $(TXS_PNR_HOOKS) $(CONSTRAINTS) tools/tools.mk
define eco_step
$(eval $(call stamp,eco_$(1),$(4) $(2) $(ECO_SETTINGS),$(TOOL_VERSIONS)))

$(BUILD)/stamps/eco_$(1).sha256: $(4)

$(ECO_BUILD)/$(1)/$(TOP).def: $(BUILD)/stamps/eco_$(1).sha256
	@echo "$(ECO_NAME): $(1) from $(3), $(THREADS) threads"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	TXS_IN_DB=$(3) TXS_OUT_DIR=$$(@D) TXS_THREADS=$(THREADS) TXS_SDC=$(TXS_SDC) TXS_ECO_PATCH=$(ECO_BUILD)/cones/patch.tcl \
		$(PNR) -log $$(@D)/$(1).log $(2) > /dev/null 2>&1 || { tail -40 $$(@D)/$(1).log; exit 1; }
	@test -s $$(@D)/$(TOP).odb -a -s $$(@D)/$(TOP).v -a -s $$@ || { echo "$(ECO_NAME): no $(TOP).odb, .v or .def in $$(@D)"; exit 1; }
	@grep -E '^(Patch|Sweep|New cells|Repair|Wiring|Router|SLVT)' $$(@D)/$(1).log || true
endef

eco_files = $(ECO_BUILD)/$(1)/$(TOP).def $(ECO_BUILD)/$(1)/$(TOP).v

$(eval $(call eco_step,patch,eco/patch.tcl,$(BUILD)/final/$(TOP).odb,$(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v $(ECO_BUILD)/cones/patch.tcl))
$(eval $(call eco_step,place,eco/place.tcl,$(ECO_BUILD)/patch/$(TOP).odb,$(call eco_files,patch)))
$(eval $(call eco_step,route,eco/route.tcl,$(ECO_BUILD)/place/$(TOP).odb,$(call eco_files,place)))
$(eval $(call eco_step,repair,eco/repair.tcl,$(ECO_BUILD)/route/$(TOP).odb,$(call eco_files,route)))
$(eval $(call eco_step,final,flow/final.tcl,$(ECO_BUILD)/repair/$(TOP).odb,$(call eco_files,repair)))

# The project's own checks on the ECO layout, with the release's targets
# run on the ECO's build folder, where the final layout is the ECO's. The
# sub-make has no stage rules, so nothing there is remade by the release
# flow.
ECO_ON_BUILD = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) LAYOUT_GIVEN=1 \
	RTL="$(ECO_RTL)" RATE_SWITCH_BENCH="tests/rate_switch_pulse_tb.sv tests/rate_switch_tb.sv $(ECO_BENCH)"

eco-checks: $(ECO_FINAL)/$(TOP).def
	$(ECO_ON_BUILD) -k check-clock-tree check-slvt check-routed scan-flush reset-x rate-switch \
		CHECK_NETLIST=$(ECO_FINAL)/$(TOP).v

eco-handoff: $(ECO_FINAL)/$(TOP).def
	$(ECO_ON_BUILD) FINAL_STAMP=$(BUILD)/stamps/eco_final.sha256 handoff

eco-signoff: $(ECO_FINAL)/$(TOP).def
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

# The patched bench and RTL alone, for CI: the mutants of the patched RTL run
# with the whole sign-off
ECO_CI_CHECKS ?= lock,design,bench,coverage
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only $(ECO_CI_CHECKS) --out $(BUILD)/signoff/$(ECO_NAME)_bench -j $(THREADS)

endif
