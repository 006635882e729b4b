# Release 1.4: the DROP_TD change as a metal-only ECO on the grade's routed
# layout of release 1.3, which the flow in build/flow rebuilds
ECO_FLOW_DIR := build/eco/flow
ECO_REPORTS := $(ECO_FLOW_DIR)/reports
ECO_LOGS := $(ECO_FLOW_DIR)/logs
ECO_STAMPS := $(ECO_FLOW_DIR)/stamps
ECO_NETLIST_PATCH := eco/drop_td_netlist.txt
ECO_SPARES := $(FLOW_DIR)/reports/spares.txt
ECO_THREADS ?= 4

# release 1.3's routed DEF of the grade (runs/eco-1ghz.rst)
ECO_BASE_DIGEST := e36e09420377fb671a4021061f99df36b807750802caa8bb5922d6df16cd80e0

ECO_ENV = NETLIST=$(ECO_SYNTH_NETLIST) FUNC_SDC=$(ECO_SDC_FUNC) SHIFT_SDC=$(ECO_SDC_SHIFT) \
  RESULTS_DIR=$(ECO_FLOW_DIR) REPORTS_DIR=$(ECO_REPORTS) ECO_THREADS=$(ECO_THREADS)

.PHONY: eco eco-base eco-check eco-check-base

# $(call eco_session,SCRIPT,LOG,VARIABLES)
eco_session = @mkdir -p $(ECO_REPORTS) $(ECO_LOGS); \
  $(ECO_ENV) $(3) $(PNR) $(1) >$(ECO_LOGS)/$(2).log 2>&1 \
  || { tail -n 20 $(ECO_LOGS)/$(2).log; echo "eco: $(1) failed, see $(ECO_LOGS)/$(2).log" >&2; exit 1; }; \
  grep -h '^FLOW' $(ECO_LOGS)/$(2).log || true

# the base must be release 1.3's layout, byte for byte
$(ECO_FLOW_DIR)/base.ok: $(FLOW_DIR)/final.def
	@actual=$$(sha256sum $< | cut -d' ' -f1); \
	  test "$$actual" = "$(ECO_BASE_DIGEST)" \
	    || { echo "eco: the base layout's DEF ($$actual) is not release 1.3's ($(ECO_BASE_DIGEST))" >&2; exit 1; }; \
	  echo "eco: base layout is release 1.3's routed DEF of the grade, $$actual"
	@mkdir -p $(@D)
	@touch $@

eco-base: $(ECO_FLOW_DIR)/base.ok

# the spare stage lists the spares as it places them
$(ECO_SPARES): $(FLOW_DIR)/final.def
	@test -s $@

$(ECO_STAMPS)/slacks.sha256: $(ECO_FLOW_DIR)/base.ok $(FLOW_DIR)/final.odb $(ECO_NETLIST_PATCH) flow/eco_slack.tcl flow/eco_tech.tcl \
    $(FLOW_COMMON) $(ECO_SDC_FUNC) FORCE
	$(call content_stamp,$(PNR))

# setup slack and arrival of each join on the base layout, and the base's wire values
$(ECO_FLOW_DIR)/slacks.txt $(ECO_FLOW_DIR)/base_tech_values.txt &: $(ECO_STAMPS)/slacks.sha256
	$(call eco_session,flow/eco_slack.tcl,slacks,ECO_BASE=$(FLOW_DIR)/final.odb ECO_PATCH=$(ECO_NETLIST_PATCH) \
	  ECO_SLACKS=$(ECO_FLOW_DIR)/slacks.txt.new ECO_BASE_TECH=$(ECO_FLOW_DIR)/base_tech_values.txt)
	mv $(ECO_FLOW_DIR)/slacks.txt.new $(ECO_FLOW_DIR)/slacks.txt

# the patch on spare cells: the database edits, the nets they touch, and
# the budget by type and cluster
ECO_MAP := $(ECO_FLOW_DIR)/spare_change.tcl $(ECO_FLOW_DIR)/patch_nets.txt $(ECO_REPORTS)/spare_budget.txt \
  $(ECO_FLOW_DIR)/register_names.txt $(ECO_REPORTS)/spares.txt
