# HAND-OFF VIEWS

HANDOFF_BUILD ?= $(BUILD)/handoff
HANDOFF_LANE = $(HANDOFF_BUILD)/rsmp_lane
HANDOFF_TOP = $(HANDOFF_BUILD)/rsmp_top
HANDOFF_WORK = $(HANDOFF_BUILD)/work
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func capture shift

HANDOFF_LANE_VIEWS = $(HANDOFF_LANE)/rsmp_lane.lef $(HANDOFF_CORNERS:%=$(HANDOFF_LANE)/rsmp_lane_%.lib)
HANDOFF_LANE_SPEF = $(HANDOFF_CORNERS:%=$(HANDOFF_LANE)/rsmp_lane_%.spef)
HANDOFF_LANE_SDC = $(HANDOFF_MODES:%=$(HANDOFF_LANE)/rsmp_lane_%.sdc)
HANDOFF_LANE_FILES = $(HANDOFF_LANE)/rsmp_lane.gds $(HANDOFF_LANE)/rsmp_lane.v $(HANDOFF_LANE)/rsmp_lane_pin_order.txt \
	$(HANDOFF_LANE_VIEWS) $(HANDOFF_LANE_SPEF) $(HANDOFF_LANE_SDC)

HANDOFF_TOP_LIBS = $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/rsmp_top_%.lib)
HANDOFF_TOP_SPEF = $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/rsmp_top_%.spef)
HANDOFF_TOP_SDC = $(HANDOFF_MODES:%=$(HANDOFF_TOP)/rsmp_top_%.sdc)
HANDOFF_TOP_FILES = $(HANDOFF_TOP)/rsmp_top.gds $(HANDOFF_TOP)/rsmp_top.v $(HANDOFF_TOP)/rsmp_top.lef \
	$(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_SDC)

# The top's hand-off is the hold ECO of the routed top, the top that is signed off.
HANDOFF_TOP_BUILD = $(TOP_ECO_BUILD)

HANDOFF_TCL = flow/top/handoff_views.tcl flow/common/platform.tcl flow/common/openroad.tcl
HANDOFF_OPENROAD = TMPDIR=/tmp HANDOFF_WORK=$(HANDOFF_WORK) openroad -exit -no_init -no_splash
HANDOFF_LANE_ENV = DESIGN=rsmp_lane STAGE_DIR=$(LANE_BUILD) SDC_FILE=$(LANE_SDC) HANDOFF_DIR=$(HANDOFF_LANE)
HANDOFF_TOP_ENV = DESIGN=rsmp_top STAGE_DIR=$(HANDOFF_TOP_BUILD) SDC_FILE=$(TOP_SDC) HANDOFF_DIR=$(HANDOFF_TOP) \
	LANE_LEF=$(HANDOFF_LANE)/rsmp_lane.lef LANE_LIB_SLOW=$(HANDOFF_LANE)/rsmp_lane_slow.lib \
	LANE_LIB_TYP=$(HANDOFF_LANE)/rsmp_lane_typ.lib LANE_LIB_FAST=$(HANDOFF_LANE)/rsmp_lane_fast.lib

# Runs flow/top/handoff_views.tcl for one view with its log in the work folder.
define handoff_view
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(2) VIEW=$(3) $(HANDOFF_OPENROAD) flow/top/handoff_views.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
		|| (tail -30 $(HANDOFF_WORK)/$(1).log; false)
endef

# Sign-off's capacitance scale at each corner, written into the *C_UNIT line of an extraction at 1 pF.
HANDOFF_CAP_slow = 1.12
HANDOFF_CAP_typ = 1
HANDOFF_CAP_fast = 0.88
scale_spef = test "$$(grep -c '^\*C_UNIT 1 PF$$' $(1))" = 1 || { echo "$(1): expected exactly one line '*C_UNIT 1 PF'"; exit 1; }; \
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_CAP_$(2)) PF/' $(1) > $@

.PHONY: handoff handoff-lane handoff-top handoff-lane-spef handoff-lane-sdc handoff-top-views handoff-top-spef \
	handoff-top-sdc handoff-readback handoff-clean

handoff: lane-handoff top-hold-gds $(HANDOFF_BUILD)/manifest.txt
	head -2 $(HANDOFF_BUILD)/manifest.txt

handoff-lane: $(HANDOFF_LANE_FILES)
handoff-top: $(HANDOFF_TOP_FILES)
handoff-lane-spef: $(HANDOFF_LANE_SPEF)
handoff-lane-sdc: $(HANDOFF_LANE_SDC)
handoff-top-views: $(HANDOFF_TOP)/rsmp_top.lef $(HANDOFF_TOP_LIBS)
handoff-top-spef: $(HANDOFF_TOP_SPEF)
handoff-top-sdc: $(HANDOFF_TOP_SDC)
handoff-readback: $(HANDOFF_BUILD)/readback.txt

