# PROJECT CHECKS
# What signoff does not measure: shift-group edge separation, scan port timing through the lockup
# latches, four-state reset behaviour, TopMetal2 wide-line spacing, flat timing through the lanes and
# the scan flush of every chain. Each fails when it cannot run.
# The checks read the databases as they are and never rebuild them, so a missing input fails.

CHECKS_BUILD = $(BUILD)/checks
CHECK_TOP_ODB ?= $(TOP_BUILD)/place.odb
CHECK_TOP_SPEF ?=
CHECK_LANE_VIEWS ?= $(LANE_VIEWS)
CHECK_OPENROAD = TMPDIR=/tmp openroad -exit -no_init -no_splash
PYTHON_EXE ?= python3

.PHONY: checks check-stagger check-stagger-aim check-scan-ports check-xreset check-tm2 check-flat check-flush check-floorplan \
	check-antenna-strict check-scan-inputs

checks: check-stagger check-stagger-aim check-scan-ports check-xreset check-tm2 check-flat check-flush check-floorplan \
	check-antenna-strict check-scan-inputs

# Three corners, one session each, on both levels' final netlists and SPEF.
check-stagger:
	@mkdir -p $(CHECKS_BUILD)/stagger
	TOP_NETLIST=$(CHECK_TOP_FINAL).v TOP_SPEF=$(CHECK_TOP_FINAL).spef \
		LANE_NETLIST=$(CHECK_LANE_FINAL).v LANE_SPEF=$(CHECK_LANE_FINAL).spef STAGGER_OUT=$(CHECKS_BUILD)/stagger \
		STAGGER_RTL=$(CHECK_STAGGER_RTL) \
		TMPDIR=/tmp sta -no_init -no_splash -exit scripts/stagger_separation.tcl > $(CHECKS_BUILD)/stagger/report.txt 2>&1; \
		status=$$?; cat $(CHECKS_BUILD)/stagger/report.txt; exit $$status

# The requirement sets the separation at the slow corner, which check-stagger judges. The plan aims at
# every corner; this target reads that verdict from the last stagger report.
check-stagger-aim:
	@verdict=$$(grep -E '^STAGGER AIM (PASS|FAIL)' $(CHECKS_BUILD)/stagger/report.txt 2>/dev/null | tail -1); \
		if [ -z "$$verdict" ]; then echo "STAGGER AIM FAIL: no aim verdict in $(CHECKS_BUILD)/stagger/report.txt"; exit 1; fi; \
		grep -E '^pair (slow|typ|fast): least gap .* judged' $(CHECKS_BUILD)/stagger/report.txt; \
		echo "$$verdict"; case "$$verdict" in "STAGGER AIM PASS"*) exit 0;; *) exit 1;; esac

check-scan-ports:
	@mkdir -p $(CHECKS_BUILD)/scan_ports
	SCAN_DB=$(CHECK_TOP_ODB) SCAN_SPEF=$(CHECK_TOP_SPEF) LANE_VIEWS=$(CHECK_LANE_VIEWS) SCAN_OUT=$(CHECKS_BUILD)/scan_ports \
		$(CHECK_OPENROAD) scripts/scan_port_timing.tcl > $(CHECKS_BUILD)/scan_ports/report.txt 2>&1; \
		status=$$?; cat $(CHECKS_BUILD)/scan_ports/report.txt; exit $$status

# Proof of the SDC's setup exception through the lockup latches outside shift. The check must also reject
# a copy of the lane in which scan_in[0] reaches a flop's D pin.
check-scan-inputs:
	@mkdir -p $(CHECKS_BUILD)/scan_inputs
	openroad -python -no_splash -exit scripts/scan_input_cone.py $(CHECK_LANE_FINAL).odb $(CHECK_TOP_ODB) \
		> $(CHECKS_BUILD)/scan_inputs/report.txt 2>&1; status=$$?; cat $(CHECKS_BUILD)/scan_inputs/report.txt; \
		test $$status -eq 0 || exit 1
	openroad -python -no_splash -exit tests/faults/break_scan_input.py $(CHECK_LANE_FINAL).odb \
		$(CHECKS_BUILD)/scan_inputs/broken.odb > $(CHECKS_BUILD)/scan_inputs/broken.log 2>&1
	@if openroad -python -no_splash -exit scripts/scan_input_cone.py $(CHECKS_BUILD)/scan_inputs/broken.odb $(CHECK_TOP_ODB) \
		>> $(CHECKS_BUILD)/scan_inputs/broken.log 2>&1; then echo "SCAN INPUTS FAIL: the check passed a lane whose scan_in reaches a D pin"; exit 1; fi
	@grep -q "reaches .*/D (sg13g2_sdfrbp_1)" $(CHECKS_BUILD)/scan_inputs/broken.log \
		|| { echo "SCAN INPUTS FAIL: the broken copy failed for another reason, see $(CHECKS_BUILD)/scan_inputs/broken.log"; exit 1; }
	@echo "SCAN INPUTS PASS: the check also rejects the broken copy"

