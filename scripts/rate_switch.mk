# Rate-switch test

RATE_SWITCH_RUNS = rtl ss ff
RATE_SWITCH_TOP = rate_switch_pulse_tb
RATE_SWITCH_DUT = $(RATE_SWITCH_TOP).rs.bench.dut
RATE_SWITCH_BENCH = tests/rate_switch_pulse_tb.sv tests/rate_switch_tb.sv tb/txsched_tb.sv
RATE_SWITCH_NETLIST = $(SIMCHECKS)/rate_switch_netlist.v
RATE_SWITCH_NAMES = $(SIMCHECKS)/rate_switch_netlist_names.sv

# The fast speed grade runs tx64_clk at 1.1 GHz, and its narrowest pulse
# allowed is half that period. tx32_clk stays at 500 MHz.
RATE_SWITCH_FAST_PERIOD_NS = 0.909
RATE_SWITCH_FAST_PULSE_PS = 454.5
RATE_SWITCH_FAST_OPTIONS = +period_ns=$(RATE_SWITCH_FAST_PERIOD_NS) +pulse_min_ps=$(RATE_SWITCH_FAST_PULSE_PS)

# corners of the netlist runs, and the side of the SDF triplets each takes
corner_ss = SS
corner_ff = FF
sdf_side_ss = max
sdf_side_ff = min

.PHONY: rate-switch rate-switch-rtl rate-switch-ss rate-switch-ff rate-switch-stages rate-switch-sweep rate-switch-port-buffer
.PHONY: rate-switch-fast rate-switch-fast-rtl rate-switch-fast-ss rate-switch-fast-ff

# Run each of a list of runs, then give one line a run. The runs go on after
# a failure, and a run that leaves no verdict failed.
# $(call rate_switch_summary,TITLE,RUNS)
define rate_switch_summary
	@mkdir -p $(SIMCHECKS)
	@rm -f $(foreach run,$(2),$(SIMCHECKS)/rate_switch_$(run).verdict)
	-@$(MAKE) --no-print-directory -k $(addprefix rate-switch-,$(subst _,-,$(2)))
	@echo "$(1):"
	@failed=0; \
	for run in $(2); do \
		label=$$(echo $$run | tr _ -); \
		verdict=$(SIMCHECKS)/rate_switch_$$run.verdict; \
		test -s $$verdict || echo "  $$label: FAIL (did not run)" > $$verdict; \
		cat $$verdict; \
		grep -q "^  $$label: PASS" $$verdict || failed=1; \
	done; \
	exit $$failed
endef

# Run on the RTL and on the final netlist at SS and FF
rate-switch:
	$(call rate_switch_summary,rate-switch,$(RATE_SWITCH_RUNS))

# The same runs with tx64_clk at the fast grade's period
rate-switch-fast:
	$(call rate_switch_summary,rate-switch-fast (tx64_clk $(RATE_SWITCH_FAST_PERIOD_NS) ns and pulses of at least $(RATE_SWITCH_FAST_PULSE_PS) ps),$(addprefix fast_,$(RATE_SWITCH_RUNS)))

# Run the bench and write the verdict line, with the test's figures and the
# run time. It passes on a zero exit and RATE_SWITCH PASS. A run of the fast
# grade is named fast_RUN in its files and fast-RUN in its lines.
# $(call rate_switch_run,RUN,OPTIONS)
define rate_switch_run
	@echo "rate-switch-$(subst _,-,$(1)): $$(wc -l < $(SIMCHECKS)/rate_switch_$(1).f) files"
	@start=$$(date +%s); \
	{ timeout $(SIMCHECK_TIMEOUT) $(SIM) -f $(SIMCHECKS)/rate_switch_$(1).f --top $(RATE_SWITCH_TOP) +test=switch_ten $(2) 2>&1; \
		echo $$? > $(SIMCHECKS)/rate_switch_$(1).status; } | tee $(SIMCHECKS)/rate_switch_$(1).log; \
	seconds=$$(( $$(date +%s) - start )); \
	line=$$(grep -m 1 '^RATE_SWITCH ' $(SIMCHECKS)/rate_switch_$(1).log | sed 's/^RATE_SWITCH //'); \
	status=$$(cat $(SIMCHECKS)/rate_switch_$(1).status); \
	if test -z "$$line"; then \
		line="FAIL: no verdict from the test, exit $$status"; \
	elif test "$$status" != 0; then \
		line="$$(echo "$$line" | sed 's/^PASS:/FAIL:/'), exit $$status"; \
	fi; \
	echo "  $(subst _,-,$(1)): $$line, $$seconds s" > $(SIMCHECKS)/rate_switch_$(1).verdict
endef