$(ECO_MAP) &: $(ECO_FLOW_DIR)/slacks.txt $(ECO_NETLIST_PATCH) scripts/eco_spares.py $(FLOW_DIR)/$(TOP).final.v $(ECO_SPARES)
	@mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/eco_spares.py --patch $(ECO_NETLIST_PATCH) --netlist $(FLOW_DIR)/$(TOP).final.v \
	  --def $(FLOW_DIR)/final.def --spares $(ECO_SPARES) --slacks $(ECO_FLOW_DIR)/slacks.txt \
	  --tcl $(ECO_FLOW_DIR)/spare_change.tcl --nets $(ECO_FLOW_DIR)/patch_nets.txt \
	  --report $(ECO_REPORTS)/spare_budget.txt --names $(ECO_FLOW_DIR)/register_names.txt \
	  --spare-list $(ECO_REPORTS)/spares.txt

$(ECO_FLOW_DIR)/eco_netlist.def: $(ECO_MAP) flow/eco.tcl $(FLOW_COMMON)
	$(call eco_session,flow/eco.tcl,eco,ECO_BASE=$(FLOW_DIR)/final.odb ECO_CHANGE=$(ECO_FLOW_DIR)/spare_change.tcl ECO_NETS=$(ECO_FLOW_DIR)/patch_nets.txt)

# the patch nets routed in a scratch session, every other net held
$(ECO_FLOW_DIR)/eco_scratch.def: $(ECO_FLOW_DIR)/eco_netlist.def flow/eco_route.tcl flow/settings.tcl
	$(call eco_session,flow/eco_route.tcl,route,ECO_NETS=$(ECO_FLOW_DIR)/patch_nets.txt)

$(ECO_FLOW_DIR)/final.def: $(ECO_FLOW_DIR)/eco_scratch.def scripts/eco_splice.py
	$(PYTHON) scripts/eco_splice.py --base $(FLOW_DIR)/final.def --netlist $(ECO_FLOW_DIR)/eco_netlist.def \
	  --scratch $(ECO_FLOW_DIR)/eco_scratch.def --nets $(ECO_FLOW_DIR)/patch_nets.txt \
	  --output $@.new --report $(ECO_REPORTS)/patch_wiring.txt
	mv $@.new $@
	@sha256sum $@

$(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/$(TOP).final.v $(ECO_REPORTS)/eco_paths.rpt &: $(ECO_FLOW_DIR)/final.def \
    $(ECO_FLOW_DIR)/base_tech_values.txt flow/eco_finish.tcl flow/eco_tech.tcl flow/corners.tcl $(FLOW_COMMON) \
    $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT)
	rm -f $(ECO_REPORTS)/eco_path_detail.rpt
	grep '^cell ' $(ECO_REPORTS)/spare_budget.txt | cut -d' ' -f2,4 >$(ECO_FLOW_DIR)/patch_cells.txt
	$(call eco_session,flow/eco_finish.tcl,finish,ECO_CELLS=$(ECO_FLOW_DIR)/patch_cells.txt \
	  ECO_BASE_TECH=$(ECO_FLOW_DIR)/base_tech_values.txt)

# the scan chains are those of the base
$(ECO_FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/scan_chains.txt $(ECO_FLOW_DIR)/base.ok
	cp $< $@

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(GDS_KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeregfile_.*' --out $@ >$(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/gds.log; exit 1; }
	@tail -n 1 $(ECO_LOGS)/gds.log

$(ECO_REPORTS)/final.png: $(ECO_FLOW_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl >$(ECO_LOGS)/final_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/final_picture.log; exit 1; }
	@test -s $@

# the spares that the patch uses and its nets, lit, over the part of the die that holds them
$(ECO_REPORTS)/eco_area.png: $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.odb flow/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_CELLS=$(ECO_FLOW_DIR)/patch_cells.txt PICTURE_NETS=$(ECO_FLOW_DIR)/patch_nets.txt \
	  PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/eco_picture.tcl >$(ECO_LOGS)/eco_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/eco_picture.log; exit 1; }
	@grep '^FLOW' $(ECO_LOGS)/eco_picture.log
	@test -s $@

eco: $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/scan_chains.txt $(ECO_REPORTS)/eco_paths.rpt \
  $(ECO_REPORTS)/final.png $(ECO_REPORTS)/eco_area.png
