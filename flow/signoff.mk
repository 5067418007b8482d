# FULL SIGN-OFF
# Every level from RTL to GDS, the sign-off command on each level in both power modes (every run times
# func, capture and shift), and the project's own checks on the final databases. Each step leaves its
# status in $(SIGNOFF_STATUS), so one failure does not hide the rest, and the summary fails the target
# if any step failed. RECORD=1 passes --record, which writes the figures to runs/signoff.csv.

SIGNOFF_STATUS = $(BUILD)/signoff_status
SIGNOFF_JOBS ?= $(FLOW_THREADS)
SIGNOFF_FLAGS = -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RECORD)),--record)
SIGNOFF_LOG = $(SIGNOFF_STATUS)/log

# Runs a step, keeps its last lines and its exit status.
define signoff_step
	@mkdir -p $(SIGNOFF_LOG)
	@echo "signoff step $(1): $(2)"
	@$(2) > $(SIGNOFF_LOG)/$(1).log 2>&1; echo $$? > $(SIGNOFF_STATUS)/$(1).status; tail -3 $(SIGNOFF_LOG)/$(1).log
endef

# The own checks read the top that is signed off, the hold ECO of the routed top.
FINAL_CHECKS = CHECK_TOP_ODB=$(TOP_ECO_BUILD)/final.odb CHECK_TOP_SPEF=$(TOP_ECO_BUILD)/final.spef \
	CHECK_TOP_FINAL=$(TOP_ECO_BUILD)/final CHECK_TM2_GDS=$(TOP_ECO_BUILD)/final.gds CHECK_ANTENNA_GDS=$(TOP_ECO_BUILD)/final.gds \
	XCHECK_NETLIST=

.PHONY: signoff signoff-build signoff-lane-runs signoff-checks signoff-summary \
	signoff-lane-func signoff-lane-shift signoff-top-func signoff-top-shift

# The lane's two runs and the project's checks go side by side, then the top's two runs side by side
# with nothing else. A top run's DRC was killed (klayout exit -9) twice while the flow and other runs
# shared the machine; alone, DRC peaked at 11.1 GB, and the top's two runs together, with nothing else
# running, at 25 to 36 GB on this 47 GB machine (third closure round).
signoff:
	@rm -rf $(SIGNOFF_STATUS)
	$(MAKE) signoff-build
	$(MAKE) -j 3 signoff-lane-runs signoff-checks
	$(MAKE) -j 2 signoff-top-func signoff-top-shift
	$(MAKE) signoff-summary

signoff-build: lane-handoff top-gds top-image top-hold-gds top-hold-image

signoff-lane-runs: signoff-lane-func signoff-lane-shift

signoff-lane-func:
	$(call signoff_step,lane_func,signoff run signoff/rsmp_lane.toml $(SIGNOFF_FLAGS))

signoff-lane-shift:
	$(call signoff_step,lane_shift,signoff run signoff/rsmp_lane.toml -D powermode=shift $(SIGNOFF_FLAGS))

# Each top run reads the lane's report of the same power mode.
signoff-top-func:
	$(call signoff_step,top_func,signoff run signoff/rsmp_top.toml $(SIGNOFF_FLAGS))

signoff-top-shift:
	$(call signoff_step,top_shift,signoff run signoff/rsmp_top.toml -D powermode=shift $(SIGNOFF_FLAGS))

SIGNOFF_CHECKS = stagger stagger-aim scan-ports xreset tm2 flat flush floorplan antenna-strict scan-inputs
signoff-checks: $(SIGNOFF_CHECKS:%=signoff-check-%)

# The aim reads the stagger check's report.
signoff-check-stagger-aim: signoff-check-stagger

signoff-check-%:
	$(call signoff_step,$*,$(MAKE) check-$* $(FINAL_CHECKS))

signoff-summary:
	python3 scripts/signoff_summary.py $(SIGNOFF_STATUS) $(BUILD)/signoff > $(BUILD)/signoff_summary.txt; \
		status=$$?; cat $(BUILD)/signoff_summary.txt; exit $$status
