# TOP LEVEL (rsmp_top), synthesis through placement

TOP_BUILD ?= $(BUILD)/rsmp_top
TOP_SDC ?= constraints/rsmp_top.sdc
TOP_RTL ?= rtl/rsmp_pkg.sv $(filter-out rtl/rsmp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_TCL = flow/common/platform.tcl flow/common/openroad.tcl flow/top/views.tcl

# LANE VIEWS
# The top reads the lane's hand-off views. With TOP_EARLY_LANE=1 it reads views written here from the
# lane's placed database instead, so that the top can start before the lane is routed.
TOP_LANE_ODB ?= $(LANE_BUILD)/place.odb
ifeq ($(TOP_EARLY_LANE),1)
TOP_LANE_VIEWS = $(TOP_BUILD)/lane_views
else
TOP_LANE_VIEWS = $(LANE_VIEWS)
endif
TOP_LANE_LEF ?= $(TOP_LANE_VIEWS)/rsmp_lane.lef
TOP_LANE_LIB_SLOW ?= $(TOP_LANE_VIEWS)/rsmp_lane_slow.lib
TOP_LANE_LIB_FAST ?= $(TOP_LANE_VIEWS)/rsmp_lane_fast.lib
TOP_LANE_FILES = $(TOP_LANE_LEF) $(TOP_LANE_LIB_SLOW) $(TOP_LANE_LIB_FAST)

TOP_ENV = TMPDIR=/tmp DESIGN=rsmp_top STAGE_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) MODE=func \
	LANE_LEF=$(TOP_LANE_LEF) LANE_LIB_SLOW=$(TOP_LANE_LIB_SLOW) LANE_LIB_FAST=$(TOP_LANE_LIB_FAST)
TOP_OPENROAD = $(TOP_ENV) openroad -exit -no_init -no_splash

# Runs a stage script in OpenROAD with its log in the build folder.
define top_stage
	$(TOP_OPENROAD) flow/top/$(1).tcl > $(TOP_BUILD)/$(1).log 2>&1 || (tail -30 $(TOP_BUILD)/$(1).log; false)
endef

.PHONY: top top-synth top-views top-scan top-floorplan top-pdn top-place top-chains top-cts top-grt top-route top-eco \
	top-final top-gds top-image top-correlation top-clock-slew top-early top-check top-clean

top: top-place
top-synth: $(TOP_BUILD)/synth.v
top-views: $(TOP_BUILD)/lane_views/rsmp_lane.lef
top-scan: $(TOP_BUILD)/scan.odb
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-chains: $(TOP_BUILD)/chains.odb
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-image: $(TOP_BUILD)/top.png

# SYNTHESIS
$(TOP_BUILD)/synth.stamp: $(TOP_RTL) flow/top/synth.tcl flow/top/abc.script flow/common/platform.tcl FORCE
	$(call content_stamp,$(TOP_RTL))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(TOP_ENV) TOP_RTL="$(TOP_RTL)" yosys -q -l $(TOP_BUILD)/synth.log -c flow/top/synth.tcl \
		> /dev/null || (tail -30 $(TOP_BUILD)/synth.log; false)
	cat $(TOP_BUILD)/synth_count.txt

# EARLY LANE VIEWS
# One corner a session, so that each view keeps its own corner's clock-to-output.
$(TOP_BUILD)/lane_views/views.stamp: $(TOP_LANE_ODB) $(LANE_SDC) flow/top/lane_views.tcl flow/common/platform.tcl FORCE
	$(call content_stamp,$(TOP_LANE_ODB))

$(TOP_BUILD)/lane_views/rsmp_lane.lef $(TOP_BUILD)/lane_views/rsmp_lane_slow.lib \
		$(TOP_BUILD)/lane_views/rsmp_lane_fast.lib $(TOP_BUILD)/lane_views/rsmp_lane_typ.lib &: \
		$(TOP_BUILD)/lane_views/views.stamp
	for corner in slow fast typ; do \
	  TMPDIR=/tmp DESIGN=rsmp_lane STAGE_DIR=$(TOP_BUILD)/lane_views SDC_FILE=$(LANE_SDC) \
	    LANE_ODB=$(TOP_LANE_ODB) LANE_VIEWS=$(TOP_BUILD)/lane_views CORNER=$$corner \
	    openroad -exit -no_init -no_splash flow/top/lane_views.tcl \
	    > $(TOP_BUILD)/lane_views/views_$$corner.log 2>&1 || { tail -30 $(TOP_BUILD)/lane_views/views_$$corner.log; exit 1; }; \
	done

# SCAN FLOPS
$(TOP_BUILD)/scan.stamp: $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_LANE_FILES) flow/top/scan.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.stamp
	$(call top_stage,scan)
	cat $(TOP_BUILD)/scan_stat.txt

# FLOORPLAN
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/scan.odb rtl/rsmp_pkg.sv flow/top/floorplan.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_stage,floorplan)
	cat $(TOP_BUILD)/outline.txt

