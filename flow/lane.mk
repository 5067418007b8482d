# LANE PARTITION (rsmp_lane), synthesis through placement

LANE_BUILD ?= $(BUILD)/rsmp_lane
LANE_SDC ?= constraints/rsmp_lane.sdc
LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rsmp_lane.json"))["files"]))')
LANE_TCL = flow/common/platform.tcl flow/common/openroad.tcl flow/lane/settings.tcl

LANE_ENV = TMPDIR=/tmp DESIGN=rsmp_lane STAGE_DIR=$(LANE_BUILD) SDC_FILE=$(LANE_SDC)
LANE_OPENROAD = $(LANE_ENV) openroad -exit -no_init -no_splash

# Runs a stage script in OpenROAD with its log in the build folder.
define lane_stage
	$(LANE_OPENROAD) flow/lane/$(1).tcl > $(LANE_BUILD)/$(1).log 2>&1 || (tail -30 $(LANE_BUILD)/$(1).log; false)
endef

.PHONY: lane lane-synth lane-scan lane-floorplan lane-pdn lane-place lane-check lane-clean

lane: lane-place lane-check
lane-synth: $(LANE_BUILD)/synth.v
lane-scan: $(LANE_BUILD)/scan.odb
lane-floorplan: $(LANE_BUILD)/floorplan.odb
lane-pdn: $(LANE_BUILD)/pdn.odb
lane-place: $(LANE_BUILD)/place.odb

# SYNTHESIS
$(LANE_BUILD)/synth.stamp: $(LANE_RTL) flow/lane/synth.tcl flow/common/platform.tcl FORCE
	$(call content_stamp,$(LANE_RTL))

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.stamp
	$(LANE_ENV) RTL_FILES="$(LANE_RTL)" yosys -q -l $(LANE_BUILD)/synth.log -c flow/lane/synth.tcl \
		> /dev/null || (tail -30 $(LANE_BUILD)/synth.log; false)
	head -6 $(LANE_BUILD)/synth_stat.txt

# SCAN FLOPS
$(LANE_BUILD)/scan.stamp: $(LANE_BUILD)/synth.v $(LANE_SDC) flow/lane/scan.tcl $(LANE_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(LANE_BUILD)/scan.odb: $(LANE_BUILD)/scan.stamp
	$(call lane_stage,scan)
	cat $(LANE_BUILD)/scan_stat.txt

# FLOORPLAN
$(LANE_BUILD)/floorplan.stamp: $(LANE_BUILD)/scan.odb $(LANE_SDC) flow/lane/floorplan.tcl \
		flow/lane/pin_order.txt $(LANE_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/floorplan.stamp
	$(call lane_stage,floorplan)
	head -5 $(LANE_BUILD)/floorplan_report.txt

# POWER GRID
$(LANE_BUILD)/pdn.stamp: $(LANE_BUILD)/floorplan.odb $(LANE_SDC) flow/lane/pdn.tcl $(LANE_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(LANE_BUILD)/pdn.odb: $(LANE_BUILD)/pdn.stamp
	$(call lane_stage,pdn)

# PLACEMENT
$(LANE_BUILD)/place.stamp: $(LANE_BUILD)/pdn.odb $(LANE_SDC) flow/lane/place.tcl $(LANE_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(LANE_BUILD)/place.odb: $(LANE_BUILD)/place.stamp
	$(call lane_stage,place)
	head -4 $(LANE_BUILD)/place_timing.txt

# FLOORPLAN AND SCAN RULES
lane-check: $(LANE_BUILD)/place.odb
	openroad -python -no_splash scripts/check_floorplan.py lane $(LANE_BUILD)/place.odb

lane-clean:
	rm -rf $(LANE_BUILD)
