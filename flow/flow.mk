FLOW_DIR ?= build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= $(SDC_FUNC)
FLOW_REPORTS := $(FLOW_DIR)/reports
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_STAMPS := $(FLOW_DIR)/stamps
# a level laid out in another outline names its own settings, which the
# flow reads after flow/settings.tcl, and its own bus plan
FLOW_SETTINGS ?=
BUS_PLAN ?= flow/bus_plan.json
PIN_ORDER_TABLE ?=
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(FLOW_SETTINGS)
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_ENV = FLOW_SETTINGS=$(FLOW_SETTINGS) NETLIST=$(FLOW_NETLIST) FUNC_SDC=$(FLOW_SDC) SHIFT_SDC=$(SDC_SHIFT) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(FLOW_REPORTS)

.PHONY: floorplan macros pins scan pdn stitch place check-floorplan spares cts route final

floorplan: $(FLOW_DIR)/4_pins.odb
place: $(FLOW_DIR)/placed.def $(FLOW_REPORTS)/placed.png check-floorplan

# stage NAME, its script, the files it reads
define flow_stage
$(FLOW_STAMPS)/$(1).sha256: $(2) $(FLOW_COMMON) $(3) FORCE
	$$(call content_stamp,$(PNR))

$(FLOW_DIR)/$(1).odb: $(FLOW_STAMPS)/$(1).sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	@date +%s >$(FLOW_LOGS)/$(1).start
	$(FLOW_ENV) $(PNR) $(2) >$(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_LOGS)/$(1).log; exit 1; }
	@echo "$(1): $$$$(( $$$$(date +%s) - $$$$(cat $(FLOW_LOGS)/$(1).start) )) s" | tee $(FLOW_REPORTS)/$(1).time
	@grep -h '^FLOW\|^cells\|^core\|^payload\|^chain\|^pins\|^macros\|^scan\|^lockup\|^unconstrained' $(FLOW_LOGS)/$(1).log || true
endef

$(eval $(call flow_stage,1_floorplan,flow/floorplan.tcl,$(FLOW_NETLIST) $(FLOW_SDC)))
$(eval $(call flow_stage,2_macros,flow/macros.tcl,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call flow_stage,3_pdn,flow/pdn.tcl,$(FLOW_DIR)/2_macros.odb))
$(eval $(call flow_stage,4_pins,flow/pins.tcl,$(FLOW_DIR)/3_pdn.odb $(PIN_ORDER_TABLE)))
$(eval $(call flow_stage,5_scan,flow/scan.tcl,$(FLOW_DIR)/4_pins.odb))
$(eval $(call flow_stage,6_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/5_scan.odb))
$(eval $(call flow_stage,7_place,flow/place.tcl,$(FLOW_DIR)/6_stitch.odb $(FLOW_SDC)))
$(eval $(call flow_stage,7_spares,flow/spares.tcl,$(FLOW_DIR)/7_place.odb $(FLOW_SDC)))
$(eval $(call flow_stage,8_cts,flow/cts.tcl,flow/corners.tcl $(FLOW_DIR)/7_spares.odb $(FLOW_SDC)))
$(eval $(call flow_stage,9_route,flow/route.tcl,flow/corners.tcl $(FLOW_DIR)/8_cts.odb $(FLOW_DIR)/bus_nets.tcl $(FLOW_SDC) $(SDC_SHIFT) $(PNR_HOOKS)))
$(eval $(call flow_stage,9_clock_eco,flow/clock_eco.tcl,flow/corners.tcl $(FLOW_DIR)/9_route.odb $(FLOW_SDC)))
$(eval $(call flow_stage,10_finish,flow/finish.tcl,flow/corners.tcl $(FLOW_DIR)/9_clock_eco.odb $(FLOW_SDC) $(SDC_SHIFT)))

# the nets of each planned bus, which routing keeps to the bus's layers
$(FLOW_DIR)/bus_nets.tcl: $(FLOW_DIR)/8_cts.odb scripts/bus_nets.py scripts/check_bus_plan.py $(BUS_PLAN)
	$(PYTHON) scripts/bus_nets.py --def $(FLOW_DIR)/8_cts.def --plan $(BUS_PLAN) --lef $(CHECK_LEFS) --out $@

