include tools/checks_tools.mk

PYTHON ?= python3
OPENROAD ?= openroad
CHECKS_DIR := build/checks

# the layout that the checks judge, and the sign-off run whose bench figures they read
CHECKS_DEF ?= $(BLOCK_DIR)/final.def
SCAN_CHAINS ?= $(BLOCK_DIR)/scan_chains.txt
LEVEL ?= $(GRADE)
BENCH_REPORT_DIR ?= build/signoff/$(LEVEL)

SCAN_CHAIN_COUNT = $(shell sed -n 's/^set scan_chain_count *//p' flow/settings.tcl)
MACRO_NAMES = $(call design_field,design["macros"])
CHECK_CELL_LIBS = $(call cell_libs,L SL)
CHECK_LEFS = $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(MACRO_NAMES),$(KIT_DIR)/lef/$(macro).lef)

# the block is flat, so there is no timing across a hierarchy to check here
OWN_CHECKS := scan-sim xsim counter-wrap slvt-share latencies bus-plan

.PHONY: own-checks $(OWN_CHECKS) checks-def

checks-def:
	@test -s $(CHECKS_DEF) || { echo "$(CHECKS_DEF) is missing" >&2; exit 1; }

# scan shift through every chain, on a netlist written from the layout
scan-sim: checks-def
	@test -s $(SCAN_CHAINS) || { echo "scan-sim: $(SCAN_CHAINS) is missing" >&2; exit 1; }
	rm -rf $(CHECKS_DIR)/scan
	mkdir -p $(CHECKS_DIR)/scan
	CHECKS_DEF=$(CHECKS_DEF) CHECKS_VERILOG=$(CHECKS_DIR)/scan/layout.v \
	  $(OPENROAD) -no_splash -exit scripts/def_to_verilog.tcl >$(CHECKS_DIR)/scan/netlist.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/scan/netlist.log; exit 1; }
	$(PYTHON) scripts/cell_models.py --netlist $(CHECKS_DIR)/scan/layout.v --liberty $(CHECK_CELL_LIBS) \
	  --output $(CHECKS_DIR)/scan/cells.v
	$(PYTHON) scripts/scan_chain_args.py $(SCAN_CHAINS) --count $(SCAN_CHAIN_COUNT) --output $(CHECKS_DIR)/scan/chains.f
	$(call gate_sim,crx_scan_tb,-f $(CHECKS_DIR)/scan/chains.f $(CHECKS_DIR)/scan/cells.v $(CHECKS_DIR)/scan/layout.v \
	  $(MACRO_MODELS) tb/crx_scan_tb.sv) >$(CHECKS_DIR)/scan/sim.log 2>&1; \
	  status=$$?; grep '^scan shift' $(CHECKS_DIR)/scan/sim.log; \
	  test $$status -eq 0 && grep -q '^scan shift: PASS' $(CHECKS_DIR)/scan/sim.log \
	  || { tail -n 20 $(CHECKS_DIR)/scan/sim.log; echo "scan-sim: failed" >&2; exit 1; }

# four-state reset of the RTL: no control output unknown after reset
xsim:
	rm -rf $(CHECKS_DIR)/xsim
	mkdir -p $(CHECKS_DIR)/xsim
	$(PYTHON) scripts/cell_models.py --netlist $(RTL_FILES) --liberty $(CHECK_CELL_LIBS) --output $(CHECKS_DIR)/xsim/cells.v
	$(call rtl_sim,crx_xreset_tb,$(RTL_FILES) $(CHECKS_DIR)/xsim/cells.v $(MACRO_MODELS) tb/crx_xreset_tb.sv) >$(CHECKS_DIR)/xsim/sim.log 2>&1; \
	  status=$$?; grep '^xreset' $(CHECKS_DIR)/xsim/sim.log; \
	  test $$status -eq 0 && grep -q '^xreset: PASS' $(CHECKS_DIR)/xsim/sim.log \
	  || { tail -n 20 $(CHECKS_DIR)/xsim/sim.log; echo "xsim: failed" >&2; exit 1; }

slvt-share: checks-def
	$(PYTHON) scripts/slvt_share.py --def $(CHECKS_DEF) --macros $(MACRO_NAMES) --limit $(SLVT_MAX_PCT)

latencies:
	$(PYTHON) scripts/bench_latencies.py --report-dir $(BENCH_REPORT_DIR) --limits signoff/$(LEVEL).limits.toml \
	  bench_ingress_latency_cycles bench_ring_latency_cycles

# the 900 MHz block and the grade share the plan; the narrow derivative's is a section of its own
BUS_PLAN ?= flow/bus_plan.json
BUS_PLAN_SECTION ?= --skip-section 'Narrow derivative'
bus-plan: checks-def
	$(PYTHON) scripts/check_bus_plan.py --def $(CHECKS_DEF) --plan $(BUS_PLAN) --doc doc/bus_plan.rst \
	  $(BUS_PLAN_SECTION) --lef $(CHECK_LEFS)

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  if ! $(MAKE) --no-print-directory $$check; then failed=$$((failed + 1)); echo "own-checks: $$check failed"; fi; \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0
