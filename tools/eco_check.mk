# The ECO's netlist against the netlist of the patched RTL, register by
# register, with scan held off and each spare flop that the patch uses
# named as the register that it is: exit 0 only if every register, clock
# gate, macro pin and output is proved equal.
ECO_CHECK_DIR ?= build/eco/check
ECO_CHECK_NETLIST ?= $(ECO_FLOW_DIR)/$(TOP).final.v

eco-check: $(ECO_CHECK_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_FLOW_DIR)/register_names.txt tools/eqcheck_eco.yaml \
    scripts/bypass_lockups.py scripts/drop_ports.py scripts/eco_rename.py
	rm -rf $(ECO_CHECK_DIR)
	mkdir -p $(ECO_CHECK_DIR)/in
	python3 scripts/drop_ports.py $(ECO_SYNTH_NETLIST) $(ECO_CHECK_DIR)/in/new.v scan_out
	python3 scripts/bypass_lockups.py $(ECO_CHECK_NETLIST) $(ECO_CHECK_DIR)/lockups_bypassed.v
	python3 scripts/eco_rename.py $(ECO_CHECK_DIR)/lockups_bypassed.v $(ECO_CHECK_DIR)/renamed.v \
	  --names $(ECO_FLOW_DIR)/register_names.txt --reference $(ECO_SYNTH_NETLIST)
	python3 scripts/drop_ports.py $(ECO_CHECK_DIR)/renamed.v $(ECO_CHECK_DIR)/in/patched.v scan_out
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(EQ_LIBS)|" -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
	  tools/eqcheck_eco.yaml >$(ECO_CHECK_DIR)/job.yaml
	cd $$(realpath $(ECO_CHECK_DIR)) && timeout $$(($(EQ_BUDGET_S) + 300)) $(EQCHECK) --config job.yaml >eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "eco: $(ECO_CHECK_NETLIST) is not proved equal to the patched RTL's netlist (exit $$status)" >&2; exit 1; fi
