# Static IR drop of the final layout by OpenROAD's solver

# The final layout, the workload activity of the sign-off command's 1.0 GHz
# run on it, and the tx64_clk period in ps that it was recorded at
IR_LAYOUT ?= $(BUILD)/final
IR_ACTIVITY ?= $(BUILD)/signoff/$(TOP)/activity/activity.tcl
IR_ACTIVITY_PERIOD ?= 1000
IR_CHECK = TXS_CHECK_DEF=$(IR_LAYOUT)/$(TOP).def TXS_CHECK_SPEF=$(IR_LAYOUT)/$(TOP).spef \
	TXS_IR_ACTIVITY=$(IR_ACTIVITY) TXS_IR_ACTIVITY_PERIOD=$(IR_ACTIVITY_PERIOD)

.PHONY: ir-fast ir-nominal

# at the fast grade's 909 ps
ir-fast: $(IR_LAYOUT)/$(TOP).def
	@echo "ir-fast: $<, activity $(IR_ACTIVITY)"
	@mkdir -p $(BUILD)/ir/fast
	$(IR_CHECK) TXS_TX64_PERIOD=909 TXS_IR_DIR=$(BUILD)/ir/fast \
		openroad -no_splash -exit scripts/ir_grid.tcl > $(BUILD)/ir/fast/ir.log 2>&1; status=$$?; \
		grep -E '^(INFO|PASS|FAIL|Error|[0-9]+ passed)' $(BUILD)/ir/fast/ir.log; exit $$status

# at the specification's 1000 ps, to set beside sign-off's figures
ir-nominal: $(IR_LAYOUT)/$(TOP).def
	@echo "ir-nominal: $<, activity $(IR_ACTIVITY)"
	@mkdir -p $(BUILD)/ir/nominal
	$(IR_CHECK) TXS_TX64_PERIOD=1000 TXS_IR_DIR=$(BUILD)/ir/nominal \
		openroad -no_splash -exit scripts/ir_grid.tcl > $(BUILD)/ir/nominal/ir.log 2>&1; status=$$?; \
		grep -E '^(INFO|PASS|FAIL|Error|[0-9]+ passed)' $(BUILD)/ir/nominal/ir.log; exit $$status
