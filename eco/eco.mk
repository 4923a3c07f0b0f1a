# Metal-only ECO on the routed release layout
#
# The ECO named by ECO_NAME has its RTL and bench patch in
# eco/ECO_NAME.patch, its sign-off configuration in
# signoff/txsched_ECO_NAME.toml and its spare-cell mapping in
# eco/ECO_NAME.tcl. The patch changes a copy of the RTL and testbench in the
# build folder. The layout steps take the release's final DEF, rewire spare
# cells by the mapping, route only the nets whose pins changed with every
# other net held, and splice those nets back into the release DEF.

ECO_NAME ?= late_seen

ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_MAPPING := eco/$(ECO_NAME).tcl
ECO_CONFIG := signoff/$(TOP)_$(ECO_NAME).toml
ECO_FINAL := $(ECO_BUILD)/final
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

.PHONY: eco-layout eco-src eco-synth eco-bench eco-checks eco-handoff eco-signoff

eco-layout: $(ECO_FINAL)/$(TOP).def

# Copy the sources and apply the patch
$(eval $(call stamp,eco_src,design.json $(RTL) $(BENCH_FILES) $(ECO_PATCH) eco/eco.mk eco/design_json.py,))

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(BUILD)/stamps/eco_src.sha256
	@echo "$(ECO_NAME): patching a copy of $(words $(RTL)) RTL and $(words $(BENCH_FILES)) bench files"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(RTL) $(BENCH_FILES) $(ECO_SRC)
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 eco/design_json.py design.json $(ECO_SRC) > $@

# Synthesize the patched RTL as the release was synthesized
# Its netlist is the reference of the equivalence check and shows the cones
# that the mapping copies by hand.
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

# Layout steps on the release DEF, each from the last one's output
# The changed nets are routed on M2 up to ECO_TOP_LAYER, the lowest top
# layer on which they route clean.
ECO_TOP_LAYER ?= M3
# $(call eco_step,NAME,SCRIPT,INPUT,INPUT FILES)
ECO_SETTINGS = eco/settings.tcl flow/settings.tcl $(TXS_PNR_HOOKS) $(CONSTRAINTS) tools/tools.mk
define eco_step
$(eval $(call stamp,eco_$(1),$(4) $(2) $(ECO_SETTINGS),$(TOOL_VERSIONS) ECO_TOP_LAYER=$(ECO_TOP_LAYER)))

$(BUILD)/stamps/eco_$(1).sha256: $(4)

$(ECO_BUILD)/$(1)/$(TOP).def: $(BUILD)/stamps/eco_$(1).sha256
	@echo "$(ECO_NAME): $(1) from $(3), $(THREADS) threads"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	TXS_IN_DB=$(3) TXS_OUT_DIR=$$(@D) TXS_THREADS=$(THREADS) TXS_SDC=$(TXS_SDC) TXS_ECO_MAPPING=$(ECO_MAPPING) TXS_ECO_CANDIDATES=$(ECO_CANDIDATES) \
		TXS_ECO_SPEF=$(BUILD)/final/$(TOP).spef TXS_ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
		$(PNR) -log $$(@D)/$(1).log $(2) > /dev/null 2>&1 || { tail -40 $$(@D)/$(1).log; exit 1; }
	@test -s $$@ || { echo "$(ECO_NAME): no $(TOP).def in $$(@D)"; exit 1; }
	@grep -E '^(Spare|Rewire|Changed|Held|Route|Router|Wiring|Saved)' $$(@D)/$(1).log || true
endef

# Find the nets that carry the mapping's signals in the release netlist
LIB_DIR = $(TXS_PLATFORM_DIR)/lib/NLDM
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ECO_SIGNALS := eco/$(ECO_NAME).nets
ECO_CANDIDATES := $(ECO_BUILD)/nets/candidates.tcl

$(eval $(call stamp,eco_nets,$(BUILD)/final/$(TOP).v $(ECO_SIGNALS) eco/find_nets.py,$(ECO_LIBERTY)))

$(BUILD)/stamps/eco_nets.sha256: $(BUILD)/final/$(TOP).def

$(ECO_CANDIDATES): $(BUILD)/stamps/eco_nets.sha256
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 eco/find_nets.py --netlist $(BUILD)/final/$(TOP).v --liberty $(ECO_LIBERTY) \
		--signals $(ECO_SIGNALS) --tcl $@ > $(@D)/find_nets.log 2>&1 || { cat $(@D)/find_nets.log; exit 1; }
	@cat $(@D)/find_nets.log

# rewire the spares and clear the changed nets' wires
$(eval $(call eco_step,rewire,eco/rewire.tcl,$(BUILD)/final/$(TOP).def,$(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).spef $(ECO_MAPPING) $(ECO_CANDIDATES)))

# route the changed nets with every other net held
$(eval $(call eco_step,route,eco/route_held.tcl,$(ECO_BUILD)/rewire/$(TOP).def,$(ECO_BUILD)/rewire/$(TOP).def $(ECO_BUILD)/rewire/changed_nets.txt))

# put the routed nets into the rewired DEF
$(eval $(call stamp,eco_splice,$(ECO_BUILD)/rewire/$(TOP).def $(ECO_BUILD)/rewire/changed_nets.txt $(ECO_BUILD)/route/$(TOP).def eco/splice_def.py,))

$(BUILD)/stamps/eco_splice.sha256: $(ECO_BUILD)/route/$(TOP).def

$(ECO_BUILD)/splice/$(TOP).def: $(BUILD)/stamps/eco_splice.sha256
	@echo "$(ECO_NAME): splice the routed nets into the rewired DEF"
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 eco/splice_def.py --nets $(ECO_BUILD)/rewire/changed_nets.txt \
		--routed $(ECO_BUILD)/route/$(TOP).def $(ECO_BUILD)/rewire/$(TOP).def $@

# write the final views, extract and merge the GDS as the release does
$(eval $(call eco_step,final,flow/final.tcl,$(ECO_BUILD)/splice/$(TOP).def,$(ECO_BUILD)/splice/$(TOP).def))

# The project's own checks on the ECO layout, with the release's targets
# run on the ECO's build folder, where the final layout is the ECO's. The
# sub-make has no stage rules, so nothing there is remade by the release
# flow.
ECO_ON_BUILD = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) LAYOUT_GIVEN=1 \
	RTL="$(ECO_RTL)" RATE_SWITCH_BENCH="tests/rate_switch_pulse_tb.sv tests/rate_switch_tb.sv $(ECO_BENCH)"

eco-checks: $(ECO_FINAL)/$(TOP).def
	$(ECO_ON_BUILD) -k check-clock-tree check-slvt check-routed check-spares-routed scan-flush reset-x rate-switch \
		CHECK_NETLIST=$(ECO_FINAL)/$(TOP).v

eco-handoff: $(ECO_FINAL)/$(TOP).def
	$(ECO_ON_BUILD) FINAL_STAMP=$(BUILD)/stamps/eco_final.sha256 handoff

eco-signoff: $(ECO_FINAL)/$(TOP).def $(ECO_BUILD)/synth/$(TOP).v
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

# The patched bench and RTL alone
ECO_CI_CHECKS ?= lock,design,bench,coverage
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only $(ECO_CI_CHECKS) --out $(BUILD)/signoff/$(ECO_NAME)_bench -j $(THREADS)
