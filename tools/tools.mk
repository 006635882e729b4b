GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
LAYPNR ?= laypnr

FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

# libraries, slow corner, for synthesis and equivalence
SYNTH_VT ?= L
VT_NAME_L := LVT
VT_NAME_SL := SLVT
cell_libs = $(foreach vt,$(1),\
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(VT_NAME_$(vt))_SS_nldm_220123.lib \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(VT_NAME_$(vt))_SS_nldm_220122.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(VT_NAME_$(vt))_SS_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(VT_NAME_$(vt))_SS_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(VT_NAME_$(vt))_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
SYNTH_LIBS := $(call cell_libs,$(SYNTH_VT)) $(MACRO_LIBS)
SYNTH_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef

# synthesis
SYNTH_THREADS ?= 4
SLVT_MAX_PCT ?= 25
SYNTH_TOOL_FILES := tools/tools.mk tools/synth.tcl

# one synthesis run: folder, stamp, RTL files, and the functional SDC if not the level's
define synth_run
$(1)/$(TOP).synth.v: $(2)
	rm -rf $(1)
	mkdir -p $(1)
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_THREADS=$(SYNTH_THREADS) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	  $(GATESYN) tools/synth.tcl $(TOP) $(1) $(if $(4),$(4),$(SDC_FUNC)) $(3) >$(1)/synth.log 2>&1 \
	  || { tail -n 20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|SEQ-011|PROOF-001' $(1)/synth.log
	cat $(1)/cell_classes.txt
endef

$(eval $(call synth_run,$(SYNTH_DIR),$(STAMP_DIR)/synth.sha256,$(RTL_FILES)))

# equivalence: the netlist in EQ_NETLIST against the RTL; scan ports that layout adds are left out of both
# layout repair may take SLVT cells, so the check reads both thresholds whatever synthesis used
EQ_CELL_LIBS := $(call cell_libs,L SL) $(MACRO_LIBS)
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_SYNTH_DIR ?= $(SYNTH_DIR)
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_NAME ?= synth
EQ_DROP_PORTS ?=
EQ_CONSTANTS ?= {}
EQ_BUDGET_S ?= 3600
EQ_THREADS ?= 4
EQ_DIR = build/equivalence/$(EQ_NAME)
comma := ,
EQ_LIBS = [$(subst ' ','$(comma) ',$(strip $(patsubst %,'%',$(EQ_CELL_LIBS))))]

$(EQ_DIR)/pass: $(EQ_NETLIST) $(EQ_SYNTH_DIR)/$(TOP).synth.v $(EQ_RTL_FILES) tools/eqcheck.yaml scripts/drop_ports.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQ_CELL_LIBS)) $(addprefix --remove-port ,$(EQ_DROP_PORTS)) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(EQ_RTL_FILES) >$(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(EQ_DROP_PORTS)
	cp -r $(EQ_SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(EQ_LIBS)|" \
	  -e 's|@CONSTANTS@|$(EQ_CONSTANTS)|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(EQ_THREADS)|' \
	  tools/eqcheck.yaml >$(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && timeout $$(($(EQ_BUDGET_S) + 300)) $(EQCHECK) --config job.yaml >eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(EQ_NETLIST) not proved (exit $$status)"; exit 1; fi
	touch $@

# simulation
SIM_SEED ?= 1
SIM_TEST ?= workload
SIM_TOP ?= $(BENCH_TOP)

.PHONY: sim
sim: build/sim/$(SIM_TEST).$(SIM_SEED).log

# the kit's cells that the RTL instantiates get models from their Liberty
build/sim/cells.v: $(RTL_FILES) scripts/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --netlist $(RTL_FILES) --liberty $(call cell_libs,L) --output $@

build/sim/$(SIM_TEST).$(SIM_SEED).log: $(STAMP_DIR)/bench.sha256 build/sim/cells.v
	mkdir -p $(@D)
	$(POPPY) sim $(RTL_FILES) build/sim/cells.v $(MACRO_MODELS) $(BENCH_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) +test=$(SIM_TEST) >$@.new 2>&1 \
	  || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

# layout, for the flow's own make include
PNR_THREADS ?= 4
PNR_HOOKS := tools/layout_hooks.tcl
PNR = LAYOUT_HOOKS=$(PNR_HOOKS) $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS)
