WRAP_DIR ?= build/checks/counter_wrap
WRAP_RTL_FILES ?= $(RTL_FILES)

.PHONY: counter-wrap

# each counter started near its top, driven over it at the pins and read over the bus
counter-wrap:
	rm -rf $(WRAP_DIR)
	mkdir -p $(WRAP_DIR)
	$(PYTHON) scripts/cell_models.py --netlist $(WRAP_RTL_FILES) --liberty $(call cell_libs,L) \
	  --output $(WRAP_DIR)/cells.v
	$(call rtl_sim,crx_counter_wrap_tb,$(WRAP_RTL_FILES) $(WRAP_DIR)/cells.v $(MACRO_MODELS) \
	  verif/crx_counter_wrap_tb.sv) >$(WRAP_DIR)/sim.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|counter wrap)' $(WRAP_DIR)/sim.log; \
	  test $$status -eq 0 && grep -q '^counter wrap: PASS' $(WRAP_DIR)/sim.log \
	  || { tail -n 20 $(WRAP_DIR)/sim.log; echo "counter-wrap: failed (exit $$status)" >&2; exit 1; }