# POWER GRID
$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/floorplan.odb flow/top/pdn.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(call top_stage,pdn)
	cat $(TOP_BUILD)/taps.txt

# PLACEMENT
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/pdn.odb $(TOP_SDC) $(TOP_LANE_FILES) flow/top/place.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	$(call top_stage,place)
	head -4 $(TOP_BUILD)/place_timing.txt

# SCAN CHAINS BY LOCATION
$(TOP_BUILD)/chains.stamp: $(TOP_BUILD)/place.odb rtl/rsmp_pkg.sv $(TOP_SDC) flow/top/chains.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(TOP_BUILD)/chains.odb: $(TOP_BUILD)/chains.stamp
	$(call top_stage,chains)
	cat $(TOP_BUILD)/chains_report.txt

# CLOCK TREE
# The top tree is balanced to the lane's own insertion as measured on its routed database.
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/chains.odb $(TOP_SDC) $(TOP_LANE_FILES) $(LANE_BUILD)/final_report.txt \
		flow/top/cts.tcl flow/top/clocks.tcl flow/common/clock_report.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	$(call top_stage,cts)

# GLOBAL ROUTE, REPAIR AND ANTENNA CELLS
$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/cts.odb $(TOP_SDC) flow/top/grt.tcl flow/top/clocks.tcl flow/common/clock_report.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.stamp
	$(call top_stage,grt)
	cat $(TOP_BUILD)/grt_report.txt

# DETAILED ROUTE
$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/grt.odb flow/top/route.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp
	$(call top_stage,route)
	cat $(TOP_BUILD)/route_report.txt

# ECO ON THE ROUTED WIRES
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/route.odb $(TOP_SDC) flow/top/eco.tcl flow/common/antenna_margin.tcl flow/top/parasitics.tcl flow/top/clocks.tcl flow/common/clock_report.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp
	$(call top_stage,eco)
	cat $(TOP_BUILD)/eco_report.txt

# FILL, DATABASE, NETLIST AND DEF
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/eco.odb $(TOP_SDC) flow/top/final.tcl flow/top/parasitics.tcl flow/top/clocks.tcl flow/common/clock_report.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/final.stamp
	$(call top_stage,final)
	cat $(TOP_BUILD)/final_report.txt

# GDS
# The lanes come in as their own GDS beside the kit's cells and SRAMs.
TOP_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_LANE_LEF) $(LANE_BUILD)/final.gds flow/common/stream_gds.py
	klayout -zz -rd design=rsmp_top -rd def_file=$< -rd out_file=$(TOP_BUILD)/final.tmp.gds \
	  -rd lyt=$(TOP_KIT)/sg13g2.lyt -rd map_file=$(TOP_KIT)/sg13g2.map \
	  -rd lef_files="$(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(TOP_MACROS:%=$(TOP_SRAM)/lef/%.lef) $(TOP_LANE_LEF)" \
	  -rd gds_files="$(TOP_KIT)/gds/sg13g2_stdcell.gds $(TOP_MACROS:%=$(TOP_SRAM)/gds/%.gds) $(LANE_BUILD)/final.gds" \
	  -r flow/common/stream_gds.py > $(TOP_BUILD)/gds.log 2>&1 || (tail -20 $(TOP_BUILD)/gds.log; false)
	mv -f $(TOP_BUILD)/final.tmp.gds $@
	tail -1 $(TOP_BUILD)/gds.log

# LAYOUT PICTURE
$(TOP_BUILD)/top.png: $(TOP_BUILD)/final.gds flow/common/layout_image.py
	klayout -zz -rd gds_file=$< -rd png_file=$@ -rd lyp=$(TOP_KIT)/sg13g2.lyp -rd width=1000 -rd height=500 \
	  -r flow/common/layout_image.py > $(TOP_BUILD)/image.log 2>&1 || (tail -20 $(TOP_BUILD)/image.log; false)

# HOLD ECO
# The layout above is release 1.3's and stays as it is. The top that is signed off is a scripted ECO on
# its final database: a delay cell ahead of each endpoint in HOLD_ECO_ENDPOINTS, placed in a run of fill
# cells beside the endpoint's driver, with only the split nets routed (flow/top/hold_eco.py). The final
# stage then fills, extracts and reports it as it does the base layout.
TOP_ECO_BUILD ?= $(BUILD)/rsmp_top_eco
TOP_ECO_ENV = $(subst STAGE_DIR=$(TOP_BUILD),STAGE_DIR=$(TOP_ECO_BUILD),$(TOP_ENV))
HOLD_ECO_ENDPOINTS ?= u_ring.rx_bit_reg/D

.PHONY: top-hold top-hold-gds top-hold-image
top-hold: $(TOP_ECO_BUILD)/final.odb
top-hold-gds: $(TOP_ECO_BUILD)/final.gds
top-hold-image: $(TOP_ECO_BUILD)/top.png