# LANE
$(HANDOFF_LANE)/rsmp_lane.gds: $(LANE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp -f $< $@

$(HANDOFF_LANE)/rsmp_lane.v: $(LANE_BUILD)/final.v
	@mkdir -p $(@D)
	cp -f $< $@

$(HANDOFF_LANE)/rsmp_lane_pin_order.txt: flow/lane/pin_order.txt
	@mkdir -p $(@D)
	cp -f $< $@

$(HANDOFF_LANE_VIEWS): $(HANDOFF_LANE)/%: $(LANE_VIEWS)/rsmp_lane.lef
	@mkdir -p $(@D)
	cp -f $(LANE_VIEWS)/$* $@

$(HANDOFF_LANE_SPEF): $(HANDOFF_LANE)/rsmp_lane_%.spef: $(LANE_BUILD)/final.odb
	@mkdir -p $(@D)
	$(call scale_spef,$(LANE_BUILD)/final.spef,$*)

$(HANDOFF_LANE_SDC): $(HANDOFF_LANE)/rsmp_lane_%.sdc: $(LANE_BUILD)/final.odb $(HANDOFF_LANE)/rsmp_lane_slow.spef \
		$(HANDOFF_LANE)/rsmp_lane_fast.spef $(LANE_SDC) $(HANDOFF_TCL)
	$(call handoff_view,rsmp_lane_sdc_$*,$(HANDOFF_LANE_ENV) MODE=$*,sdc)

# TOP
$(HANDOFF_TOP)/rsmp_top.gds: $(HANDOFF_TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp -f $< $@

$(HANDOFF_TOP)/rsmp_top.v: $(HANDOFF_TOP_BUILD)/final.v
	@mkdir -p $(@D)
	cp -f $< $@

# The final stage writes final_slow.spef and final_fast.spef already scaled. An older final stage wrote
# final.spef alone, so without them the corner files are scaled here as the lane's are.
$(HANDOFF_TOP_SPEF): $(HANDOFF_TOP)/rsmp_top_%.spef: $(HANDOFF_TOP_BUILD)/final.odb
	@mkdir -p $(@D)
	if [ -e $(HANDOFF_TOP_BUILD)/final_$*.spef ]; then \
	  test ! $(HANDOFF_TOP_BUILD)/final_$*.spef -ot $(HANDOFF_TOP_BUILD)/final.spef || { echo "final_$*.spef is older than final.spef"; exit 1; }; \
	  grep -q '^\*C_UNIT $(HANDOFF_CAP_$*) PF$$' $(HANDOFF_TOP_BUILD)/final_$*.spef || { echo "final_$*.spef is not scaled by $(HANDOFF_CAP_$*)"; exit 1; }; \
	  cp -f $(HANDOFF_TOP_BUILD)/final_$*.spef $@; \
	else \
	  $(call scale_spef,$(HANDOFF_TOP_BUILD)/final.spef,$*); \
	fi

$(HANDOFF_TOP)/rsmp_top.lef: $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TCL) flow/top/views.tcl
	$(call handoff_view,rsmp_top_lef,$(HANDOFF_TOP_ENV),lef)

# One corner a session, each from the functional constraints.
$(HANDOFF_TOP_LIBS): $(HANDOFF_TOP)/rsmp_top_%.lib: $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP)/rsmp_top_%.spef \
		$(HANDOFF_LANE)/rsmp_lane_%.lib $(TOP_SDC) $(HANDOFF_TCL) flow/top/views.tcl
	$(call handoff_view,rsmp_top_timing_$*,$(HANDOFF_TOP_ENV) CORNER=$* MODE=func,timing)

$(HANDOFF_TOP_SDC): $(HANDOFF_TOP)/rsmp_top_%.sdc: $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP)/rsmp_top_slow.spef \
		$(HANDOFF_TOP)/rsmp_top_fast.spef $(HANDOFF_LANE)/rsmp_lane_slow.lib $(HANDOFF_LANE)/rsmp_lane_fast.lib \
		$(TOP_SDC) $(HANDOFF_TCL) flow/top/views.tcl
	$(call handoff_view,rsmp_top_sdc_$*,$(HANDOFF_TOP_ENV) MODE=$*,sdc)