# Count the timing check violations of a netlist run into its verdict. The
# first stage of a synchronizer may see the asynchronous PLL clocks meet its
# data edge, and a violation anywhere else after the reset release fails the
# run. Before the release the registers settle from unknown values while the
# clocks start, as the bench judges nothing before the first core reset.
# $(call rate_switch_timing,RUN)
define rate_switch_timing
	@report=$(SIMCHECKS)/rate_switch_$(1)_timing.txt; \
	verdict=$(SIMCHECKS)/rate_switch_$(1).verdict; \
	release=$$(sed -n 's/^\[\([0-9.]*\) ns\] core and APB resets released.*/\1/p' $(SIMCHECKS)/rate_switch_$(1).log | head -n 1); \
	if test -f $$report -a -n "$$release"; then \
		total=$$($(call SIM_VIOLATIONS,$$report) | wc -l); \
		outside=$$($(call SIM_VIOLATIONS,$$report) | awk -F '\t' -v release=$$release '$$1 > release * 1e6' \
			| grep -Evc 'meta|u_reset_[a-z]+\.u_stage1$$'); \
		note="timing check violations $$total ($$outside after the reset release at $$release ns outside synchronizer first stages)"; \
	elif test -z "$$release"; then \
		outside=unknown; \
		note="no reset release in the log"; \
	else \
		outside=unknown; \
		note="no timing check report"; \
	fi; \
	echo "rate-switch-$(subst _,-,$(1)): $$note"; \
	sed -i "s/\$$/, $$note/" $$verdict; \
	test "$$outside" = 0 || sed -i 's/^\(  $(subst _,-,$(1))\): PASS:/\1: FAIL:/' $$verdict
endef

# Run on the RTL.
# $(call rate_switch_rtl,RUN,OPTIONS)
define rate_switch_rtl
	@mkdir -p $(SIMCHECKS)
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@printf '%s\n' $(RATE_SWITCH_BENCH) $(RTL) $(MACRO_MODELS) $(CELL_MODELS) > $(SIMCHECKS)/rate_switch_$(1).f
	$(call rate_switch_run,$(1),$(2))
	@cat $(SIMCHECKS)/rate_switch_$(1).verdict
	@grep -q '^  $(subst _,-,$(1)): PASS' $(SIMCHECKS)/rate_switch_$(1).verdict
endef

# Run on the final netlist with the delays of one corner.
# $(call rate_switch_netlist,RUN,CORNER,OPTIONS)
define rate_switch_netlist
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@printf '%s\n' $(RATE_SWITCH_NAMES) $(RATE_SWITCH_BENCH) $(RATE_SWITCH_NETLIST) $(MACRO_MODELS) $(CELL_MODELS) > $(SIMCHECKS)/rate_switch_$(1).f
	@rm -f $(SIMCHECKS)/rate_switch_$(1)_timing.txt
	$(call rate_switch_run,$(1),$(call SIM_SDF,$(sdf_side_$(2)),$(RATE_SWITCH_DUT),$(SIMCHECKS)/$(TOP)_$(2).sdf) $(call SIM_TIMING_REPORT,$(SIMCHECKS)/rate_switch_$(1)_timing.txt) $(3))
	$(call rate_switch_timing,$(1))
	@cat $(SIMCHECKS)/rate_switch_$(1).verdict
	@grep -q '^  $(subst _,-,$(1)): PASS' $(SIMCHECKS)/rate_switch_$(1).verdict
endef

rate-switch-rtl:
	$(call rate_switch_rtl,rtl,)

rate-switch-ss rate-switch-ff: rate-switch-%: $(RATE_SWITCH_NAMES) $(RATE_SWITCH_NETLIST) $(SIMCHECKS)/$(TOP)_%.sdf
	$(call rate_switch_netlist,$*,$*,)

rate-switch-fast-rtl:
	$(call rate_switch_rtl,fast_rtl,$(RATE_SWITCH_FAST_OPTIONS))

rate-switch-fast-ss rate-switch-fast-ff: rate-switch-fast-%: $(RATE_SWITCH_NAMES) $(RATE_SWITCH_NETLIST) $(SIMCHECKS)/$(TOP)_%.sdf
	$(call rate_switch_netlist,fast_$*,$*,$(RATE_SWITCH_FAST_OPTIONS))

# copy the final netlist with the cells renamed to their RVT twins
$(RATE_SWITCH_NETLIST): CHECK_NETLIST = $(BUILD)/final/$(TOP).v
$(RATE_SWITCH_NETLIST): $(BUILD)/final/$(TOP).def
	$(call netlist_copy,$@)

# Name a port register of the ll_tx bundle for the bench, which takes its
# clock arrival as the link layer's. The flat netlist keeps each register's
# RTL name with a suffix of its own, and synthesis names the registers that
# drive the ll_tx_data ports after them.
$(RATE_SWITCH_NAMES): $(RATE_SWITCH_NETLIST)
	@register=$$(grep -E -o -m 1 '\\u_packer\.u_output\.(e0_q|ll_tx_data)\[[0-9]*\][^ ]* ' $<); \
	test -n "$$register" || { echo "no ll_tx_data port register of u_packer.u_output in $<"; exit 1; }; \
	printf '`define NETLIST\n`define PORT_CLOCK bench.dut.%s.CLK\n' "$$register" > $@
	@cat $@

