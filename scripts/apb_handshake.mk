# APB handshake stability

APB_HANDSHAKE = $(BUILD)/apb_handshake
APB_HANDSHAKE_RUNS ?= registers reset_core reset_apb workload credits calendar completer host_load rate_switch ordering offsets stalls
APB_HANDSHAKE_CHECKER = tb/apb_handshake_checker.sv
APB_HANDSHAKE_BENCH = $(APB_HANDSHAKE_CHECKER) tb/txsched_tb.sv
APB_HANDSHAKE_FAULTS = $(sort $(wildcard tests/faults/apb_unstable_*.patch))
APB_HANDSHAKE_ASSERTIONS = a_request_stable a_response_stable

.PHONY: apb-handshake apb-handshake-faults

# Run the testbench with the checker bound into the APB registers, and write
# the verdict of the run. It passes on a zero exit, BENCH PASS, no failed
# assertion and a handshake seen by each assertion.
# $(call apb_handshake_run,FOLDER,RUN)
define apb_handshake_run
	echo "apb-handshake: +test=$(2)"; \
	start=$$(date +%s); \
	{ timeout $(SIMCHECK_TIMEOUT) $(SIM) -f $(1)/files.f --top txsched_tb +test=$(2) 2>&1; echo $$? > $(1)/$(2).status; } \
		> $(1)/$(2).log; \
	seconds=$$(( $$(date +%s) - start )); \
	status=$$(cat $(1)/$(2).status); \
	reasons=""; \
	test "$$status" = 0 || reasons="$$reasons, exit $$status"; \
	grep -q '^BENCH PASS' $(1)/$(2).log && ! grep -q '^BENCH FAIL' $(1)/$(2).log || reasons="$$reasons, no BENCH PASS"; \
	for assertion in $(APB_HANDSHAKE_ASSERTIONS); do \
		line=$$(grep -m 1 "^APB_HANDSHAKE $$assertion " $(1)/$(2).log); \
		if test -z "$$line"; then \
			reasons="$$reasons, $$assertion gave no counts"; \
		else \
			echo "  $$line" | sed 's/APB_HANDSHAKE //'; \
			handshakes=$$(echo "$$line" | awk '{ print $$8 }'); \
			failures=$$(echo "$$line" | awk '{ print $$10 }'); \
			test "$$handshakes" -gt 0 || reasons="$$reasons, $$assertion saw no handshake"; \
			test "$$failures" = 0 || reasons="$$reasons, $$assertion failed $$failures times"; \
		fi; \
	done; \
	verdict=PASS; \
	test -z "$$reasons" || verdict="FAIL ($${reasons#, })"; \
	echo "  $(2): $$verdict, $$seconds s" | tee $(1)/$(2).verdict
endef

# every run of the testbench on the RTL as it is, since each one uses APB
apb-handshake:
	@mkdir -p $(APB_HANDSHAKE)
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@printf '%s\n' $(APB_HANDSHAKE_BENCH) $(RTL) $(MACRO_MODELS) $(CELL_MODELS) > $(APB_HANDSHAKE)/files.f
	@rm -f $(APB_HANDSHAKE)/*.verdict
	@for run in $(APB_HANDSHAKE_RUNS); do \
		$(call apb_handshake_run,$(APB_HANDSHAKE),$$run); \
	done
	@echo "apb-handshake:"
	@failed=0; \
	for run in $(APB_HANDSHAKE_RUNS); do \
		verdict=$(APB_HANDSHAKE)/$$run.verdict; \
		test -s $$verdict || echo "  $$run: FAIL (did not run)" > $$verdict; \
		cat $$verdict; \
		grep -q ": PASS," $$verdict || failed=1; \
	done; \
	exit $$failed

# Apply each fault patch to a copy of the RTL and run the checker on it. A
# patch named apb_unstable_SIDE_*.patch must make assertion a_SIDE_stable
# fail in at least one run.
apb-handshake-faults:
	@test -n "$(APB_HANDSHAKE_FAULTS)" || { echo "no fault patches in tests/faults"; exit 1; }
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@failed=0; \
	for patch in $(APB_HANDSHAKE_FAULTS); do \
		fault=$$(basename $$patch .patch | sed 's/^apb_unstable_//'); \
		expected=a_$${fault%%_*}_stable; \
		folder=$(APB_HANDSHAKE)/faults/$$fault; \
		echo "apb-handshake-faults: $$patch must make $$expected fail"; \
		rm -rf $$folder && mkdir -p $$folder; \
		cp --parents $(RTL) $$folder; \
		if ! patch -s -p1 -d $$folder < $$patch; then \
			echo "  $$fault: FAIL (the patch does not apply)"; \
			failed=1; \
			continue; \
		fi; \
		printf '%s\n' $(APB_HANDSHAKE_BENCH) $(addprefix $$folder/,$(RTL)) $(MACRO_MODELS) $(CELL_MODELS) > $$folder/files.f; \
		for run in $(APB_HANDSHAKE_RUNS); do \
			{ $(call apb_handshake_run,$$folder,$$run); } > /dev/null; \
			counts=""; \
			for assertion in $(APB_HANDSHAKE_ASSERTIONS); do \
				counts="$$counts $$assertion $$(grep -c "Scope: .*\.u_handshake_checker\.$$assertion\$$" $$folder/$$run.log)"; \
			done; \
			echo "  $$run: failures$$counts"; \
		done; \
		fired=$$(cat $$folder/*.log | grep -o 'Scope: [^ ]*\.u_handshake_checker\.a_[a-z_]*' \
			| sed 's/.*\.//' | sort -u | tr '\n' ' '); \
		if echo " $$fired" | grep -q " $$expected "; then \
			echo "  $$fault: PASS, failed: $$fired"; \
		else \
			echo "  $$fault: FAIL, $$expected did not fail (failed: $${fired:-none})"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
