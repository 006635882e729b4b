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
BLOCK_DIR := build/flow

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
include flow/views.mk

# checks of the project's own
include scripts/checks.mk
include verif/verif.mk

# Whole sign-off, outside CI: both levels from a clean checkout, the
# command on each, one after the other, then the own checks of each.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

signoff: release-900 final
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(TOP) || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(GRADE) || status=1; \
	$(MAKE) --no-print-directory level-checks-900 || status=1; \
	$(MAKE) --no-print-directory level-checks || status=1; \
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
	  SCAN_CHAINS=$(BLOCK_DIR)/scan_chains.txt BENCH_REPORT_DIR=build/signoff/$(GRADE) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_DIR=$(BLOCK_DIR) || status=1; \
	$(MAKE) --no-print-directory bench-exact-period || { \
	  if grep -q '^bench-exact-period ' signoff/pending; then \
	    echo "level-checks: bench-exact-period failed, a listed miss in signoff/pending"; \
	  else status=1; fi; }; \
	exit $$status

.PHONY: level-checks level-checks-900 bench-1ghz early-900

# continuous integration: every step runs, and the summary line counts them
CI_STEPS := cases bench-mutants bench-1ghz synth equiv place equiv-placed early-placed early-900
CI_JOBS ?= 8

cases:
	python3 model/crx_model.py --selftest
	python3 model/crx_model.py --check tests/cases
	python3 model/crx_model.py --bandwidth tests/cases

# Coverage and mutants run on the 900 MHz level, of the same RTL, to keep
# CI short; the grade's bench runs on its own, and the whole sign-off runs
# the grade's coverage and mutants at its 0.999 ns.
bench-mutants:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci

bench-1ghz:
	signoff run $(CONFIG) --only lock,design,bench -j $(CI_JOBS) --out build/signoff/ci-1ghz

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
