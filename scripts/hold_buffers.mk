# Hold buffer census

HOLD_BUFFER_REPORT = $(BUILD)/final/hold_buffers.rpt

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
		$(PNR) scripts/hold_buffers.tcl || { rm -f $(HOLD_BUFFER_REPORT); exit 1; }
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
