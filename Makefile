# txsched build

include tools/tools.mk
include flow/config.mk
include scripts/checks.mk
include scripts/apb_handshake.mk

BUILD ?= build
TOP := txsched
CONFIG := signoff/$(TOP).toml
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: check-clock-tree check-slvt check-routed check-spares check-spares-routed picture all synth floorplan place cts route eco final check-floorplan equiv early bench model ci signoff handoff clean FORCE
.DELETE_ON_ERROR:

all: synth

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds a digest of the input files and settings, and is rewritten only
# when that digest differs.
# $(call stamp,NAME,FILES,SETTINGS)
define stamp
$(BUILD)/stamps/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# synthesis
$(eval $(call stamp,synth,design.json $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS) TXS_TX64_PERIOD=$(TXS_TX64_PERIOD)))

synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/$(TOP).v: $(BUILD)/stamps/synth.sha256
	@echo "synth: $(words $(RTL)) RTL files, $(THREADS) threads"
	@rm -rf $(@D) && mkdir -p $(@D)
	@printf '%s\n' $(RTL) > $(@D)/files.f
	SYNTH_FILES=$(@D)/files.f SYNTH_SDC=constraints/r64.sdc SYNTH_OUT=$(@D) THREADS=$(THREADS) \
		$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells.rpt
	@grep -h "FLOW-04[012]" $(@D)/synth.log || true

# Layout stages. Each stage script takes its input from TXS_NETLIST or
# TXS_IN_DB and writes $(TOP).odb, .def and .v into TXS_OUT_DIR.
# $(call stage,NAME,INPUT VARIABLE,PREVIOUS STAGE)
define stage
$(eval $(call stamp,$(1),$(3) $(FLOW_SETTINGS) $(CONSTRAINTS) tools/tools.mk,$(TOOL_VERSIONS) $(FLOW_VARIABLES)))

$(BUILD)/stamps/$(1).sha256: $(3)

$(1): $(BUILD)/$(1)/$(TOP).def

$(BUILD)/$(1)/$(TOP).def: $(BUILD)/stamps/$(1).sha256
	@echo "$(1): from $(firstword $(3)), $(THREADS) threads"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	$(2) TXS_OUT_DIR=$$(@D) TXS_THREADS=$(THREADS) TXS_SDC=$(TXS_SDC) \
		$(PNR) -log $$(@D)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || { tail -40 $$(@D)/$(1).log; exit 1; }
	@test -s $$(@D)/$(TOP).odb -a -s $$(@D)/$(TOP).v -a -s $$@ || { echo "$(1): no $(TOP).odb, .v or .def"; exit 1; }
endef

