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

FINAL_CHECKS = CHECK_TOP_ODB=$(TOP_BUILD)/final.odb CHECK_TOP_SPEF=$(TOP_BUILD)/final.spef \
	CHECK_TM2_GDS=$(TOP_BUILD)/final.gds XCHECK_NETLIST=

.PHONY: signoff signoff-build signoff-lane signoff-top signoff-checks signoff-summary

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	$(MAKE) signoff-build
	$(MAKE) signoff-lane signoff-top signoff-checks
	$(MAKE) signoff-summary

signoff-build: lane-handoff top-gds top-image

signoff-lane:
	$(call signoff_step,lane_func,signoff run signoff/rsmp_lane.toml $(SIGNOFF_FLAGS))
	$(call signoff_step,lane_shift,signoff run signoff/rsmp_lane.toml -D powermode=shift $(SIGNOFF_FLAGS))

signoff-top:
	$(call signoff_step,top_func,signoff run signoff/rsmp_top.toml $(SIGNOFF_FLAGS))
	$(call signoff_step,top_shift,signoff run signoff/rsmp_top.toml -D powermode=shift $(SIGNOFF_FLAGS))

signoff-checks:
	$(call signoff_step,stagger,$(MAKE) check-stagger $(FINAL_CHECKS))
	$(call signoff_step,scan_ports,$(MAKE) check-scan-ports $(FINAL_CHECKS))
	$(call signoff_step,xreset,$(MAKE) check-xreset $(FINAL_CHECKS))
	$(call signoff_step,tm2,$(MAKE) check-tm2 $(FINAL_CHECKS))
	$(call signoff_step,flat,$(MAKE) check-flat $(FINAL_CHECKS))
	$(call signoff_step,flush,$(MAKE) check-flush $(FINAL_CHECKS))

signoff-summary:
	python3 scripts/signoff_summary.py $(SIGNOFF_STATUS) $(BUILD)/signoff > $(BUILD)/signoff_summary.txt; \
		status=$$?; cat $(BUILD)/signoff_summary.txt; exit $$status
