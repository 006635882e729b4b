# the views carry the level's name; the cell in them keeps the module's
VIEW_NAME := $(GRADE)
VIEWS_DIR := build/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_CHECKS := $(VIEWS_DIR)/checks
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_DEF := $(BLOCK_DIR)/final.def
VIEWS_SOURCE := $(BLOCK_DIR)/final.odb $(VIEWS_DEF)
VIEWS_COMMON := flow/settings.tcl flow/load.tcl
VIEWS_ENV = FLOW_SETTINGS=$(FLOW_SETTINGS) RESULTS_DIR=$(BLOCK_DIR) REPORTS_DIR=$(BLOCK_DIR)/reports
VIEWS_CHECK = $(PYTHON) scripts/views_check.py --def $(VIEWS_DEF) --cell $(TOP)

OBSTRUCTION_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8
SUPPLY_PIN_LAYER := M9
VIEW_CORNERS := slow fast
# each mode's constraints are PREFIX.MODE.sdc
VIEW_SDC_PREFIX ?= constraints/$(VIEW_NAME)_eco
VIEW_MODES := func shift

VIEW_GDS := $(VIEWS_DIR)/$(VIEW_NAME).gds
VIEW_LEF := $(VIEWS_DIR)/$(VIEW_NAME).lef
# the functional models keep the names of the first release, the others carry their mode
view_lib = $(VIEWS_DIR)/$(VIEW_NAME)$(if $(filter-out func,$(1)),_$(1))_$(2).lib
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(mode),$(corner))))
VIEW_MODEL_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEW_NAME).$(mode).model.sdc)
VIEW_NETLIST := $(VIEWS_DIR)/$(VIEW_NAME).v
VIEW_PG_NETLIST := $(VIEWS_DIR)/$(VIEW_NAME).pg.v
VIEW_SPEF := $(VIEWS_DIR)/$(VIEW_NAME).spef
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEW_NAME).$(mode).sdc)
VIEW_PINS := $(VIEWS_DIR)/$(VIEW_NAME).pins.txt
VIEW_FILES := $(VIEW_GDS) $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_NETLIST) $(VIEW_PG_NETLIST) $(VIEW_SPEF) $(VIEW_SDCS) $(VIEW_PINS)
VIEW_CHECK_FILES := $(addprefix $(VIEWS_CHECKS)/,gds.txt lef.txt $(foreach mode,$(VIEW_MODES),liberty_$(mode).txt) \
  netlist.txt spef.txt $(foreach mode,$(VIEW_MODES),sdc_$(mode).txt))

# A mode's timing model has no check on inputs that case analysis holds in
# that mode (scan_en and scan_mode in func, scan_mode in shift) or that no
# register reads (ahb_hburst, ahb_hprot, ahb_htrans[0], ahb_hwdata[31:24]).
MODEL_UNREAD_INPUTS := ahb_hburst* ahb_hprot* ahb_htrans[0] $(foreach bit,24 25 26 27 28 29 30 31,ahb_hwdata[$(bit)])
MODEL_UNCHECKED_INPUTS_func := scan_en scan_mode $(MODEL_UNREAD_INPUTS)
MODEL_UNCHECKED_INPUTS_shift := scan_mode $(MODEL_UNREAD_INPUTS)

views: $(VIEWS_DIR)/checks.txt
	@cat $<

$(VIEWS_DIR)/checks.txt: $(VIEW_FILES) $(VIEW_CHECK_FILES)
	cat $(VIEW_CHECK_FILES) >$@

# $(call view_session,SCRIPT,LOG,VARIABLES): one session of the place-and-route tool
view_session = @mkdir -p $(VIEWS_LOGS) $(VIEWS_CHECKS) $(VIEWS_WORK); \
  $(VIEWS_ENV) $(3) $(PNR) $(1) >$(VIEWS_LOGS)/$(2).log 2>&1 \
  || { tail -n 20 $(VIEWS_LOGS)/$(2).log; echo "views: $(1) failed, see $(VIEWS_LOGS)/$(2).log" >&2; exit 1; }

# layout
$(VIEW_GDS): $(BLOCK_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_CHECKS)/gds.txt: $(VIEW_GDS) $(VIEWS_DEF) scripts/views_check.py scripts/pin_table.py
	@mkdir -p $(@D)
	$(VIEWS_CHECK) gds --gds $< >$@.new
	mv $@.new $@

