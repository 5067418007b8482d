# TOP LEVEL (rsmp_top), synthesis through placement

TOP_BUILD ?= build/rsmp_top
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC ?= constraints/rsmp_top.sdc

LANE_VIEWS ?= build/rsmp_lane/views
LANE_LEF ?= $(LANE_VIEWS)/rsmp_lane.lef
LANE_LIB_SLOW ?= $(LANE_VIEWS)/rsmp_lane_slow.lib
LANE_LIB_FAST ?= $(LANE_VIEWS)/rsmp_lane_fast.lib
LANE_VIEW_FILES = $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)

TOP_ENV = TMPDIR=/tmp DESIGN=rsmp_top STAGE_DIR=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) MODE=func \
	LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST)
TOP_OPENROAD = $(TOP_ENV) openroad -exit -no_init -no_splash

.PHONY: top-synth top-scan top-floorplan top-pdn top-place top-early top-lane-views top-clean

top-synth: $(TOP_BUILD)/synth.v
top-scan: $(TOP_BUILD)/scan.odb
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb

$(TOP_BUILD)/synth.v: $(TOP_RTL) flow/top/synth.tcl flow/common/platform.tcl
	mkdir -p $(TOP_BUILD)
	$(TOP_ENV) TOP_RTL="$(TOP_RTL)" yosys -c flow/top/synth.tcl > $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; false)
	grep -E "Chip area|cells$$|sg13g2_dfrbp_1|rsmp_lane" $(TOP_BUILD)/synth_stat.txt

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/synth.v $(TOP_SDC) $(LANE_VIEW_FILES) flow/top/scan.tcl flow/top/views.tcl
	$(TOP_OPENROAD) flow/top/scan.tcl > $(TOP_BUILD)/scan.log 2>&1 || (tail -20 $(TOP_BUILD)/scan.log; false)
	cat $(TOP_BUILD)/scan_stat.txt

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/scan.odb flow/top/floorplan.tcl
	$(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1 || (tail -20 $(TOP_BUILD)/floorplan.log; false)
	cat $(TOP_BUILD)/outline.txt

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb flow/top/pdn.tcl
	$(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_BUILD)/pdn.log 2>&1 || (tail -20 $(TOP_BUILD)/pdn.log; false)
	cat $(TOP_BUILD)/taps.txt

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb $(TOP_SDC) flow/top/place.tcl
	$(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/place.log 2>&1 || (tail -20 $(TOP_BUILD)/place.log; false)
	head -8 $(TOP_BUILD)/place_timing.txt

# Abstract and timing views of the lane from its own placed database, for a top that starts before the
# lane's views are written.
top-lane-views:
	$(TOP_ENV) LANE_ODB=$(LANE_ODB) LANE_SDC=$(LANE_SDC) LANE_VIEWS=$(LANE_VIEWS) CORNER=slow openroad -exit -no_init -no_splash flow/top/lane_views.tcl
	$(TOP_ENV) LANE_ODB=$(LANE_ODB) LANE_SDC=$(LANE_SDC) LANE_VIEWS=$(LANE_VIEWS) CORNER=fast openroad -exit -no_init -no_splash flow/top/lane_views.tcl

top-early: $(TOP_BUILD)/synth.v
	signoff run signoff/rsmp_top.toml --early $(TOP_BUILD)/synth.v

top-clean:
	rm -rf $(TOP_BUILD)
