BUILD ?= build
FLOW_THREADS ?= 4
export FLOW_THREADS

.DELETE_ON_ERROR:
.PHONY: all FORCE
all: lane

FORCE:

# CONTENT STAMPS
# A stamp lists the checksums of a stage's inputs and its settings, and is rewritten only when
# they change. A fresh checkout over an old build tree then reruns only the stages whose inputs
# differ in content, whatever their timestamps.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

include flow/lane.mk
include flow/top.mk
include flow/checks.mk
include flow/signoff.mk
include flow/handoff.mk

# LANDING CHECKS
# The README's test command. Function of the RTL with coverage and mutants, the lane's flow through
# placement with its own failure checks, every level's constraints, and the floorplan rules.
CI_BUILD = $(BUILD)/ci
.PHONY: ci ci-function ci-lane ci-early ci-rules formal

ci: ci-function formal ci-lane ci-early ci-rules
	@echo "CI PASS"

ci-function:
	signoff run signoff/rsmp_top.toml --only lock,design,bench,coverage,mutants -j $(FLOW_THREADS) --out $(CI_BUILD)/function

ci-lane: lane-place lane-check

ci-early: lane-place top-synth
	signoff run signoff/rsmp_lane.toml --early $(LANE_BUILD)/place.odb -j $(FLOW_THREADS) --out $(CI_BUILD)/lane_early
	signoff run signoff/rsmp_top.toml --early $(TOP_BUILD)/synth.v -j $(FLOW_THREADS) --out $(CI_BUILD)/top_early

# Accumulator bound: read request to write-back within 6 cycles, by k-induction on z3.
formal:
	@mkdir -p $(BUILD)/formal
	cd formal && sby -f -d ../$(BUILD)/formal/prove rsmp_coadder.sby prove
	cd formal && sby -f -d ../$(BUILD)/formal/cover rsmp_coadder.sby cover

# The floorplan check must reject a copy of the placed lane that breaks its rules.
ci-rules: lane-place
	@mkdir -p $(CI_BUILD)
	python3 tests/faults/break_floorplan.py $(LANE_BUILD)/place.def $(CI_BUILD)/broken.def
	@if openroad -python -no_splash scripts/check_floorplan.py lane $(CI_BUILD)/broken.def > $(CI_BUILD)/broken.log 2>&1; then \
		echo "floorplan check passed a broken floorplan"; exit 1; fi
	@for rule in "pin clk is on the N edge" "has its pins facing W, not the centre" "has no placement blockage"; do \
		grep -q "$$rule" $(CI_BUILD)/broken.log || { echo "floorplan check missed: $$rule"; exit 1; }; done
	@echo "floorplan check rejects the broken copy"