FLOW_SETTINGS = $(filter-out flow/views%,$(wildcard flow/*.tcl flow/*.mk flow/*.py)) $(TXS_PNR_HOOKS)
FLOW_VARIABLES = $(foreach name,$(filter-out TXS_THREADS,$(filter TXS_%,$(.VARIABLES))),$(name)=$($(name)))
stage_files = $(BUILD)/$(1)/$(TOP).def $(BUILD)/$(1)/$(TOP).v

# With LAYOUT_GIVEN set, the stages have no rules, and the checks below take
# the final layout in BUILD as it stands.
ifeq ($(LAYOUT_GIVEN),)
$(eval $(call stage,floorplan,TXS_NETLIST=$(BUILD)/synth/$(TOP).v,$(BUILD)/synth/$(TOP).v))
$(eval $(call stage,place,TXS_IN_DB=$(BUILD)/floorplan/$(TOP).odb,$(call stage_files,floorplan)))
$(eval $(call stage,cts,TXS_IN_DB=$(BUILD)/place/$(TOP).odb,$(call stage_files,place)))
$(eval $(call stage,route,TXS_IN_DB=$(BUILD)/cts/$(TOP).odb,$(call stage_files,cts)))
$(eval $(call stage,eco,TXS_IN_DB=$(BUILD)/route/$(TOP).odb,$(call stage_files,route)))
$(eval $(call stage,final,TXS_IN_DB=$(BUILD)/eco/$(TOP).odb,$(call stage_files,eco)))
endif

# checks on the placed design
check-floorplan: $(BUILD)/place/$(TOP).def
	@echo "check-floorplan: $<"
	TXS_CHECK_DEF=$(BUILD)/place/$(TOP).def TXS_CHECK_STAGE=placed openroad -no_splash -exit scripts/check_floorplan.tcl

$(eval $(call stamp,equiv,$(BUILD)/place/$(TOP).v $(BUILD)/synth/$(TOP).v design.json $(RTL) tools/equiv.py tools/tools.mk,$(TOOL_VERSIONS)))

$(BUILD)/stamps/equiv.sha256: $(BUILD)/place/$(TOP).def $(BUILD)/synth/$(TOP).v

equiv: $(BUILD)/equiv/pass

$(BUILD)/equiv/pass: $(BUILD)/stamps/equiv.sha256
	@echo "equiv: $(BUILD)/place/$(TOP).v against the RTL"
	@rm -f $@
	$(EQUIV) --rtl design.json --stages $(BUILD)/synth/stages $(BUILD)/place/$(TOP).v $(BUILD)/equiv
	@touch $@

# spare cell groups on the placed design
check-spares: $(BUILD)/place/$(TOP).def
	@echo "check-spares: $<"
	TXS_CHECK_DEF=$< TXS_CHECK_STAGE=placed openroad -no_splash -exit scripts/check_spares.tcl

early: $(BUILD)/place/$(TOP).def
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early -j $(THREADS)

bench:
	signoff run $(CONFIG) --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff/bench -j $(THREADS)

model:
	FORMAL_BUILD=$(BUILD)/formal formal/run_models.sh

# what CI runs on every landing
ci: bench place equiv early check-floorplan check-spares scan-flush reset-x apb-handshake

# the whole flow to GDS, then sign-off
# checks on the final layout
FINAL_CHECK = TXS_CHECK_DEF=$(BUILD)/final/$(TOP).def

check-clock-tree: $(BUILD)/final/$(TOP).def
	$(FINAL_CHECK) TXS_CHECK_SPEF=$(BUILD)/final/$(TOP).spef openroad -no_splash -exit scripts/check_clock_tree.tcl

check-slvt: $(BUILD)/final/$(TOP).def
	$(FINAL_CHECK) openroad -no_splash -exit scripts/check_slvt.tcl

check-routed: $(BUILD)/final/$(TOP).def
	$(FINAL_CHECK) TXS_CHECK_STAGE=routed openroad -no_splash -exit scripts/check_floorplan.tcl

check-spares-routed: $(BUILD)/final/$(TOP).def
	$(FINAL_CHECK) TXS_CHECK_STAGE=routed openroad -no_splash -exit scripts/check_spares.tcl

# rate switches on the RTL and on the final netlist at SS and FF
include scripts/rate_switch.mk

# The release from a clean checkout: the flow to GDS, the sign-off command at
# both grades on the one layout, and the project's own checks on the final
# layout. SIGNOFF_ARGS passes options such as --record to the command. Every
# part runs, and the target fails at the end if any failed.
FAST_CONFIG := signoff/$(TOP)_fast.toml

signoff: final
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff.status
	signoff run $(FAST_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff_fast.status
	$(MAKE) -k check-clock-tree check-slvt check-routed check-spares-routed scan-flush reset-x rate-switch rate-switch-fast \
		apb-handshake hold-buffers ir-fast handoff CHECK_NETLIST=$(BUILD)/final/$(TOP).v; echo $$? > $(BUILD)/checks.status
	@failed=0; \
	for part in signoff signoff_fast checks; do \
		status=$$(cat $(BUILD)/$$part.status 2>/dev/null || echo missing); \
		echo "signoff: $$part exit $$status"; \
		test "$$status" = 0 || failed=1; \
	done; \
	exit $$failed

include scripts/handoff.mk
include scripts/hold_buffers.mk
include scripts/timing_classes.mk
include scripts/ir_grid.mk

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/equiv $(BUILD)/signoff $(BUILD)/handoff $(BUILD)/views

FORCE:

# layout picture for the README, made from the routed design
picture: $(BUILD)/final/$(TOP).def
	@echo "picture: $<"
	TXS_IN_DEF=$< TXS_IMAGE=$(BUILD)/final/$(TOP)_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1 || { tail -20 $(BUILD)/final/picture.log; exit 1; }
	convert $(BUILD)/final/$(TOP)_routed.png -resize 400x -colors 32 -strip PNG8:doc/images/$(TOP)_routed_small.png
