TOP := crx_ingress
# the level that this checkout's flow builds: the 1.0 GHz grade
GRADE := crx_ingress_1ghz
CONFIG := signoff/$(GRADE).toml

design_field = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design_field,design["files"])
BENCH_TOP := $(call design_field,[design["bench"]["top"]])
BENCH_FILES := $(call design_field,design["bench"]["files"])
MACRO_MODELS := $(wildcard tb/models/*.sv)
SDC_FUNC := constraints/$(GRADE).func.sdc
SDC_SHIFT := constraints/$(GRADE).shift.sdc

FLOW_DIR ?= build/flow
# the layout that is signed off and handed over: the ECO's
BLOCK_DIR := build/eco/flow

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
STAMP_DIR := build/stamps
EARLY_INPUT ?= $(SYNTH_NETLIST)
EARLY_CONFIG ?= $(CONFIG)

.DELETE_ON_ERROR:
.PHONY: all synth equiv equiv-placed bench early model place signoff ci cases bench-mutants early-placed clean views handoff release FORCE

all: synth

# a stamp holds the hashes of its prerequisites and settings, and is rewritten only when they change, so steps follow content, not dates
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

include tools/tools.mk

$(STAMP_DIR)/synth.sha256: design.json $(RTL_FILES) $(SDC_FUNC) $(SYNTH_TOOL_FILES) FORCE
	$(call content_stamp,$(SYNTH_VT) $(SLVT_MAX_PCT))

$(STAMP_DIR)/bench.sha256: design.json $(CONFIG) $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) $(wildcard tests/cases/*) FORCE
	$(call content_stamp,)

# Release 1.4 changes the grade's function as an ECO. The frozen RTL and
# testbench stay as they are; the change is a patch on copies of them.
ECO_DESIGN := design_1ghz_eco.json
ECO_SOURCE_DIR := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco_field = $(shell python3 -c 'import json; design = json.load(open("$(ECO_DESIGN)")); print(" ".join($(1)))')
ECO_RTL_FILES := $(call eco_field,design["files"])
ECO_BENCH_FILES := $(call eco_field,design["bench"]["files"])
ECO_SDC_FUNC := constraints/$(GRADE)_eco.func.sdc
ECO_SDC_SHIFT := constraints/$(GRADE)_eco.shift.sdc

$(STAMP_DIR)/eco_source.sha256: $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) FORCE
	$(call content_stamp,)

$(ECO_SOURCE_DIR)/source.ok: $(STAMP_DIR)/eco_source.sha256
	rm -rf $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb
	mkdir -p $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb
	cp $(RTL_FILES) $(ECO_SOURCE_DIR)/rtl/
	cp $(BENCH_FILES) $(ECO_SOURCE_DIR)/tb/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --forward -p1 -d $(ECO_SOURCE_DIR) <$$patch || { echo "$$patch does not apply" >&2; exit 1; }; \
	done
	touch $@

$(ECO_RTL_FILES) $(ECO_BENCH_FILES): $(ECO_SOURCE_DIR)/source.ok
	@test -s $@

.PHONY: eco-source eco-synth eco-equiv
eco-source: $(ECO_SOURCE_DIR)/source.ok

# the reference: the patched RTL synthesized at the grade's period
ECO_SYNTH_DIR := build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).synth.v

$(STAMP_DIR)/eco_synth.sha256: $(ECO_DESIGN) $(ECO_RTL_FILES) $(ECO_SDC_FUNC) $(SYNTH_TOOL_FILES) FORCE
	$(call content_stamp,$(SYNTH_VT) $(SLVT_MAX_PCT))

$(eval $(call synth_run,$(ECO_SYNTH_DIR),$(STAMP_DIR)/eco_synth.sha256,$(ECO_RTL_FILES),$(ECO_SDC_FUNC)))

eco-synth: $(ECO_SYNTH_NETLIST)

eco-equiv: $(ECO_SYNTH_NETLIST)
	$(MAKE) equiv EQ_NAME=eco EQ_NETLIST=$(ECO_SYNTH_NETLIST) EQ_SYNTH_DIR=$(ECO_SYNTH_DIR) EQ_RTL_FILES='$(ECO_RTL_FILES)'

$(STAMP_DIR)/early-$(basename $(notdir $(EARLY_CONFIG))).sha256: $(EARLY_CONFIG) $(wildcard constraints/*.sdc) $(EARLY_INPUT) FORCE
	$(call content_stamp,$(EARLY_CONFIG) $(EARLY_INPUT))

# synthesis and equivalence
synth: $(SYNTH_NETLIST)

equiv: $(EQ_DIR)/pass

PLACED_NETLIST ?= $(FLOW_DIR)/$(TOP).placed.v
equiv-placed: place
	$(MAKE) equiv EQ_NAME=placed EQ_NETLIST=$(PLACED_NETLIST) EQ_DROP_PORTS=scan_out EQ_CONSTANTS='{scan_en: 0}'

# sign-off subsets
bench: build/signoff/bench/pass

build/signoff/bench/pass: $(STAMP_DIR)/bench.sha256
	signoff run $(CONFIG) --only design,bench --out $(@D)
	touch $@

EARLY_DIR = build/signoff/early-$(basename $(notdir $(EARLY_CONFIG)))
early: $(EARLY_DIR)/pass

$(EARLY_DIR)/pass: $(STAMP_DIR)/early-$(basename $(notdir $(EARLY_CONFIG))).sha256
	signoff run $(EARLY_CONFIG) --early $(EARLY_INPUT) --out $(@D)
	touch $@

# The 900 MHz block is release 1.2, rebuilt from that release's own
# commit in a worktree: release 1.1's layout from its frozen inputs, then
# the ECO. Its routed DEF must keep the digest in release 1.2's record.
RELEASE_900 := 5f14b4d
RELEASE_900_RECORD := runs/release-1.2.rst
RELEASE_900_DIR := build/release-1.2
RELEASE_900_BLOCK := $(RELEASE_900_DIR)/build/eco/flow
RELEASE_900_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(RELEASE_900_DIR)
.PHONY: release-900-tree release-900-synth release-900

release-900-tree:
	@git cat-file -e $(RELEASE_900)^{commit} 2>/dev/null \
	  || { echo "release-900: commit $(RELEASE_900) of release 1.2 is not in this checkout" >&2; exit 1; }
	@commit=$$(git rev-parse $(RELEASE_900)^{commit}); \
	  if [ -e $(RELEASE_900_DIR)/.git ] && [ "$$(git -C $(RELEASE_900_DIR) rev-parse HEAD)" = "$$commit" ] \
	    && [ -z "$$(git -C $(RELEASE_900_DIR) status --porcelain --untracked-files=no)" ]; then \
	    echo "release-900: worktree $(RELEASE_900_DIR) at $(RELEASE_900)"; \
	  else \
	    rm -rf $(RELEASE_900_DIR); git worktree prune; \
	    git worktree add --detach $(RELEASE_900_DIR) $$commit >/dev/null 2>&1 \
	      || { echo "release-900: no worktree of $(RELEASE_900) at $(RELEASE_900_DIR)" >&2; exit 1; }; \
	    echo "release-900: worktree $(RELEASE_900_DIR) made at $(RELEASE_900)"; \
	  fi

release-900-synth: release-900-tree
	$(RELEASE_900_MAKE) eco-synth

release-900: release-900-tree
	$(RELEASE_900_MAKE) eco eco-check
	@expected=$$(tr '\n' ' ' <$(RELEASE_900_RECORD) | sed -n "s/.*ECO's routed DEF has the SHA-256 digest *\`\`\([0-9a-f]\{64\}\)\`\`.*/\1/p"); \
	  actual=$$(sha256sum $(RELEASE_900_BLOCK)/final.def | cut -d' ' -f1); \
	  test -n "$$expected" || { echo "release-900: $(RELEASE_900_RECORD) holds no digest of the routed DEF" >&2; exit 1; }; \
	  test "$$expected" = "$$actual" \
	    || { echo "release-900: the routed DEF ($$actual) is not release 1.2's ($$expected)" >&2; exit 1; }; \
	  echo "release-900: routed DEF is release 1.2's, $$actual"

# The narrow derivative (release 1.5): the 900 MHz block's RTL and
# constraints laid out anew in an outline twice as tall as it is wide, by
# this checkout's flow scripts with the level's own settings.
NARROW := crx_ingress_narrow
NARROW_DESIGN := design_narrow.json
NARROW_CONFIG := signoff/$(NARROW).toml
NARROW_SETTINGS := flow/narrow.tcl
NARROW_BUS_PLAN := flow/bus_plan_narrow.json
NARROW_PIN_ORDER := flow/pin_order_1.2.txt
NARROW_SDC_FUNC := constraints/$(TOP).func.sdc
NARROW_SDC_SHIFT := constraints/$(TOP).shift.sdc
NARROW_SYNTH_DIR := build/narrow/synth
NARROW_SYNTH_NETLIST := $(NARROW_SYNTH_DIR)/$(TOP).synth.v
NARROW_FLOW_DIR := build/narrow/flow
NARROW_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(NARROW_FLOW_DIR) FLOW_NETLIST=$(NARROW_SYNTH_NETLIST) \
  FLOW_SDC=$(NARROW_SDC_FUNC) SDC_SHIFT=$(NARROW_SDC_SHIFT) FLOW_SETTINGS=$(NARROW_SETTINGS) BUS_PLAN=$(NARROW_BUS_PLAN) \
  PIN_ORDER_TABLE=$(NARROW_PIN_ORDER)
.PHONY: narrow-synth narrow-place narrow-final narrow-equiv narrow-equiv-placed narrow-early-placed pin-order pin-order-check

# The order of the pins along each edge of release 1.2's routed layout,
# which the derivative keeps, as a committed table made by this script.
pin-order: release-900
	$(PYTHON) scripts/pin_order.py --def $(RELEASE_900_BLOCK)/final.def --release 1.2 --out $(NARROW_PIN_ORDER)

pin-order-check: release-900
	$(PYTHON) scripts/pin_order.py --def $(RELEASE_900_BLOCK)/final.def --release 1.2 --check $(NARROW_PIN_ORDER)

$(STAMP_DIR)/narrow_synth.sha256: $(NARROW_DESIGN) $(RTL_FILES) $(NARROW_SDC_FUNC) $(SYNTH_TOOL_FILES) FORCE
	$(call content_stamp,$(SYNTH_VT) $(SLVT_MAX_PCT))

$(eval $(call synth_run,$(NARROW_SYNTH_DIR),$(STAMP_DIR)/narrow_synth.sha256,$(RTL_FILES),$(NARROW_SDC_FUNC)))

narrow-synth: $(NARROW_SYNTH_NETLIST)

narrow-place: $(NARROW_SYNTH_NETLIST)
	$(NARROW_MAKE) place hazard-loop

narrow-final: $(NARROW_SYNTH_NETLIST)
	$(NARROW_MAKE) final

narrow-equiv: $(NARROW_SYNTH_NETLIST)
	$(MAKE) equiv EQ_NAME=narrow EQ_NETLIST=$(NARROW_SYNTH_NETLIST) EQ_SYNTH_DIR=$(NARROW_SYNTH_DIR)

narrow-equiv-placed: narrow-place
	$(MAKE) equiv EQ_NAME=narrow-placed EQ_NETLIST=$(NARROW_FLOW_DIR)/$(TOP).placed.v EQ_SYNTH_DIR=$(NARROW_SYNTH_DIR) \
	  EQ_DROP_PORTS=scan_out EQ_CONSTANTS='{scan_en: 0}'

narrow-early-placed: narrow-place
	$(MAKE) early EARLY_CONFIG=$(NARROW_CONFIG) EARLY_INPUT=$(NARROW_FLOW_DIR)/placed.def

# formal model of the protocol
ifneq ($(wildcard formal/model.mk),)
include formal/model.mk
else
model:
	@echo "model: formal/model.mk is missing" >&2
	@exit 1
endif

# layout
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
place:
	@echo "place: flow/flow.mk is missing" >&2
	@exit 1
endif
include flow/eco.mk
include tools/eco_check.mk
include flow/views.mk

# checks of the project's own
include scripts/checks.mk
include verif/verif.mk

# Whole sign-off, outside CI: both levels from a clean checkout, the
# command on each, one after the other, then the own checks of each.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

signoff: release-900 eco eco-check pin-order-check narrow-final
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(TOP) || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(GRADE) || status=1; \
	signoff run $(NARROW_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(NARROW) || status=1; \
	$(MAKE) --no-print-directory level-checks-900 || status=1; \
	$(MAKE) --no-print-directory level-checks || status=1; \
	$(MAKE) --no-print-directory level-checks-narrow || status=1; \
	exit $$status

# the own checks of the 900 MHz block's layout, with its release's floorplan check and clock report
level-checks-900:
	status=0; \
	$(MAKE) --no-print-directory own-checks LEVEL=$(TOP) CHECKS_DEF=$(RELEASE_900_BLOCK)/final.def \
	  SCAN_CHAINS=$(RELEASE_900_BLOCK)/scan_chains.txt BENCH_REPORT_DIR=build/signoff/$(TOP) || status=1; \
	$(RELEASE_900_MAKE) check-floorplan || status=1; \
	$(RELEASE_900_MAKE) clock-report FLOW_DIR=build/eco/flow || status=1; \
	exit $$status

# the own checks of the grade's layout, its floorplan check and clock report
level-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks LEVEL=$(GRADE) CHECKS_DEF=$(BLOCK_DIR)/final.def \
	  SCAN_CHAINS=$(BLOCK_DIR)/scan_chains.txt BENCH_REPORT_DIR=build/signoff/$(GRADE) RTL_FILES='$(ECO_RTL_FILES)' || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_DIR=$(BLOCK_DIR) || status=1; \
	$(MAKE) --no-print-directory bench-exact-period RTL_FILES='$(ECO_RTL_FILES)' BENCH_FILES='$(ECO_BENCH_FILES)' || { \
	  if grep -q '^bench-exact-period ' signoff/pending; then \
	    echo "level-checks: bench-exact-period failed, a listed miss in signoff/pending"; \
	  else status=1; fi; }; \
	exit $$status

# the own checks of the narrow derivative's layout, its floorplan check and clock report
level-checks-narrow:
	status=0; \
	$(MAKE) --no-print-directory own-checks LEVEL=$(NARROW) CHECKS_DEF=$(NARROW_FLOW_DIR)/final.def \
	  SCAN_CHAINS=$(NARROW_FLOW_DIR)/scan_chains.txt BENCH_REPORT_DIR=build/signoff/$(NARROW) \
	  BUS_PLAN=$(NARROW_BUS_PLAN) BUS_PLAN_SECTION="--section 'Narrow derivative'" || status=1; \
	$(NARROW_MAKE) check-floorplan || status=1; \
	$(NARROW_MAKE) clock-report || status=1; \
	exit $$status

.PHONY: level-checks level-checks-900 level-checks-narrow bench-1ghz early-900

# continuous integration: every step runs, and the summary line counts them
CI_STEPS := cases bench-mutants bench-1ghz synth equiv place equiv-placed early-placed early-900 eco-synth eco-equiv \
  narrow-place narrow-equiv-placed narrow-early-placed
CI_JOBS ?= 8

cases:
	python3 model/crx_model.py --selftest
	python3 model/crx_model.py --check tests/cases
	python3 model/crx_model.py --bandwidth tests/cases

# bench, coverage and mutants of each level: release 1.2's RTL for the
# 900 MHz block, the patched RTL and testbench at 1.000 ns for the grade
bench-mutants:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci

bench-1ghz: eco-source
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci-1ghz

early-placed: place
	$(MAKE) early EARLY_INPUT=$(FLOW_DIR)/placed.def

early-900: release-900-synth
	$(MAKE) early EARLY_CONFIG=signoff/$(TOP).toml EARLY_INPUT=$(RELEASE_900_DIR)/build/eco/synth/$(TOP).synth.v

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(STAMP_DIR) build/equivalence build/signoff build/sim

FORCE:
