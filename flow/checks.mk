# The project's own checks beside sign-off, included from the Makefile
# Each reads what the flow and sign-off have written, and fails when an input
# is missing. own-checks runs them all, own-checks-bad shows each one failing
# on its bad input from tests/cases.
CHECKS := build/checks
CHECK_VIEWS := $(CHECKS)/views
CHECK_THREADS := 2
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

.PHONY: own-checks own-checks-bad flat-timing clock-report scan-sim xsim check-targets check-floorplan \
        limit-margins spare-map bad-flat-timing bad-clock-report bad-scan-sim bad-xsim bad-check-targets \
        bad-check-floorplan bad-limit-margins bad-spare-map spare-change

# Newest database of a level: routed, with its clock tree, or placed
newest_db = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
TILE_DB := $(call newest_db,$(TILE_RESULTS))
TOP_DB := $(or $(call newest_db,$(TOP_ECO_RESULTS)),$(call newest_db,$(TOP_RESULTS)))

# Sign-off run, RTL and scan chain description of the top
# The released top's chain description is not compared with its netlist.
CHECK_TOP_RUN := fts_top
XSIM_DESIGN := design.json
SCAN_CHAINS :=

# Netlists and parasitics of the newest databases, which the checks read
# where sign-off has not written its own. Each export has a record of its
# script and database, like a flow stage.
CHECK_VIEW_FILES := $(if $(TILE_DB),$(CHECK_VIEWS)/fts_tile.stamp) $(if $(TOP_DB),$(CHECK_VIEWS)/fts_top.stamp)
CHECK_DB_fts_tile := $(TILE_DB)
CHECK_DB_fts_top := $(TOP_DB)

$(CHECK_VIEWS)/%.hash: FORCE
	+@scripts/content_stamp.py $@ --stamp $(@:.hash=.stamp) --settings '$(CHECK_DB_$*)' scripts/flat_timing_export.tcl

$(CHECK_VIEWS)/%.stamp: $(CHECK_VIEWS)/%.hash
	mkdir -p $(CHECK_VIEWS)/$*
	FLAT_DB=$(CHECK_DB_$*) FLAT_OUT=$(CHECK_VIEWS)/$* openroad -no_splash -exit -threads $(CHECK_THREADS) \
	  scripts/flat_timing_export.tcl > $(CHECK_VIEWS)/$*.log 2>&1 || { tail -5 $(CHECK_VIEWS)/$*.log; exit 1; }
	tail -1 $(CHECK_VIEWS)/$*.log
	cp $(@:.stamp=.hash) $@

$(CHECK_VIEWS)/fts_tile.stamp: $(TILE_DB)
$(CHECK_VIEWS)/fts_top.stamp: $(TOP_DB)

# One sta session for each mode and corner
# $(call flat_sessions,SCRIPT,FOLDER,VERDICT)
define flat_sessions
	mkdir -p $(2)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(2)/$${mode}_$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_RUN=$(CHECK_TOP_RUN) FLAT_VIEWS=$(CHECK_VIEWS) FLAT_OUT=$(2) \
	      sta -no_splash -exit -threads $(CHECK_THREADS) $(1) > $$log 2>&1 || status=1; \
	    grep -v -E '^(Warning|Info|\[)' $$log | grep -E '^(flat timing|clock |  |setup|hold|hop|recovery|removal|[0-9]+ |Error|$(3))' || true; \
	    grep -q '^$(3) PASS' $$log || status=1; \
	  done; \
	done; \
	exit $$status
endef

flat-timing: $(CHECK_VIEW_FILES)
	$(call flat_sessions,scripts/flat_timing.tcl,$(CHECKS)/flat_timing,FLAT TIMING)

clock-report: $(CHECK_VIEW_FILES)
	$(call flat_sessions,scripts/clock_report.tcl,$(CHECKS)/clock_report,CLOCK REPORT)

scan-sim: $(CHECK_VIEW_FILES)
	python3 scripts/scan_sim.py --views $(CHECK_VIEWS) --top-run $(CHECK_TOP_RUN) --out $(CHECKS)/scan_sim $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS))

xsim:
	python3 scripts/xsim.py --design $(XSIM_DESIGN) --out $(CHECKS)/xsim

# Margins to the slew and load limits, on sign-off's netlist and extraction
# of each level, one session a level, mode and corner. Each fails when a pin
# lies within MARGIN_PERCENT of its limit.
MARGIN_PERCENT := 5
MARGIN_CORNERS := slow typ fast

