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

# LANE PARTITION, placement to hand-off

LANE_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
LANE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
LANE_VIEWS = $(LANE_BUILD)/views

.PHONY: lane-trial-route lane-chains lane-cts lane-grt lane-route lane-final lane-gds lane-views \
	lane-image lane-handoff

lane-trial-route: $(LANE_BUILD)/trial_route.txt
lane-chains: $(LANE_BUILD)/chains.odb
lane-cts: $(LANE_BUILD)/cts.odb
lane-grt: $(LANE_BUILD)/grt.odb
lane-route: $(LANE_BUILD)/route.odb
lane-final: $(LANE_BUILD)/final.odb
lane-gds: $(LANE_BUILD)/final.gds
lane-views: $(LANE_VIEWS)/rsmp_lane.lef
lane-image: $(LANE_BUILD)/lane.png
lane-handoff: lane-gds lane-views lane-image

# ROUTING TRIAL OF THE TURNED BANKS
$(LANE_BUILD)/trial_route.txt: $(LANE_BUILD)/place.odb flow/lane/trial_route.tcl $(LANE_TCL)
	$(call lane_stage,trial_route)
	grep -m1 -A9 "GRT-0096" $(LANE_BUILD)/trial_route.log >> $@
	grep -E "DRT-0199" $(LANE_BUILD)/trial_route.log >> $@
	grep -c "DRT-0418" $(LANE_BUILD)/trial_route.log | sed 's/^/bank_terms_off_grid_DRT-0418 /' >> $@
	grep -cE "DRT-0073|DRT-0069" $(LANE_BUILD)/trial_route.log | sed 's/^/no_access_point_DRT-0073 /' >> $@ || true
	cat $@

# SCAN CHAINS BY LOCATION
$(LANE_BUILD)/chains.stamp: $(LANE_BUILD)/place.odb rtl/rsmp_pkg.sv $(LANE_SDC) flow/lane/chains.tcl \
		$(LANE_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(LANE_BUILD)/chains.odb: $(LANE_BUILD)/chains.stamp
	$(call lane_stage,chains)
	cat $(LANE_BUILD)/chains_report.txt

# CLOCK TREE
$(LANE_BUILD)/cts.stamp: $(LANE_BUILD)/chains.odb $(LANE_SDC) flow/lane/cts.tcl flow/common/clock_report.tcl \
		$(LANE_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/cts.stamp
	$(call lane_stage,cts)
	cat $(LANE_BUILD)/cts_report.txt

# GLOBAL ROUTE, REPAIR AND ANTENNAS
$(LANE_BUILD)/grt.stamp: $(LANE_BUILD)/cts.odb $(LANE_SDC) flow/lane/grt.tcl flow/common/clock_report.tcl \
		$(LANE_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(LANE_BUILD)/grt.odb: $(LANE_BUILD)/grt.stamp
	$(call lane_stage,grt)
	grep -A9 "GRT-0096" $(LANE_BUILD)/grt.log >> $(LANE_BUILD)/grt_report.txt
	cat $(LANE_BUILD)/grt_report.txt

# DETAILED ROUTE
$(LANE_BUILD)/route.stamp: $(LANE_BUILD)/grt.odb flow/lane/route.tcl flow/common/antenna_margin.tcl $(LANE_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(LANE_BUILD)/route.odb: $(LANE_BUILD)/route.stamp
	$(call lane_stage,route)
	cat $(LANE_BUILD)/route_report.txt

# FILL, DATABASE, NETLIST AND DEF
$(LANE_BUILD)/final.stamp: $(LANE_BUILD)/route.odb $(LANE_SDC) flow/lane/final.tcl \
		flow/common/clock_report.tcl $(LANE_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(LANE_BUILD)/final.odb $(LANE_BUILD)/final.def $(LANE_BUILD)/final.v &: $(LANE_BUILD)/final.stamp
	$(call lane_stage,final)
	cat $(LANE_BUILD)/final_report.txt

# GDS
# The kit's technology and layer map are read where they are installed, and the LEFs are named
# by absolute path, so that streaming from the build folder keeps every via.
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.def flow/common/stream_gds.py
	klayout -zz -rd design=rsmp_lane -rd def_file=$< -rd out_file=$(LANE_BUILD)/final.tmp.gds \
	  -rd lyt=$(LANE_KIT)/sg13g2.lyt -rd map_file=$(LANE_KIT)/sg13g2.map \
	  -rd lef_files="$(LANE_KIT)/lef/sg13g2_tech.lef $(LANE_KIT)/lef/sg13g2_stdcell.lef $(LANE_MACROS:%=$(LANE_SRAM)/lef/%.lef)" \
	  -rd gds_files="$(LANE_KIT)/gds/sg13g2_stdcell.gds $(LANE_MACROS:%=$(LANE_SRAM)/gds/%.gds)" \
	  -r flow/common/stream_gds.py > $(LANE_BUILD)/gds.log 2>&1 || (tail -20 $(LANE_BUILD)/gds.log; false)
	mv -f $(LANE_BUILD)/final.tmp.gds $@
	tail -1 $(LANE_BUILD)/gds.log

# HAND-OFF VIEWS
# One corner a session, so that each view keeps its own corner's clock-to-output.
$(LANE_VIEWS)/rsmp_lane.lef: $(LANE_BUILD)/final.odb $(LANE_SDC) flow/lane/views.tcl $(LANE_TCL)
	for corner in slow typ fast; do \
	  $(LANE_ENV) CORNER=$$corner openroad -exit -no_init -no_splash flow/lane/views.tcl \
	    > $(LANE_BUILD)/views_$$corner.log 2>&1 || { tail -30 $(LANE_BUILD)/views_$$corner.log; exit 1; }; \
	done
	ls -l $(LANE_VIEWS)

# LAYOUT PICTURE
$(LANE_BUILD)/lane.png: $(LANE_BUILD)/final.gds flow/common/layout_image.py
	klayout -zz -rd gds_file=$< -rd png_file=$@ -rd lyp=$(LANE_KIT)/sg13g2.lyp \
	  -r flow/common/layout_image.py > $(LANE_BUILD)/image.log 2>&1 || (tail -20 $(LANE_BUILD)/image.log; false)