# Write the SDF of one corner from the final database and its extracted
# parasitics. The cell types are renamed as in the netlist copy, and the
# delays stay those of the cells' own libraries.
$(SIMCHECKS)/$(TOP)_%.sdf: $(BUILD)/final/$(TOP).def flow/sdf.tcl flow/settings.tcl $(TXS_PNR_HOOKS)
	@echo "rate-switch: SDF at $(corner_$*) from $(BUILD)/final/$(TOP).odb"
	@mkdir -p $(@D)
	@test -s $(BUILD)/final/$(TOP).spef || { echo "no parasitics $(BUILD)/final/$(TOP).spef"; exit 1; }
	TXS_IN_DB=$(BUILD)/final/$(TOP).odb TXS_SPEF=$(BUILD)/final/$(TOP).spef TXS_CORNER=$(corner_$*) \
		TXS_SDF=$(@D)/$(TOP)_$*_libraries.sdf TXS_OUT_DIR=$(@D) TXS_THREADS=$(THREADS) \
		$(PNR) -log $(@D)/sdf_$*.log flow/sdf.tcl > /dev/null 2>&1 || { tail -20 $(@D)/sdf_$*.log; exit 1; }
	sed -E 's/_ASAP7_75t_(L|SL)"/_ASAP7_75t_R"/' $(@D)/$(TOP)_$*_libraries.sdf > $@
	@rm -f $(@D)/$(TOP)_$*_libraries.sdf

# Give the fall minus rise delay of each stage of the 64 branch from the
# netlist runs' SDF, whose sum sets the 1 GHz phases at the mux output
rate-switch-stages: $(SIMCHECKS)/$(TOP)_ss.sdf $(SIMCHECKS)/$(TOP)_ff.sdf
	python3 scripts/pulse_stages.py $(SIMCHECKS) --top $(TOP)

# Try the other sizes and thresholds of the port buffer, the branch gate and
# the combining gate of the 64 branch, one stage at a time, on the final
# layout and its parasitics, and give the phases of each at SS and FF
RATE_SWITCH_SWEEP = $(SIMCHECKS)/sweep
rate-switch-sweep: $(BUILD)/final/$(TOP).def
	@mkdir -p $(RATE_SWITCH_SWEEP)
	for corner in SS FF; do \
		TXS_IN_DB=$(BUILD)/final/$(TOP).odb TXS_SPEF=$(BUILD)/final/$(TOP).spef TXS_CORNER=$$corner \
			TXS_SWEEP_DIR=$(RATE_SWITCH_SWEEP) TXS_OUT_DIR=$(RATE_SWITCH_SWEEP) \
			$(PNR) -log $(RATE_SWITCH_SWEEP)/sweep_$$corner.log scripts/pulse_sweep.tcl > /dev/null 2>&1 \
			|| { tail -20 $(RATE_SWITCH_SWEEP)/sweep_$$corner.log; exit 1; }; \
	done
	@paste $(RATE_SWITCH_SWEEP)/sweep_ss.tsv $(RATE_SWITCH_SWEEP)/sweep_ff.tsv \
		| awk -F '\t' 'NR == 1 { print "stage\tcell\thigh at SS ps\thigh at FF ps"; next } { print $$1 "\t" $$2 "\t" $$3 "\t" $$7 }'

# Move the tx64_clk port buffer along its row on the final layout, with
# estimated wires, and give the phases at SS and FF for each place
RATE_SWITCH_PROBE = $(SIMCHECKS)/port_buffer
rate-switch-port-buffer: $(BUILD)/final/$(TOP).def
	@mkdir -p $(RATE_SWITCH_PROBE)
	for corner in SS FF; do \
		TXS_IN_DB=$(BUILD)/final/$(TOP).odb TXS_SPEF=$(BUILD)/final/$(TOP).spef TXS_CORNER=$$corner \
			TXS_SWEEP_DIR=$(RATE_SWITCH_PROBE) TXS_OUT_DIR=$(RATE_SWITCH_PROBE) \
			$(PNR) -log $(RATE_SWITCH_PROBE)/probe_$$corner.log scripts/pulse_port_buffer.tcl > /dev/null 2>&1 \
			|| { tail -20 $(RATE_SWITCH_PROBE)/probe_$$corner.log; exit 1; }; \
	done
	@paste $(RATE_SWITCH_PROBE)/probe_ss.tsv $(RATE_SWITCH_PROBE)/probe_ff.tsv \
		| awk -F '\t' 'NR == 1 { print "place\tparasitics\thigh at SS ps\thigh at FF ps"; next } { print $$1 "\t" $$2 "\t" $$3 "\t" $$7 }'
