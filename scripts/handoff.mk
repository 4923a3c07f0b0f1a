# Hand-off views

VIEWS = $(BUILD)/views
HANDOFF = $(BUILD)/handoff
FINAL = $(BUILD)/final
FINAL_STAMP ?= $(BUILD)/stamps/final.sha256
VIEW_PYTHON = $(or $(PYTHON_EXE),python3)
VIEW_MODES = r64 r32
VIEW_CORNERS = SS TT FF
SDC_MODES = r64 r32 shift
lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))

# Speed grades and their tx64_clk periods in ps
# The first grade's views keep the names without a grade, so that the 1.0 GHz
# views are named as in earlier releases.
VIEW_GRADES = standard fast
period_standard = 1000
period_fast = 909
grade_tag = $(if $(filter-out $(firstword $(VIEW_GRADES)),$(1)),$(1)_)
VIEW_PERIODS = $(foreach grade,$(VIEW_GRADES),$(grade)=$(period_$(grade)))
VIEW_GRADE_OPTIONS = $(foreach grade,$(VIEW_GRADES),--grade $(grade) $(period_$(grade)))

LIBERTY_VIEWS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(call lower,$(corner)).lib))
SDC_VIEWS = $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(SDC_MODES),$(VIEWS)/$(TOP)_$(call grade_tag,$(grade))$(mode).sdc))
COPIED_VIEWS = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef
ALL_VIEWS = $(COPIED_VIEWS) $(VIEWS)/$(TOP)_physical.v $(VIEWS)/$(TOP).lef $(LIBERTY_VIEWS) $(SDC_VIEWS)
VIEW_SETTINGS = $(HANDOFF)/layout.json
MODEL_CONSTRAINTS = $(HANDOFF)/model_constraints
VIEW_SESSION = TXS_IN_DB=$(FINAL)/$(TOP).odb TXS_OUT_DIR=$(HANDOFF) TXS_THREADS=$(THREADS)
VIEW_CHECK = $(VIEW_PYTHON) flow/views_check.py --top $(TOP) --settings $(VIEW_SETTINGS) \
	--modes $(VIEW_MODES) --corners $(call lower,$(VIEW_CORNERS)) --sdc-modes $(SDC_MODES) $(VIEW_GRADE_OPTIONS)

.PHONY: handoff handoff-selftest

# Make the views again when the final layout, the constraints, these scripts
# or a grade's period change
# The caller's TXS_TX64_PERIOD is left out, because every timed view sets its
# own period.
$(eval $(call stamp,handoff,$(call stage_files,final) $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).spef $(FINAL)/$(TOP).gds \
	$(CONSTRAINTS) $(wildcard flow/views*.tcl flow/views*.py) flow/settings.tcl scripts/handoff.mk tools/tools.mk,$(TOOL_VERSIONS) $(VIEW_PERIODS)))

$(BUILD)/stamps/handoff.sha256: $(BUILD)/final/$(TOP).def

handoff: $(VIEWS)/MANIFEST.tsv
	@echo "handoff: $(words $(ALL_VIEWS)) views and the manifest in $(VIEWS)"

# Copy the GDS, netlist and SPEF of the final stage
$(COPIED_VIEWS): $(VIEWS)/%: $(FINAL)/% $(BUILD)/stamps/handoff.sha256
	@echo "handoff: $(notdir $@) from $(FINAL)"
	@mkdir -p $(@D)
	cp $< $@

# Write the abstract and the netlist with physical cells
$(HANDOFF)/$(TOP)_raw.lef $(VIEWS)/$(TOP)_physical.v $(VIEW_SETTINGS) &: $(BUILD)/stamps/handoff.sha256
	@echo "handoff: abstract and netlist with physical cells"
	@mkdir -p $(HANDOFF) $(VIEWS)
	$(VIEW_SESSION) TXS_VIEW=abstract TXS_VIEW_FILE=$(HANDOFF)/$(TOP)_raw.lef TXS_VIEW_PHYSICAL=$(VIEWS)/$(TOP)_physical.v \
		TXS_VIEW_SETTINGS=$(VIEW_SETTINGS) $(PNR) -log $(HANDOFF)/abstract.log flow/views.tcl > /dev/null 2>&1 \
		|| { tail -20 $(HANDOFF)/abstract.log; exit 1; }

# Stripe M7 between the reserved tracks, after checking the GDS's metal
# against them
$(VIEWS)/$(TOP).lef: $(HANDOFF)/$(TOP)_raw.lef $(VIEWS)/$(TOP).gds $(VIEW_SETTINGS)
	@echo "handoff: $(notdir $@) with the reserved tracks open"
	$(VIEW_PYTHON) flow/views_abstract.py --raw $< --def $(FINAL)/$(TOP).def --gds $(VIEWS)/$(TOP).gds \
		--settings $(VIEW_SETTINGS) --out $@

