WRAP_DIR ?= build/checks/counter_wrap
WRAP_RTL_FILES ?= $(RTL_FILES)
# the grade's release 1.4 RTL has DROP_TD, whose drops the bench then counts too
WRAP_PLUSARGS ?= $(if $(filter $(ECO_SOURCE_DIR)/%,$(WRAP_RTL_FILES)),+drop_td)

.PHONY: counter-wrap

# each counter started near its top, driven over it at the pins and read over the bus
counter-wrap:
	rm -rf $(WRAP_DIR)
	mkdir -p $(WRAP_DIR)
	$(PYTHON) scripts/cell_models.py --netlist $(WRAP_RTL_FILES) --liberty $(call cell_libs,L) \
	  --output $(WRAP_DIR)/cells.v
	$(call rtl_sim,crx_counter_wrap_tb,$(WRAP_RTL_FILES) $(WRAP_DIR)/cells.v $(MACRO_MODELS) \
	  verif/crx_counter_wrap_tb.sv $(WRAP_PLUSARGS)) >$(WRAP_DIR)/sim.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|counter wrap)' $(WRAP_DIR)/sim.log; \
	  test $$status -eq 0 && grep -q '^counter wrap: PASS' $(WRAP_DIR)/sim.log \
	  || { tail -n 20 $(WRAP_DIR)/sim.log; echo "counter-wrap: failed (exit $$status)" >&2; exit 1; }

# The locked bench's payload run at exactly the grade's nominal period.
# The grade is signed off at 0.999 ns, where every bench run completes;
# at exactly 1.000 ns the run's scan_enable_edge task never finds a falling
# core edge within 0.6 ns of a rising fabric edge, and the watchdog ends
# it. This check keeps that run in as a listed miss (signoff/pending).
EXACT_DIR ?= build/checks/exact_period
EXACT_PERIOD_NS ?= 1.0
EXACT_TEST ?= payload

.PHONY: bench-exact-period

bench-exact-period:
	rm -rf $(EXACT_DIR)
	mkdir -p $(EXACT_DIR)
	$(PYTHON) scripts/cell_models.py --netlist $(RTL_FILES) --liberty $(call cell_libs,L) --output $(EXACT_DIR)/cells.v
	$(call rtl_sim,$(BENCH_TOP),$(RTL_FILES) $(EXACT_DIR)/cells.v $(MACRO_MODELS) $(BENCH_FILES) \
	  +test=$(EXACT_TEST) +period_ns=$(EXACT_PERIOD_NS)) >$(EXACT_DIR)/sim.log 2>&1; \
	  status=$$?; grep -E 'BENCH (PASS|FAIL)|watchdog' $(EXACT_DIR)/sim.log; \
	  test $$status -eq 0 && ! grep -q 'BENCH FAIL' $(EXACT_DIR)/sim.log \
	    && test "$$(grep 'BENCH' $(EXACT_DIR)/sim.log | tail -n 1)" = "BENCH PASS" \
	  || { tail -n 10 $(EXACT_DIR)/sim.log; \
	       echo "bench-exact-period: test=$(EXACT_TEST) at $(EXACT_PERIOD_NS) ns failed (exit $$status)" >&2; exit 1; }