macros: $(FLOW_DIR)/2_macros.odb
pdn: $(FLOW_DIR)/3_pdn.odb
pins: $(FLOW_DIR)/4_pins.odb
scan: $(FLOW_DIR)/5_scan.odb
stitch: $(FLOW_DIR)/6_stitch.odb
spares: $(FLOW_DIR)/7_spares.odb
cts: $(FLOW_DIR)/8_cts.odb
route: $(FLOW_DIR)/9_route.odb

$(FLOW_DIR)/placed.def $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/7_place.odb
	@test -s $@

$(FLOW_REPORTS)/placed.png: $(FLOW_DIR)/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl >$(FLOW_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/picture.log; exit 1; }
	@test -s $@

check-floorplan: $(FLOW_DIR)/placed.def $(FLOW_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --settings flow/settings.tcl $(FLOW_SETTINGS) \
	  --floorplan $(FLOW_REPORTS)/floorplan.txt --chains $(FLOW_DIR)/scan_chains.txt --kit $(FLOW_HOME)/platforms/asap7

# final views
.PHONY: gds clock-report hold-report path-classes hazard-loop
final: $(FLOW_DIR)/final.gds $(FLOW_REPORTS)/final.png
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb $(FLOW_DIR)/$(TOP).final.v: $(FLOW_DIR)/10_finish.odb
	@test -s $@

GDS_KIT := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(GDS_KIT)/lef/asap7_tech_1x_201209.lef \
  $(GDS_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(GDS_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(GDS_KIT)/lef/fakeregfile_64x64.lef $(GDS_KIT)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(GDS_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(GDS_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON_EXE ?= python3

# the register files have no layout and stay black boxes
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(GDS_KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeregfile_.*' --out $@ >$(FLOW_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/gds.log; exit 1; }
	@tail -n 1 $(FLOW_LOGS)/gds.log

$(FLOW_REPORTS)/final.png: $(FLOW_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl >$(FLOW_LOGS)/final_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/final_picture.log; exit 1; }
	@test -s $@

# hold cells by the class of their endpoints; HOLD_STAGE=9_groute for an earlier stage
HOLD_STAGE ?= final
hold-report:
	$(FLOW_ENV) HOLD_STAGE=$(HOLD_STAGE) $(PNR) flow/hold_report.tcl >$(FLOW_LOGS)/hold_$(HOLD_STAGE).log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/hold_$(HOLD_STAGE).log; exit 1; }
	@cat $(FLOW_REPORTS)/hold_cells_$(HOLD_STAGE).rpt

# skew and insertion delay; CLOCK_STAGE=8_cts for the tree before routing
CLOCK_STAGE ?= final
clock-report:
	$(FLOW_ENV) CLOCK_STAGE=$(CLOCK_STAGE) $(PNR) flow/clock_report.tcl >$(FLOW_LOGS)/clock_$(CLOCK_STAGE).log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/clock_$(CLOCK_STAGE).log; exit 1; }
	@cat $(FLOW_REPORTS)/clock_$(CLOCK_STAGE).rpt

# length of the hazard loop's worst paths at placement
LOOP_STAGE ?= 7_place
hazard-loop:
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	$(FLOW_ENV) LOOP_STAGE=$(LOOP_STAGE) $(PNR) flow/hazard_loop.tcl >$(FLOW_LOGS)/hazard_loop_$(LOOP_STAGE).log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/hazard_loop_$(LOOP_STAGE).log; exit 1; }
	@grep '^FLOW hazard loop' $(FLOW_LOGS)/hazard_loop_$(LOOP_STAGE).log

# worst setup slack by path class at SS; CLASS_STAGE=8_cts after the tree
CLASS_STAGE ?= 7_place
path-classes:
	$(FLOW_ENV) CLASS_STAGE=$(CLASS_STAGE) $(PNR) flow/path_classes.tcl >$(FLOW_LOGS)/path_classes_$(CLASS_STAGE).log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/path_classes_$(CLASS_STAGE).log; exit 1; }
	@head -n 16 $(FLOW_REPORTS)/path_classes_$(CLASS_STAGE).rpt
