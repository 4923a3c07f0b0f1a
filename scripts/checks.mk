# Scan flush and reset simulations

SIMCHECKS = $(BUILD)/simchecks
CHECK_NETLIST ?= $(BUILD)/place/$(TOP).v
SIMCHECK_TIMEOUT ?= 600
CELL_MODEL_DIR ?= $(TXS_PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(wildcard $(CELL_MODEL_DIR)/empty.v)
MACRO_MODELS = $(sort $(wildcard macros/*.v))

.PHONY: scan-flush reset-x reset-x-rtl reset-x-netlist

# Copy the netlist with every LVT and SLVT cell renamed to its RVT twin,
# because the kit has simulation models of the RVT cells alone.
# $(call netlist_copy,COPY)
define netlist_copy
	@test -s $(CHECK_NETLIST) || { echo "no netlist $(CHECK_NETLIST)"; exit 1; }
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(SIMCHECKS)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(CHECK_NETLIST) > $(1)
endef

# Run one testbench from its file list. It passes only on a zero exit and a
# last line with no failed item.
# $(call simulate,NAME,TOP,PLUSARGS)
define simulate
	@start=$$(date +%s); \
	{ timeout $(SIMCHECK_TIMEOUT) $(SIM) -f $(SIMCHECKS)/$(1).f --top $(2) $(3) 2>&1; echo $$? > $(SIMCHECKS)/$(1).status; } \
		| tee $(SIMCHECKS)/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s"; \
	test "$$(cat $(SIMCHECKS)/$(1).status)" = 0 && tail -n 1 $(SIMCHECKS)/$(1).log | grep -Eq '^[0-9]+ passed, 0 failed$$' \
		|| { echo "$(1): FAILED, see $(SIMCHECKS)/$(1).log"; exit 1; }
endef

# shift a pattern through every chain of the stitched netlist
scan-flush:
	@echo "scan-flush: $(CHECK_NETLIST)"
	$(call netlist_copy,$(SIMCHECKS)/scan_flush_netlist.v)
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) --out $(SIMCHECKS)/scan_chains.dat
	@printf '%s\n' tests/scan_flush_tb.sv $(SIMCHECKS)/scan_flush_netlist.v $(MACRO_MODELS) $(CELL_MODELS) > $(SIMCHECKS)/scan_flush.f
	$(call simulate,scan_flush,scan_flush_tb,+chains=$(SIMCHECKS)/scan_chains.dat)

# no control output unknown after reset, on the RTL and on the netlist
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	@echo "reset-x-rtl: $(words $(RTL)) RTL files"
	@mkdir -p $(SIMCHECKS)
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@printf '%s\n' tests/reset_x_tb.sv $(RTL) $(MACRO_MODELS) $(CELL_MODELS) > $(SIMCHECKS)/reset_x_rtl.f
	$(call simulate,reset_x_rtl,reset_x_tb)

reset-x-netlist:
	@echo "reset-x-netlist: $(CHECK_NETLIST)"
	$(call netlist_copy,$(SIMCHECKS)/reset_x_netlist.v)
	@printf '%s\n' tests/reset_x_tb.sv $(SIMCHECKS)/reset_x_netlist.v $(MACRO_MODELS) $(CELL_MODELS) > $(SIMCHECKS)/reset_x_netlist.f
	$(call simulate,reset_x_netlist,reset_x_tb)