limit-margins:
	mkdir -p $(CHECKS)/limit_margins
	@status=0; \
	for run in "fts_tile fts_tile" "fts_top $(CHECK_TOP_RUN)"; do \
	  set -- $$run; level=$$1; \
	  for mode in $(FLAT_MODES); do \
	    for corner in $(MARGIN_CORNERS); do \
	      log=$(CHECKS)/limit_margins/$${level}_$${mode}_$$corner.log; \
	      MARGIN_LEVEL=$$level MARGIN_RUN=$$2 MARGIN_MODE=$$mode MARGIN_CORNER=$$corner MARGIN_PERCENT=$(MARGIN_PERCENT) \
	        MARGIN_TILE_VIEWS=$(TILE_RESULTS) MARGIN_OUT=$(CHECKS)/limit_margins \
	        sta -no_splash -exit -threads $(CHECK_THREADS) scripts/limit_margins.tcl > $$log 2>&1 || status=1; \
	      grep -E '^(slew|capacitance|  within|Error|LIMIT MARGINS)' $$log || true; \
	      grep -q '^LIMIT MARGINS PASS' $$log || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status

# The hop comes from the flat timing logs, so flat-timing runs first.
check-targets:
	python3 scripts/check_targets.py --tile-db "$(TILE_DB)" --top-db "$(TOP_DB)" --top-gds $(dir $(TOP_DB))6_final.gds \
	  --flat-timing $(CHECKS)/flat_timing --signoff-report build/signoff/$(CHECK_TOP_RUN)/report.json

# Both levels' newest databases, as they stand: nothing is built here.
check-floorplan:
	@status=0; \
	for level in "fts_tile $(TILE_CONFIG) $(TILE_DB)" "fts_top $(TOP_CONFIG) $(TOP_DB)"; do \
	  set -- $$level; \
	  if [ -z "$$3" ]; then echo "FAIL  $$1: no placed database"; status=1; continue; fi; \
	  echo "$$1: $$3"; \
	  scripts/check_floorplan.py $$2 $$3 2>&1 | grep -v ORD-0039 || status=1; \
	done; \
	exit $$status

# Spare-cell maps of both levels' newest databases, which fail on a group
# whose content differs from the table
spare-map:
	mkdir -p $(CHECKS)/spare_map
	@status=0; \
	for level in "fts_tile $(TILE_DB)" "fts_top $(TOP_DB)"; do \
	  set -- $$level; \
	  if [ -z "$$2" ]; then echo "SPARE MAP FAIL $$1: no database"; status=1; continue; fi; \
	  scripts/spare_map.py $$2 $(CHECKS)/spare_map/$$1.txt 2>&1 | grep -v ORD-0039 || status=1; \
	done; \
	exit $$status

# The write-one-to-clear change of the STATUS flags, worked through the spare
# cells of the newest top database. It is a plan for a later metal change,
# not a check, so own-checks leaves it out.
spare-change:
	@if [ -z "$(TOP_DB)" ]; then echo "SPARE CHANGE FAIL no top database"; exit 1; fi
	mkdir -p $(CHECKS)
	SPARE_ODB=$(TOP_DB) SPARE_REPORT=$(CHECKS)/spare_change.rst openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit \
	  scripts/spare_change.tcl > $(CHECKS)/spare_change.log 2>&1 || { tail -5 $(CHECKS)/spare_change.log; echo "SPARE CHANGE FAIL"; exit 1; }
	grep '^spare change' $(CHECKS)/spare_change.log

own-checks:
	@failed=""; \
	for check in xsim scan-sim flat-timing clock-report limit-margins check-targets check-floorplan spare-map; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Bad inputs
# Each check must fail on its own bad input, and for the fault planted there.
# $(call expect_failure,NAME,EXPECTED,COMMAND)
define expect_failure
	mkdir -p $(CHECKS)/bad
	@if $(3) > $(CHECKS)/bad/$(1).log 2>&1; then \
	  tail -5 $(CHECKS)/bad/$(1).log; echo "$(1): passed its bad input"; exit 1; \
	elif grep -q -- '$(2)' $(CHECKS)/bad/$(1).log; then \
	  grep -m4 -- '$(2)' $(CHECKS)/bad/$(1).log; echo "$(1): failed on its bad input"; \
	else \
	  tail -5 $(CHECKS)/bad/$(1).log; echo "$(1): failed, but not on the fault in its bad input"; exit 1; \
	fi
endef

# The second bad input leaves scan_out[5] undriven in the RTL. Verilator, which
# runs the sign-off bench, reads the floating port as 0, and the scan stitch
# drives the port in every netlist, so only this four-state run shows it.
bad-xsim:
	$(call expect_failure,xsim,XSIM FAIL dac,python3 scripts/xsim.py --out $(CHECKS)/bad/xsim --patch tests/cases/xsim_bad/accumulator_reset.patch)
	$(call expect_failure,xsim_scan_out,XSIM FAIL scan_out\[5\] = X,python3 scripts/xsim.py --out $(CHECKS)/bad/xsim_scan_out --patch tests/cases/xsim_bad/scan_out_undriven.patch)