# abstract, trimmed, then read back by a fresh session and compared with the DEF
$(VIEW_LEF): $(VIEWS_SOURCE) flow/views_abstract.tcl flow/views_lef_check.tcl scripts/views_lef.py \
  scripts/views_check.py scripts/pin_table.py $(VIEWS_COMMON)
	$(call view_session,flow/views_abstract.tcl,abstract,VIEW_LEF=$(VIEWS_WORK)/abstract.lef)
	$(PYTHON) scripts/views_lef.py $(VIEWS_WORK)/abstract.lef $@.new \
	  --keep $(OBSTRUCTION_LAYERS) --supply-layer $(SUPPLY_PIN_LAYER)
	VIEW_LEF=$@.new VIEW_LEF_DUMP=$(VIEWS_WORK)/abstract_read.txt \
	  $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit flow/views_lef_check.tcl >$(VIEWS_LOGS)/abstract_read.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/abstract_read.log; exit 1; }
	$(VIEWS_CHECK) lef --dump $(VIEWS_WORK)/abstract_read.txt --supply-layer $(SUPPLY_PIN_LAYER) >$(VIEWS_CHECKS)/lef.txt
	mv $@.new $@

$(VIEWS_CHECKS)/lef.txt: $(VIEW_LEF)
	@test -s $@ || { echo "views: $@ is missing, remove $< to check it again" >&2; exit 1; }

$(VIEW_PINS): $(VIEWS_DEF) scripts/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_table.py --def $< --csv $(VIEWS_DIR)/$(VIEW_NAME).pins.csv >$@.new
	mv $@.new $@

# netlists, without and with supply ports
$(VIEW_NETLIST) $(VIEW_PG_NETLIST) &: $(VIEWS_SOURCE) flow/views_netlist.tcl $(VIEWS_COMMON)
	$(call view_session,flow/views_netlist.tcl,netlist,VIEW_NETLIST=$(VIEW_NETLIST) VIEW_PG_NETLIST=$(VIEW_PG_NETLIST))
	@test -s $(VIEW_NETLIST) && test -s $(VIEW_PG_NETLIST)

$(VIEWS_CHECKS)/netlist.txt: $(VIEW_NETLIST) $(VIEW_PG_NETLIST) scripts/views_check.py scripts/pin_table.py
	$(VIEWS_CHECK) netlist --netlist $(VIEW_NETLIST) --pg-netlist $(VIEW_PG_NETLIST) >$@.new
	mv $@.new $@

# parasitics
$(VIEW_SPEF): $(VIEWS_SOURCE) flow/views_spef.tcl $(VIEWS_COMMON)
	$(call view_session,flow/views_spef.tcl,spef,VIEW_SPEF=$@)
	@test -s $@

$(VIEWS_CHECKS)/spef.txt: $(VIEW_SPEF) scripts/views_check.py scripts/pin_table.py
	$(VIEWS_CHECK) spef --spef $< >$@.new
	mv $@.new $@

# timing models, one session a mode and corner, from the mode's SDC without drivers
$(VIEW_MODEL_SDCS): $(VIEWS_DIR)/$(VIEW_NAME).%.model.sdc: $(VIEW_SDC_PREFIX).%.sdc scripts/views_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_sdc.py $< $@

# $(call view_model,MODE,CORNER)
define view_model
$(call view_lib,$(1),$(2)): $(VIEWS_SOURCE) $(VIEW_SPEF) $(VIEWS_DIR)/$(VIEW_NAME).$(1).model.sdc flow/views_model.tcl $(VIEWS_COMMON)
	$$(call view_session,flow/views_model.tcl,model_$(1)_$(2),VIEW_CORNER=$(2) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEWS_DIR)/$(VIEW_NAME).$(1).model.sdc VIEW_LIB=$$@)
	@test -s $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# every model as a fresh session reads it, then each mode's pair against the DEF
$(VIEWS_LOGS)/liberty_read.log: $(VIEW_LIBS) flow/views_lib_check.tcl flow/settings.tcl
	@mkdir -p $(@D)
	VIEW_LIBS="$(VIEW_LIBS)" $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit flow/views_lib_check.tcl >$@.new 2>&1 \
	  || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