# READ-BACK
# Each view is read once in a session of its own: abstract and Liberty, netlist with its SPEF, one SDC.
define readback_session
	DESIGN=$(1) HANDOFF_DIR=$(HANDOFF_BUILD)/$(1) LANE_DIR=$(HANDOFF_LANE) PART=$(2) MODE=$(3) \
		READBACK_OUT=$(HANDOFF_WORK)/readback/$(1)_$(2)$(3).txt $(HANDOFF_OPENROAD) flow/common/readback.tcl \
		> $(HANDOFF_WORK)/readback/$(1)_$(2)$(3).log 2>&1 || (tail -20 $(HANDOFF_WORK)/readback/$(1)_$(2)$(3).log; false)
endef

define readback_design
	$(call readback_session,$(1),views)
	$(call readback_session,$(1),netlist)
	$(foreach mode,$(HANDOFF_MODES),$(call readback_session,$(1),sdc,$(mode))
	)
	klayout -b -rd gds_file=$(HANDOFF_BUILD)/$(1)/$(1).gds -rd design=$(1) \
		-rd out_file=$(HANDOFF_WORK)/readback/$(1)_gds.txt -r flow/common/readback_gds.py \
		> $(HANDOFF_WORK)/readback/$(1)_gds.log 2>&1 || (tail -20 $(HANDOFF_WORK)/readback/$(1)_gds.log; false)
endef

HANDOFF_READBACK_PARTS = views netlist $(HANDOFF_MODES:%=sdc%) gds

$(HANDOFF_BUILD)/readback.txt: $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES) flow/common/readback.tcl \
		flow/common/readback_gds.py flow/common/platform.tcl
	@rm -rf $@ $(HANDOFF_WORK)/readback
	@mkdir -p $(HANDOFF_WORK)/readback
	$(call readback_design,rsmp_lane)
	$(call readback_design,rsmp_top)
	cat $(foreach design,rsmp_lane rsmp_top,$(HANDOFF_READBACK_PARTS:%=$(HANDOFF_WORK)/readback/$(design)_%.txt)) > $@

# MANIFEST
# Copies name the flow target of their source, views written here their hand-off target. The top's
# SPEF names the file that its rule read.
handoff_entries = $(foreach file,$(2),--entry $(file) $(1) $(3))

HANDOFF_ENTRIES = \
	$(call handoff_entries,lane-gds,$(HANDOFF_LANE)/rsmp_lane.gds,$(LANE_BUILD)/final.gds) \
	$(call handoff_entries,lane-final,$(HANDOFF_LANE)/rsmp_lane.v,$(LANE_BUILD)/final.v) \
	$(call handoff_entries,handoff-lane,$(HANDOFF_LANE)/rsmp_lane_pin_order.txt,flow/lane/pin_order.txt) \
	$(foreach file,$(HANDOFF_LANE_VIEWS),--entry $(file) lane-views $(LANE_VIEWS)/$(notdir $(file))) \
	$(call handoff_entries,handoff-lane-spef,$(HANDOFF_LANE_SPEF),$(LANE_BUILD)/final.spef) \
	$(call handoff_entries,handoff-lane-sdc,$(HANDOFF_LANE_SDC),$(LANE_BUILD)/final.odb) \
	$(call handoff_entries,top-hold-gds,$(HANDOFF_TOP)/rsmp_top.gds,$(HANDOFF_TOP_BUILD)/final.gds) \
	$(call handoff_entries,top-hold,$(HANDOFF_TOP)/rsmp_top.v,$(HANDOFF_TOP_BUILD)/final.v) \
	$(call handoff_entries,handoff-top-views,$(HANDOFF_TOP)/rsmp_top.lef $(HANDOFF_TOP_LIBS),$(HANDOFF_TOP_BUILD)/final.odb) \
	$(foreach corner,$(HANDOFF_CORNERS),--entry $(HANDOFF_TOP)/rsmp_top_$(corner).spef handoff-top-spef \
		$$(ls $(HANDOFF_TOP_BUILD)/final_$(corner).spef 2>/dev/null || echo $(HANDOFF_TOP_BUILD)/final.spef)) \
	$(call handoff_entries,handoff-top-sdc,$(HANDOFF_TOP_SDC),$(HANDOFF_TOP_BUILD)/final.odb) \
	$(call handoff_entries,handoff-readback,$(HANDOFF_BUILD)/readback.txt,flow/common/readback.tcl)

$(HANDOFF_BUILD)/manifest.txt: $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_BUILD)/readback.txt \
		scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --root $(HANDOFF_BUILD) --out $@ $(HANDOFF_ENTRIES)

handoff-clean:
	rm -rf $(HANDOFF_BUILD)