# The kit's antenna deck, made stricter (scripts/antenna_strict.py), on the top's GDS with the lanes in it:
# it reports a gate inside the lane once, in the lane's cell. Sign-off's antenna check does not see
# what this one adds. About 40 minutes and 4 GB on the top.
CHECK_ANTENNA_GDS ?= $(CHECK_TM2_GDS)
CHECK_ANTENNA_TOP ?= rsmp_top
KIT_ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
check-antenna-strict:
	@mkdir -p $(CHECKS_BUILD)/antenna_strict
	@test -r "$(CHECK_ANTENNA_GDS)" || { echo "ANTENNA STRICT FAIL: no GDS (CHECK_ANTENNA_GDS='$(CHECK_ANTENNA_GDS)')"; exit 1; }
	@rm -f $(CHECKS_BUILD)/antenna_strict/antenna.lyrdb
	python3 scripts/antenna_strict.py deck $(KIT_ANTENNA_DECK) $(CHECKS_BUILD)/antenna_strict/strict.drc
	klayout -b -r $(CHECKS_BUILD)/antenna_strict/strict.drc -rd input=$(abspath $(CHECK_ANTENNA_GDS)) \
		-rd topcell=$(CHECK_ANTENNA_TOP) -rd report=$(abspath $(CHECKS_BUILD)/antenna_strict/antenna.lyrdb) -rd threads=2 \
		> $(CHECKS_BUILD)/antenna_strict/klayout.log 2>&1 \
		|| { tail -5 $(CHECKS_BUILD)/antenna_strict/klayout.log; echo "ANTENNA STRICT FAIL: the deck stopped"; exit 1; }
	@python3 scripts/antenna_strict.py report $(CHECKS_BUILD)/antenna_strict/antenna.lyrdb > $(CHECKS_BUILD)/antenna_strict/report.txt; \
		status=$$?; cat $(CHECKS_BUILD)/antenna_strict/report.txt; exit $$status

# XCHECK_NETLIST="top.v lane.v" runs the same bench on netlists with the kit's models.
check-xreset:
	XCHECK_OUT=$(CHECKS_BUILD)/xcheck NETLIST="$(XCHECK_NETLIST)" scripts/xcheck_reset.sh

# A GDS is read when CHECK_TM2_GDS names one. Otherwise the top's database is written as DEF.
check-tm2:
	@mkdir -p $(CHECKS_BUILD)/tm2
	@if [ -n "$(CHECK_TM2_GDS)" ]; then \
		echo "$(CHECK_TM2_GDS)" > $(CHECKS_BUILD)/tm2/layout.txt; \
	else \
		test -r $(CHECK_TOP_ODB) || { echo "TM2 FAIL: missing $(CHECK_TOP_ODB)"; exit 1; }; \
		echo 'read_db $(CHECK_TOP_ODB); write_def $(CHECKS_BUILD)/tm2/top.def' > $(CHECKS_BUILD)/tm2/write_def.tcl; \
		$(CHECK_OPENROAD) $(CHECKS_BUILD)/tm2/write_def.tcl > $(CHECKS_BUILD)/tm2/write_def.log 2>&1 \
			|| { cat $(CHECKS_BUILD)/tm2/write_def.log; echo "TM2 FAIL: cannot write the DEF"; exit 1; }; \
		echo "$(CHECKS_BUILD)/tm2/top.def" > $(CHECKS_BUILD)/tm2/layout.txt; \
	fi
	$(PYTHON_EXE) scripts/tm2_spacing.py $$(cat $(CHECKS_BUILD)/tm2/layout.txt) --report $(CHECKS_BUILD)/tm2/violations.txt

# FINAL NETLISTS
# Flat timing, the stagger check and the scan flush read both levels' final netlists, and the first two their SPEF.
CHECK_TOP_FINAL ?= $(TOP_BUILD)/final
CHECK_LANE_FINAL ?= $(LANE_BUILD)/final
CHECK_STAGGER_RTL ?= rtl
FLAT_JOBS ?= 3

# Six sessions (three modes at two corners), FLAT_JOBS at a time.
check-flat:
	@mkdir -p $(CHECKS_BUILD)/flat
	TOP_NETLIST=$(CHECK_TOP_FINAL).v TOP_SPEF=$(CHECK_TOP_FINAL).spef \
		LANE_NETLIST=$(CHECK_LANE_FINAL).v LANE_SPEF=$(CHECK_LANE_FINAL).spef \
		FLAT_OUT=$(CHECKS_BUILD)/flat FLAT_JOBS=$(FLAT_JOBS) \
		sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat/report.txt 2>&1; \
		status=$$?; cat $(CHECKS_BUILD)/flat/report.txt; exit $$status

check-flush:
	TOP_NETLIST=$(CHECK_TOP_FINAL).v LANE_NETLIST=$(CHECK_LANE_FINAL).v \
		TOP_CHAIN_LIST=$(TOP_BUILD)/chains.txt LANE_CHAIN_LIST=$(LANE_BUILD)/chains.txt \
		FLUSH_OUT=$(CHECKS_BUILD)/flush scripts/scan_flush.sh

# Floorplan and scan rules of both levels on their placed databases.
check-floorplan:
	@mkdir -p $(CHECKS_BUILD)/floorplan
	openroad -python -no_splash scripts/check_floorplan.py lane $(LANE_BUILD)/place.odb > $(CHECKS_BUILD)/floorplan/lane.txt 2>&1; \
		lane=$$?; cat $(CHECKS_BUILD)/floorplan/lane.txt; \
		openroad -python -no_splash scripts/check_floorplan.py top $(TOP_BUILD)/place.odb > $(CHECKS_BUILD)/floorplan/top.txt 2>&1; \
		top=$$?; cat $(CHECKS_BUILD)/floorplan/top.txt; \
		if [ $$lane -eq 0 ] && [ $$top -eq 0 ]; then echo "FLOORPLAN PASS: lane and top"; \
		else echo "FLOORPLAN FAIL: lane exit $$lane, top exit $$top"; exit 1; fi