$(VIEWS_CHECKS)/liberty_%.txt: $(VIEWS_LOGS)/liberty_read.log $(VIEWS_DEF) scripts/views_check.py scripts/pin_table.py
	@mkdir -p $(@D)
	$(VIEWS_CHECK) liberty --mode $* --slow $(call view_lib,$*,slow) --fast $(call view_lib,$*,fast) \
	  --readback $< --clocks core_clk fab_clk \
	  --unchecked $(foreach pattern,$(MODEL_UNCHECKED_INPUTS_$*),'$(pattern)') >$@.new
	mv $@.new $@

# each mode's constraints with clocks propagated, read back in a fresh session
$(VIEW_SDCS): $(VIEWS_DIR)/$(VIEW_NAME).%.sdc: $(VIEW_SDC_PREFIX).%.sdc $(VIEWS_SOURCE) $(VIEW_SPEF) \
  flow/views_sdc.tcl flow/views_sdc_check.tcl flow/views_load.tcl $(VIEWS_COMMON)
	$(call view_session,flow/views_sdc.tcl,sdc_$*,VIEW_SPEF=$(VIEW_SPEF) VIEW_MODE_SDC=$< VIEW_SDC=$@.new)
	$(call view_session,flow/views_sdc_check.tcl,sdc_$*_read,VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$@.new)
	grep '^VIEWS slack' $(VIEWS_LOGS)/sdc_$*.log >$(VIEWS_WORK)/sdc_$*_slack.txt
	test $$(wc -l <$(VIEWS_WORK)/sdc_$*_slack.txt) -eq 4
	grep '^VIEWS slack' $(VIEWS_LOGS)/sdc_$*_read.log | diff $(VIEWS_WORK)/sdc_$*_slack.txt - \
	  || { echo "views: $@ gives other slacks than $<" >&2; exit 1; }
	{ echo "views_check: sdc $*: PASS, the written SDC read alone gives the slacks of $<:"; \
	  sed 's/^VIEWS /  /' $(VIEWS_WORK)/sdc_$*_slack.txt; } >$(VIEWS_CHECKS)/sdc_$*.txt
	mv $@.new $@

$(VIEWS_CHECKS)/sdc_%.txt: $(VIEWS_DIR)/$(VIEW_NAME).%.sdc
	@test -s $@ || { echo "views: $@ is missing, remove $< to check it again" >&2; exit 1; }