# Take the set_driving_cell lines out of the models' constraints
# The model would count the slow library's port driver into every arc, and
# the top drives the block's ports with its own cells.
$(MODEL_CONSTRAINTS)/ports.tcl: constraints/ports.tcl $(BUILD)/stamps/handoff.sha256
	@mkdir -p $(@D)
	@grep -q '^[[:space:]]*set_driving_cell' $< || { echo "handoff: $< has no set_driving_cell line to take out"; exit 1; }
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(MODEL_CONSTRAINTS)/%.sdc: constraints/%.sdc $(MODEL_CONSTRAINTS)/ports.tcl
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@ $(@D)/ports.tcl || { echo "handoff: set_driving_cell left in $@"; exit 1; }

# Write each mode's timing model at each corner, one corner a session
# With several corners loaded, the fast model takes the slow clock-to-output.
# One set of models serves both grades, so it is written once with tx64_clk
# at 1000 ps. The model holds port checks, clock-to-output arcs, tree delays
# and pulse widths, none of which the period sets. Its minimum_period is the
# period less the worst slack of the clock's own paths, and the period drops
# out of that while every register takes the rising edge. Models written at
# 909 ps from the release 1.5 layout matched these to within 0.0001 ps.
# $(call liberty_view,MODE,CORNER)
define liberty_view
$(VIEWS)/$(TOP)_$(1)_$(call lower,$(2)).lib: $(MODEL_CONSTRAINTS)/$(1).sdc $(BUILD)/stamps/handoff.sha256
	@echo "handoff: Liberty of $(1) at $(2)"
	@mkdir -p $$(@D)
	$(VIEW_SESSION) TXS_TX64_PERIOD=$(period_standard) TXS_VIEW=liberty TXS_CORNER=$(2) TXS_SDC=$$< TXS_SPEF=$(FINAL)/$(TOP).spef TXS_VIEW_FILE=$$@ \
		$(PNR) -log $(HANDOFF)/liberty_$(1)_$(2).log flow/views.tcl > /dev/null 2>&1 \
		|| { tail -20 $(HANDOFF)/liberty_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

# Write each mode's constraints at each grade with the port budgets resolved
# against this layout
# $(call sdc_view,GRADE,MODE)
define sdc_view
$(VIEWS)/$(TOP)_$(call grade_tag,$(1))$(2).sdc: constraints/$(2).sdc $(BUILD)/stamps/handoff.sha256
	@echo "handoff: constraints of $(2) with tx64_clk at $(period_$(1)) ps"
	@mkdir -p $$(@D)
	$(VIEW_SESSION) TXS_TX64_PERIOD=$(period_$(1)) TXS_VIEW=sdc TXS_CORNER=SS TXS_SDC=$$< TXS_SPEF=$(FINAL)/$(TOP).spef TXS_VIEW_FILE=$$@ \
		$(PNR) -log $(HANDOFF)/sdc_$(call grade_tag,$(1))$(2).log flow/views.tcl > /dev/null 2>&1 \
		|| { tail -20 $(HANDOFF)/sdc_$(call grade_tag,$(1))$(2).log; exit 1; }
endef
$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(SDC_MODES),$(eval $(call sdc_view,$(grade),$(mode)))))

# Read the abstract and the models back in the layout tool
$(HANDOFF)/readback.pass: $(VIEWS)/$(TOP).lef $(LIBERTY_VIEWS)
	@echo "handoff: reading the abstract and the models back"
	@rm -f $@
	TXS_VIEW=readback TXS_VIEW_LEF=$< TXS_VIEW_LIBS="$(LIBERTY_VIEWS)" \
		$(PNR) -log $(HANDOFF)/readback.log flow/views.tcl > /dev/null 2>&1 \
		|| { tail -20 $(HANDOFF)/readback.log; exit 1; }
	@grep '^Read ' $(HANDOFF)/readback.log
	@touch $@

# Check the views against the routed DEF
$(HANDOFF)/check.pass: $(ALL_VIEWS) $(HANDOFF)/readback.pass
	@echo "handoff: checking the views against $(FINAL)/$(TOP).def"
	@rm -f $@
	@{ $(VIEW_CHECK) --views $(VIEWS) --def $(FINAL)/$(TOP).def 2>&1; echo $$? > $(HANDOFF)/check.status; } | tee $(HANDOFF)/check.log
	@test "$$(cat $(HANDOFF)/check.status)" = 0 || { echo "handoff: the view check failed, see $(HANDOFF)/check.log"; exit 1; }
	@touch $@

# List every view with its size and digest
$(VIEWS)/MANIFEST.tsv: $(HANDOFF)/check.pass
	@echo "handoff: manifest"
	$(VIEW_PYTHON) flow/views_manifest.py --build $(BUILD) --stamp $(FINAL_STAMP) --top $(TOP) $(VIEW_GRADE_OPTIONS) \
		--out $@ $(ALL_VIEWS)

# Show that the checks fail on a moved pin, another die, a closed track, a
# fast model with slow delays, a fast grade's constraints at the 1.0 GHz
# period or with another port budget, and metal on a reserved track
handoff-selftest: $(HANDOFF)/check.pass
	$(VIEW_PYTHON) flow/views_selftest.py --views $(VIEWS) --top $(TOP) --def $(FINAL)/$(TOP).def \
		--settings $(VIEW_SETTINGS) --raw-lef $(HANDOFF)/$(TOP)_raw.lef --work $(HANDOFF)/selftest \
		--grades $(VIEW_GRADES) -- $(VIEW_CHECK)
