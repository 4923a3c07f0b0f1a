# Hold buffer census

HOLD_BUFFER_REPORT = $(BUILD)/final/hold_buffers.rpt

# Release targets: named hold buffers in all and on scan-shift paths
HOLD_BUFFER_MAX ?= 1300
HOLD_SCAN_MAX ?= 200

.PHONY: hold-buffers

# Count the hold buffers of the final database by the paths they sit on.
# The target reads the layout as it stands and never builds it, so that a
# released layout is counted without a new flow run.
hold-buffers:
	@echo "hold-buffers: $(BUILD)/final/$(TOP).odb"
	@for file in $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).spef; do \
		test -s $$file || { echo "hold-buffers: no $$file"; exit 1; }; \
	done
	TXS_CHECK_DB=$(BUILD)/final/$(TOP).odb TXS_CHECK_SPEF=$(BUILD)/final/$(TOP).spef \
		TXS_CHECK_REPORT=$(HOLD_BUFFER_REPORT) TXS_SDC=$(TXS_SDC) TXS_THREADS=$(THREADS) \
		TXS_HOLD_BUFFER_MAX=$(HOLD_BUFFER_MAX) TXS_HOLD_SCAN_MAX=$(HOLD_SCAN_MAX) \
		$(PNR) scripts/hold_buffers.tcl
	@echo "hold-buffers: $(HOLD_BUFFER_REPORT)"

# Hold slack of every scan hop, split by clock-tree leaf. SCAN_HOPS_DB and
# SCAN_HOPS_PARASITICS (placement, extract or a SPEF) name the layout.
SCAN_HOPS_DB ?= $(BUILD)/final/$(TOP).odb
SCAN_HOPS_PARASITICS ?= $(BUILD)/final/$(TOP).spef
SCAN_HOPS_REPORT ?= $(basename $(SCAN_HOPS_DB))_scan_hops.rpt

.PHONY: scan-hops

scan-hops:
	@echo "scan-hops: $(SCAN_HOPS_DB)"
	TXS_CHECK_DB=$(SCAN_HOPS_DB) TXS_CHECK_PARASITICS=$(SCAN_HOPS_PARASITICS) \
		TXS_CHECK_REPORT=$(SCAN_HOPS_REPORT) TXS_SDC=$(TXS_SDC) TXS_THREADS=$(THREADS) \
		$(PNR) scripts/scan_hops.tcl
	@cat $(SCAN_HOPS_REPORT)

# Hold at FF of every end in sign-off's hold reports, read in the flow on the
# final layout. SIGNOFF_REPORTS names the sign-off run that is compared.
SIGNOFF_REPORTS ?= $(BUILD)/signoff/$(TOP)
HOLD_CORRELATION_PATHS = $(BUILD)/final/hold_paths.txt
HOLD_CORRELATION_REPORT = $(BUILD)/final/hold_correlation.rpt

.PHONY: hold-correlation

hold-correlation:
	@echo "hold-correlation: $(SIGNOFF_REPORTS) against $(BUILD)/final"
	@rm -f $(HOLD_CORRELATION_PATHS) $(HOLD_CORRELATION_REPORT)
	@for mode in r64 r32 shift; do \
		report=$(SIGNOFF_REPORTS)/timing/$$mode/FF/hold.rpt; \
		test -s $$report || { echo "hold-correlation: no $$report"; exit 1; }; \
		awk -v mode=$$mode -f scripts/hold_paths.awk $$report >> $(HOLD_CORRELATION_PATHS) \
			|| { rm -f $(HOLD_CORRELATION_PATHS); exit 1; }; \
		echo "hold-correlation: $$mode, $$(cut -f1 $(HOLD_CORRELATION_PATHS) | grep -cx $$mode) paths from $$report"; \
	done
	TXS_CHECK_DB=$(BUILD)/final/$(TOP).odb TXS_CHECK_SPEF=$(BUILD)/final/$(TOP).spef \
		TXS_CHECK_ENDPOINTS=$(HOLD_CORRELATION_PATHS) TXS_CHECK_REPORT=$(HOLD_CORRELATION_REPORT) \
		TXS_SDC=$(TXS_SDC) TXS_THREADS=$(THREADS) $(PNR) scripts/hold_correlation.tcl
	@cat $(HOLD_CORRELATION_REPORT)