# hand-off folder, from the views and the sign-off run in HANDOFF_SIGNOFF
HANDOFF_DIR = build/handoff/$(VIEW_NAME)
HANDOFF_SIGNOFF ?= build/signoff/$(VIEW_NAME)
HANDOFF_CORNERS := SS TT FF
HANDOFF_IR := ir/*.log
HANDOFF_EXTRA := --spares $(ECO_REPORTS)/spares.txt

# The bus-plan check runs whatever its outcome, and its exit status goes
# into the manifest.
handoff: views
	$(MAKE) --no-print-directory bus-plan CHECKS_DEF=$(VIEWS_DEF) >$(VIEWS_WORK)/bus_plan_check.txt 2>&1; \
	  echo $$? >$(VIEWS_WORK)/bus_plan_status
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --top $(TOP) --name $(VIEW_NAME) --flow-dir $(BLOCK_DIR) \
	  --views $(filter-out $(VIEW_GDS),$(VIEW_FILES)) $(VIEWS_DIR)/$(VIEW_NAME).pins.csv --view-checks $(VIEWS_DIR)/checks.txt \
	  --signoff $(HANDOFF_SIGNOFF) --modes $(VIEW_MODES) --corners $(HANDOFF_CORNERS) --ir '$(HANDOFF_IR)' \
	  --bus-plan doc/bus_plan.rst --bus-plan-check $(VIEWS_WORK)/bus_plan_check.txt \
	  --bus-plan-status $(VIEWS_WORK)/bus_plan_status --limits signoff/$(VIEW_NAME).limits.toml \
	  --scan-chains $(BLOCK_DIR)/scan_chains.txt $(HANDOFF_EXTRA)

# the 900 MHz block's hand-off, from the views that its release's scripts make
RELEASE_900_VIEWS := $(RELEASE_900_DIR)/build/views
release-900-views: release-900
	$(RELEASE_900_MAKE) views

handoff-900: release-900-views
	$(MAKE) --no-print-directory bus-plan CHECKS_DEF=$(RELEASE_900_BLOCK)/final.def >$(VIEWS_WORK)/bus_plan_check_900.txt 2>&1; \
	  echo $$? >$(VIEWS_WORK)/bus_plan_status_900
	$(PYTHON) scripts/handoff.py --out build/handoff/$(TOP) --top $(TOP) --name $(TOP) --flow-dir $(RELEASE_900_BLOCK) \
	  --views $(filter-out %.gds,$(subst $(VIEWS_DIR)/$(VIEW_NAME),$(RELEASE_900_VIEWS)/$(TOP),$(VIEW_FILES))) \
	  $(RELEASE_900_VIEWS)/$(TOP).pins.csv --view-checks $(RELEASE_900_VIEWS)/checks.txt \
	  --signoff build/signoff/$(TOP) --modes $(VIEW_MODES) --corners $(HANDOFF_CORNERS) --ir '$(HANDOFF_IR)' \
	  --bus-plan doc/bus_plan.rst --bus-plan-check $(VIEWS_WORK)/bus_plan_check_900.txt \
	  --bus-plan-status $(VIEWS_WORK)/bus_plan_status_900 --limits signoff/$(TOP).limits.toml \
	  --scan-chains $(RELEASE_900_BLOCK)/scan_chains.txt

# The grade's abstract must have the 900 MHz block's size, pins and
# obstructions, so that it takes that block's place at a top.
lef-compare: $(VIEW_LEF) release-900-views
	$(PYTHON) scripts/lef_compare.py $(RELEASE_900_VIEWS)/$(TOP).lef $(VIEW_LEF)

# the narrow derivative's views and hand-off, by the same rules with its
# own layout, constraints, bus plan and spare list
NARROW_VIEWS_MAKE = $(MAKE) --no-print-directory VIEW_NAME=$(NARROW) BLOCK_DIR=$(NARROW_FLOW_DIR) \
  VIEWS_DIR=build/narrow/views VIEW_SDC_PREFIX=constraints/$(TOP) FLOW_SETTINGS=$(NARROW_SETTINGS) \
  BUS_PLAN=$(NARROW_BUS_PLAN) BUS_PLAN_SECTION="--section 'Narrow derivative'" \
  HANDOFF_EXTRA="--spares $(NARROW_FLOW_DIR)/reports/spares.txt"

views-narrow: narrow-final
	$(NARROW_VIEWS_MAKE) views

handoff-narrow: narrow-final
	$(NARROW_VIEWS_MAKE) handoff

.PHONY: release-900-views handoff-900 lef-compare views-narrow handoff-narrow

# Release: from a checkout without changes, both levels are rebuilt from
# nothing, then the release sign-off of each, the own checks, the views,
# the abstract comparison and the hand-off run, each whatever the others gave.
RELEASE_CLEAN := $(SYNTH_DIR) $(STAMP_DIR) $(FLOW_DIR) build/eco build/narrow $(RELEASE_900_DIR) build/views build/handoff \
  build/signoff build/checks

release:
	@test -z "$$(git status --porcelain)" \
	  || { git status --short >&2; echo "release: the checkout has changes, so the release would match no commit" >&2; exit 1; }
	rm -rf $(RELEASE_CLEAN)
	git worktree prune
	$(MAKE) --no-print-directory release-900 eco eco-check pin-order-check narrow-final
	status=0; \
	signoff run signoff/$(TOP).toml --release -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP) || status=1; \
	signoff run $(CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/$(GRADE) || status=1; \
	signoff run $(NARROW_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/$(NARROW) || status=1; \
	$(MAKE) --no-print-directory level-checks-900 || status=1; \
	$(MAKE) --no-print-directory level-checks || status=1; \
	$(MAKE) --no-print-directory level-checks-narrow || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory lef-compare || status=1; \
	$(MAKE) --no-print-directory handoff-900 || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-narrow || status=1; \
	echo "release: exit status $$status"; \
	exit $$status

