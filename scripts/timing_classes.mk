# r64 setup endpoints by class

# STAGE names the stage (place, cts, route or final) of the layout in
# CLASSES_FROM, which is read and never built. The route and final stages
# take the SPEF that their stage wrote beside the database.
CLASSES_FROM ?= $(BUILD)
CLASSES_PERIOD ?= 909
CLASSES_OUT ?= $(BUILD)/classes/$(STAGE)

.PHONY: timing-classes

timing-classes:
	@case "$(STAGE)" in place|cts|route|final) ;; *) echo "timing-classes: set STAGE to place, cts, route or final"; exit 1;; esac
	@test -s $(CLASSES_FROM)/$(STAGE)/$(TOP).odb || { echo "timing-classes: no $(CLASSES_FROM)/$(STAGE)/$(TOP).odb"; exit 1; }
	@echo "timing-classes: $(CLASSES_FROM)/$(STAGE) at $(CLASSES_PERIOD) ps into $(CLASSES_OUT)"
	@rm -rf $(CLASSES_OUT) && mkdir -p $(CLASSES_OUT)
	TXS_TX64_PERIOD=$(CLASSES_PERIOD) TXS_CLASSES_STAGE=$(STAGE) TXS_IN_DB=$(CLASSES_FROM)/$(STAGE)/$(TOP).odb \
		TXS_OUT_DIR=$(CLASSES_OUT) TXS_SDC=constraints/r64.sdc TXS_THREADS=$(THREADS) \
		$(PNR) -log $(CLASSES_OUT)/classes.log scripts/timing_classes.tcl > /dev/null 2>&1 \
		|| { tail -20 $(CLASSES_OUT)/classes.log; exit 1; }
	@grep '^Classes:' $(CLASSES_OUT)/classes.log
	@test -s $(CLASSES_OUT)/classes.rst -a -s $(CLASSES_OUT)/worst_paths.txt || { echo "timing-classes: no classes.rst or worst_paths.txt"; exit 1; }