bad-scan-sim: $(CHECK_VIEW_FILES)
	$(call expect_failure,scan_sim,SCAN FAIL chain 0,python3 scripts/scan_sim.py --views $(CHECK_VIEWS) --out $(CHECKS)/bad/scan_sim --edit-tile tests/cases/scan_sim_bad/tile_chain.sed)

bad-flat-timing: $(CHECK_VIEW_FILES)
	$(call expect_failure,flat_timing,setup: wns,env FLAT_SDC=tests/cases/flat_timing_bad/func.sdc FLAT_VIEWS=$(CHECK_VIEWS) FLAT_OUT=$(CHECKS)/bad sta -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl)

bad-clock-report: $(CHECK_VIEW_FILES)
	$(call expect_failure,clock_report,clock slew over,env FLAT_SDC=tests/cases/clock_report_bad/func.sdc FLAT_VIEWS=$(CHECK_VIEWS) FLAT_OUT=$(CHECKS)/bad sta -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_report.tcl)
	$(call expect_failure,clock_report_spread,top registers spread,env FLAT_SDC=tests/cases/clock_report_spread_bad/func.sdc FLAT_VIEWS=$(CHECK_VIEWS) FLAT_OUT=$(CHECKS)/bad sta -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_report.tcl)

bad-check-targets:
	mkdir -p $(CHECKS)/bad
	$(PYTHON_EXE) tests/cases/check_targets_bad/top_metal2.py $(CHECKS)/bad/top_metal2.gds
	$(call expect_failure,check_targets,FAIL  TopMetal2 spacing,python3 scripts/check_targets.py --tile-db "$(TILE_DB)" --top-db "$(TOP_DB)" --top-gds $(CHECKS)/bad/top_metal2.gds --flat-timing $(CHECKS)/flat_timing)

bad-limit-margins:
	$(call expect_failure,limit_margins,capacitance: 1 pins within,env MARGIN_LEVEL=fts_tile MARGIN_MODE=func MARGIN_CORNER=slow MARGIN_PERCENT=$(MARGIN_PERCENT) MARGIN_SDC=tests/cases/limit_margins_bad/func.sdc MARGIN_TILE_VIEWS=$(TILE_RESULTS) MARGIN_OUT=$(CHECKS)/bad/limit_margins sta -no_splash -exit -threads $(CHECK_THREADS) scripts/limit_margins.tcl)

# Each level's newest database also loses the spare group that reaches the
# most logic cells on its own.
SPARES_BAD := tests/cases/check_floorplan_spares_bad/group_removed.py

bad-check-floorplan:
	$(call expect_failure,check_floorplan_tile,FAIL  layers,scripts/check_floorplan.py tests/cases/check_floorplan_bad/config.mk $(TILE_DB))
	$(call expect_failure,check_floorplan_top,FAIL  layers,scripts/check_floorplan.py tests/cases/check_floorplan_top_bad/config.mk $(TOP_DB))
	$(SPARES_BAD) $(TILE_DB) $(CHECKS)/bad/fts_tile_group_removed.odb 2>&1 | grep -v ORD-0039
	$(call expect_failure,check_floorplan_tile_spares,FAIL  spare coverage,scripts/check_floorplan.py $(TILE_CONFIG) $(CHECKS)/bad/fts_tile_group_removed.odb)
	$(SPARES_BAD) $(TOP_DB) $(CHECKS)/bad/fts_top_group_removed.odb 2>&1 | grep -v ORD-0039
	$(call expect_failure,check_floorplan_top_spares,FAIL  spare coverage,scripts/check_floorplan.py $(TOP_CONFIG) $(CHECKS)/bad/fts_top_group_removed.odb)

bad-spare-map:
	mkdir -p $(CHECKS)/bad
	SPARE_DB=$(TILE_DB) SPARE_BAD_DB=$(CHECKS)/bad/spare_map.odb openroad -no_splash -no_init -exit \
	  tests/cases/spare_map_bad/missing_inverter.tcl > $(CHECKS)/bad/spare_map_edit.log 2>&1
	$(call expect_failure,spare_map,SPARE MAP FAIL group 00: inv_1 2,scripts/spare_map.py $(CHECKS)/bad/spare_map.odb $(CHECKS)/bad/spare_map.txt)

own-checks-bad:
	@failed=""; \
	for check in xsim scan-sim flat-timing clock-report limit-margins check-targets check-floorplan spare-map; do \
	  echo "== bad $$check"; \
	  $(MAKE) --no-print-directory bad-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks that did not fail as they must:$$failed"; exit 1; fi; \
	echo "every check failed on its bad input"