$(TOP_ECO_BUILD)/eco.stamp: $(TOP_BUILD)/final.odb flow/top/hold_eco.py FORCE
	$(call content_stamp,$(FLOW_THREADS) $(HOLD_ECO_ENDPOINTS))

$(TOP_ECO_BUILD)/eco.odb: $(TOP_ECO_BUILD)/eco.stamp
	TMPDIR=/tmp STAGE_DIR=$(TOP_ECO_BUILD) ECO_START=$(TOP_BUILD)/final.odb HOLD_ECO_ENDPOINTS="$(HOLD_ECO_ENDPOINTS)" \
		openroad -python -no_splash -exit flow/top/hold_eco.py > $(TOP_ECO_BUILD)/eco.log 2>&1 \
		|| (tail -30 $(TOP_ECO_BUILD)/eco.log; false)
	cat $(TOP_ECO_BUILD)/eco_report.txt

$(TOP_ECO_BUILD)/final.stamp: $(TOP_ECO_BUILD)/eco.odb $(TOP_SDC) flow/top/final.tcl flow/top/parasitics.tcl flow/top/clocks.tcl \
		flow/common/clock_report.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(TOP_ECO_BUILD)/final.odb $(TOP_ECO_BUILD)/final.def $(TOP_ECO_BUILD)/final.v &: $(TOP_ECO_BUILD)/final.stamp
	$(TOP_ECO_ENV) openroad -exit -no_init -no_splash flow/top/final.tcl \
		> $(TOP_ECO_BUILD)/final.log 2>&1 || (tail -30 $(TOP_ECO_BUILD)/final.log; false)
	cat $(TOP_ECO_BUILD)/final_report.txt

$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_BUILD)/final.def $(TOP_LANE_LEF) $(LANE_BUILD)/final.gds flow/common/stream_gds.py
	klayout -zz -rd design=rsmp_top -rd def_file=$< -rd out_file=$(TOP_ECO_BUILD)/final.tmp.gds \
	  -rd lyt=$(TOP_KIT)/sg13g2.lyt -rd map_file=$(TOP_KIT)/sg13g2.map \
	  -rd lef_files="$(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(TOP_MACROS:%=$(TOP_SRAM)/lef/%.lef) $(TOP_LANE_LEF)" \
	  -rd gds_files="$(TOP_KIT)/gds/sg13g2_stdcell.gds $(TOP_MACROS:%=$(TOP_SRAM)/gds/%.gds) $(LANE_BUILD)/final.gds" \
	  -r flow/common/stream_gds.py > $(TOP_ECO_BUILD)/gds.log 2>&1 || (tail -20 $(TOP_ECO_BUILD)/gds.log; false)
	mv -f $(TOP_ECO_BUILD)/final.tmp.gds $@
	tail -1 $(TOP_ECO_BUILD)/gds.log

$(TOP_ECO_BUILD)/top.png: $(TOP_ECO_BUILD)/final.gds flow/common/layout_image.py
	klayout -zz -rd gds_file=$< -rd png_file=$@ -rd lyp=$(TOP_KIT)/sg13g2.lyp -rd width=1000 -rd height=500 \
	  -r flow/common/layout_image.py > $(TOP_ECO_BUILD)/image.log 2>&1 || (tail -20 $(TOP_ECO_BUILD)/image.log; false)

# CORRELATION WITH SIGN-OFF
# Slack at each corner and at the endpoints named, on the final database extracted as sign-off does.
CORRELATION_ENDPOINTS ?=
top-correlation: $(TOP_BUILD)/final.odb
	$(TOP_ENV) CORRELATION_ENDPOINTS="$(CORRELATION_ENDPOINTS)" openroad -exit -no_init -no_splash flow/top/correlation.tcl \
		> $(TOP_BUILD)/correlation.log 2>&1 || (tail -30 $(TOP_BUILD)/correlation.log; false)
	cat $(TOP_BUILD)/correlation_report.txt

# Clock-pin slew at the typical corner, in a session of its own.
top-clock-slew: $(TOP_BUILD)/final.odb
	$(TOP_ENV) LANE_LIB_TYP=$(TOP_LANE_VIEWS)/rsmp_lane_typ.lib openroad -exit -no_init -no_splash \
		flow/top/typical_clock_slew.tcl > $(TOP_BUILD)/typical_clock_slew.log 2>&1 || (tail -30 $(TOP_BUILD)/typical_clock_slew.log; false)

# FLOORPLAN AND SCAN RULES, on the placed top
top-check: $(TOP_BUILD)/place.odb
	openroad -python -no_splash scripts/check_floorplan.py top $(TOP_BUILD)/place.odb

# EARLY SIGN-OFF
# Constraints of every mode on the synthesized netlist.
top-early: $(TOP_BUILD)/synth.v
	signoff run signoff/rsmp_top.toml --early $(TOP_BUILD)/synth.v --out $(TOP_BUILD)/signoff_early -j $(FLOW_THREADS)

top-clean:
	rm -rf $(TOP_BUILD)
