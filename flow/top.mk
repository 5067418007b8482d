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

.PHONY: top top-synth top-views top-scan top-floorplan top-pdn top-place top-early top-clean

top: top-place
top-synth: $(TOP_BUILD)/synth.v
top-views: $(TOP_BUILD)/lane_views/rsmp_lane.lef
top-scan: $(TOP_BUILD)/scan.odb
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb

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

# EARLY SIGN-OFF
# Constraints of every mode on the synthesized netlist.
top-early: $(TOP_BUILD)/synth.v
	signoff run signoff/rsmp_top.toml --early $(TOP_BUILD)/synth.v --out $(TOP_BUILD)/signoff_early -j $(FLOW_THREADS)

top-clean:
	rm -rf $(TOP_BUILD)
