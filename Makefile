# Graffias-FTS implementation
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM := ihp-sg13g2

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

# Scan chain descriptions and spare-cell maps as built, beside the committed
# ones in views/
SCAN_BUILT := build/scan
SPARE_MAPS := build/spares

# ORFS runs from the project's root, so every path in a design's config.mk
# and hook scripts is relative to it.
# It runs one step at a time, also under make -j.
ORFS = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile

# Stage stamps
# Each flow stage has a record of its inputs' content (STAGE.hash), which
# scripts/content_stamp.py writes on every run of make, and a stamp
# (STAGE.stamp), which is the record as the stage last ran. The record is
# dated after the stamp only while the two differ, so a stage runs again when
# its inputs change in content or the stage before it ran, and never for file
# dates alone. ORFS is called through its do- targets, which skip its own
# date checks, and a stage first removes its own results and those of every
# later stage.
.PHONY: FORCE
FORCE:

# A variable given on make's command line reaches ORFS too, so it is part of
# every record, except the project's own that only choose what runs. Flags
# after the first in SIGNOFF_FLAGS stand as words of their own in
# MAKEOVERRIDES, so words that begin with -- are left out too. The record
# also names the ORFS install and the kit.
FLOW_RECORD := FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
               $(sort $(filter-out $(addsuffix =%,TILE_PLACED CI_CORES CI_OUT SIGNOFF_FLAGS \
                 CHECKS TOP_DB CHECK_TOP_RUN XSIM_DESIGN SCAN_CHAINS) --%,$(MAKEOVERRIDES)))

# Value of a variable in an ORFS design configuration
config_value = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(1) --eval 'value: ; @echo $$($(2))' value)

# fts_tile
TILE_CONFIG := flow/fts_tile/config.mk
TILE_WORK := build/fts_tile
TILE_RESULTS := $(TILE_WORK)/results/$(PLATFORM)/fts_tile/base
TILE_LOGS := $(TILE_WORK)/logs/$(PLATFORM)/fts_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/$(PLATFORM)/fts_tile/base
TILE_FLOW_ARGS := DESIGN_CONFIG=$(TILE_CONFIG)
TILE_FLOW = $(ORFS) $(TILE_FLOW_ARGS)
include flow/lef_antenna.mk

.PHONY: synth-tile floorplan-tile gpl-tile place-tile abstract-tile early-tile \
        check-floorplan-tile cts-tile route-tile final-tile views-tile signoff-tile \
        clean

# Inputs of each stage
# Settings that every session reads count for synthesis, so a change there
# starts the tile again from the beginning.
TILE_INPUTS_synth := $(TILE_CONFIG) flow/fts_tile/setup.tcl flow/fts_tile/func.sdc \
                     $(call config_value,$(TILE_CONFIG),VERILOG_FILES) \
                     $(addprefix flow/lib/,pins.tcl scan.tcl fanout.tcl checks.tcl pdn.tcl)
TILE_INPUTS_floorplan := flow/fts_tile/floorplan.tcl flow/fts_tile/pdn.tcl \
                         flow/lib/tracks.tcl flow/lib/scan_replace.tcl
TILE_INPUTS_gpl := flow/lib/post_global_place.tcl flow/lib/spares.tcl
TILE_INPUTS_place := flow/lib/place_repair.tcl flow/lib/check_design.tcl
TILE_INPUTS_cts := flow/fts_tile/clock.mk flow/fts_tile/clock.tcl
TILE_INPUTS_route := flow/fts_tile/route.mk flow/fts_tile/route.tcl
TILE_INPUTS_final := scripts/gds_dates.py
TILE_INPUTS_views := flow/lib/views.tcl flow/fts_tile/func.sdc scripts/lef_antenna.py
TILE_SETTINGS_views = $(TILE_VIEW_CORNERS)

$(TILE_WORK)/%.hash: FORCE
	+@scripts/content_stamp.py $@ --stamp $(@:.hash=.stamp) \
	  --settings '$(FLOW_RECORD) $(TILE_FLOW_ARGS) $(TILE_SETTINGS_$*)' $(TILE_INPUTS_$*)

# Results of a stage and every later one, by their ORFS step numbers, with
# the views and the stamps that they stand for
# $(call clear_tile,STEP FILES,LATER STAGES)
clear_tile = rm -f $(foreach folder,$(TILE_RESULTS) $(TILE_LOGS) $(TILE_REPORTS),$(addprefix $(folder)/,$(1))) \
               $(TILE_RESULTS)/fts_tile*.lef $(TILE_RESULTS)/fts_tile_*.lib $(TILE_RESULTS)/6_9_* \
               $(foreach stage,$(2) views,$(TILE_WORK)/$(stage).stamp)

# Flow stages
$(TILE_WORK)/synth.stamp: $(TILE_WORK)/synth.hash
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects
	$(call clear_tile,,floorplan gpl place cts route final)
	$(TILE_FLOW) synth
	cp $(@:.stamp=.hash) $@

# A constraint that matches nothing stops the flow here, where the SDC is
# first read.
$(TILE_WORK)/floorplan.stamp: $(TILE_WORK)/synth.stamp $(TILE_WORK)/floorplan.hash
	$(call clear_tile,[2-6]_*,gpl place cts route final)
	$(TILE_FLOW) do-floorplan
	! grep -H 'STA-[0-9]*\] .* not found' $(TILE_LOGS)/2_1_floorplan.log
	cp $(@:.stamp=.hash) $@

$(TILE_WORK)/gpl.stamp: $(TILE_WORK)/floorplan.stamp $(TILE_WORK)/gpl.hash
	$(call clear_tile,[3-6]_*,place cts route final)
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(@:.stamp=.hash) $@

$(TILE_WORK)/place.stamp: $(TILE_WORK)/gpl.stamp $(TILE_WORK)/place.hash
	$(call clear_tile,3_[4-9]_* 3_place.* [4-6]_*,cts route final)
	$(TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(@:.stamp=.hash) $@

$(TILE_WORK)/cts.stamp: $(TILE_WORK)/place.stamp $(TILE_WORK)/cts.hash
	$(call clear_tile,[4-6]_*,route final)
	$(TILE_FLOW) do-cts
	cp $(@:.stamp=.hash) $@

$(TILE_WORK)/route.stamp: $(TILE_WORK)/cts.stamp $(TILE_WORK)/route.hash
	$(call clear_tile,[56]_* route.guide updated_clks.sdc,final)
	$(TILE_FLOW) do-route
	cp $(@:.stamp=.hash) $@

# The GDS writer dates the library and each structure with the time of the
# run; scripts/gds_dates.py gives them one fixed date, so that a rebuild of the
# same layout gives the same file.
$(TILE_WORK)/final.stamp: $(TILE_WORK)/route.stamp $(TILE_WORK)/final.hash
	$(call clear_tile,6_*)
	$(TILE_FLOW) do-finish do-gds
	scripts/gds_dates.py $(TILE_RESULTS)/6_1_merged.gds $(TILE_RESULTS)/6_final.gds
	cp $(@:.stamp=.hash) $@

synth-tile: $(TILE_WORK)/synth.stamp
floorplan-tile: $(TILE_WORK)/floorplan.stamp
gpl-tile: $(TILE_WORK)/gpl.stamp
place-tile: $(TILE_WORK)/place.stamp

# Views of the placed tile for the top until the routed ones exist. Each
# corner is written in a session of its own, because with several corners
# loaded the fast view gets the slow clock-to-output. The views' SDC has no
# driving cell, which write_timing_model would add into every arc, and no
# output load, which it would leave in the clock-to-output tables under the
# top's own load. The abstract gets the antenna areas behind its pins. The
# views take the place of the routed ones, whose stamp goes with them.
abstract-tile: place-tile
	rm -f $(TILE_WORK)/views.stamp
	sed -e '/^set_driving_cell/d' -e '/^set_load/d' $(TILE_RESULTS)/3_place.sdc > $(TILE_RESULTS)/3_9_views.sdc
	cp $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_9_views.odb
	$(TILE_FLOW) ABSTRACT_SOURCE=3_9_views CORNERS=slow do-generate_abstract
	$(TILE_FLOW) ABSTRACT_SOURCE=3_9_views CORNERS=fast do-generate_abstract
	$(TILE_FLOW) ABSTRACT_SOURCE=3_9_views CORNERS=typ do-generate_abstract
	$(LEF_ANTENNA) $(TILE_RESULTS)/3_9_views.odb $(TILE_RESULTS)/fts_tile.lef $(TILE_ANTENNA_LEF) \
	  --table $(TILE_ANTENNA_LEF:.lef=.tsv)

# Both checks judge the placed tile. CI stops at global placement and names
# that database instead (TILE_PLACED=$(TILE_RESULTS)/3_3_place_gp.odb).
TILE_PLACED ?= $(TILE_RESULTS)/3_place.odb
TILE_PLACE_STEP = $(if $(filter %/3_3_place_gp.odb,$(TILE_PLACED)),gpl-tile,place-tile)

early-tile: $(TILE_PLACE_STEP)
	signoff run signoff/fts_tile.toml --early $(TILE_PLACED)

check-floorplan-tile: $(TILE_PLACE_STEP)
	scripts/check_floorplan.py $(TILE_CONFIG) $(TILE_PLACED)

# Clock tree, routing and the final database with its GDS
cts-tile: $(TILE_WORK)/cts.stamp
route-tile: $(TILE_WORK)/route.stamp
final-tile: $(TILE_WORK)/final.stamp

# Views of the routed tile for the top, in place of the placed ones. Each
# corner is written in a session of its own, from the flow's SDC without the
# driving cell and the output load and with the corner's own extracted
# parasitics, and the abstract gets the antenna areas behind its pins.
TILE_VIEW_CORNERS := slow typ fast

$(TILE_WORK)/views.stamp: $(TILE_WORK)/final.stamp $(TILE_WORK)/views.hash
	sed -e '/^set_driving_cell/d' -e '/^set_load/d' flow/fts_tile/func.sdc > $(TILE_RESULTS)/6_9_views.sdc
	for corner in $(TILE_VIEW_CORNERS); do \
	  $(TILE_FLOW) CORNERS=$$corner RUN_SCRIPT=flow/lib/views.tcl \
	    RUN_LOG_NAME_STEM=6_9_views_$$corner run || exit 1; \
	done
	$(tile_antenna_lef)
	cp $(@:.stamp=.hash) $@

views-tile: $(TILE_WORK)/views.stamp

# The views come first: the top's sign-off accepts the tile only as it was
# signed off, views included.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
signoff-tile: views-tile $(SCAN_BUILT)/fts_tile_scan_chains.txt $(SPARE_MAPS)/fts_tile_spares.txt bench-cases
	signoff run signoff/fts_tile.toml -j 8 $(SIGNOFF_FLAGS)

# Scan chain description for chip integration, from the final tile. It is
# built under build/scan, where the sign-off compares it with the committed
# copy in views/, which scan-chains-tile renews.

$(SCAN_BUILT)/fts_tile_scan_chains.txt: $(TILE_WORK)/final.stamp scripts/scan_chains.py
	mkdir -p $(@D)
	scripts/scan_chains.py $(TILE_RESULTS)/6_final.odb $@ scan_in:scan_out:clk

scan-chains-tile: $(SCAN_BUILT)/fts_tile_scan_chains.txt
	cp $< views/fts_tile_scan_chains.txt

# Spare-cell maps for fixes in metal only, from each level's final database
$(SPARE_MAPS)/fts_tile_spares.txt: $(TILE_WORK)/final.stamp scripts/spare_map.py
	mkdir -p $(@D)
	scripts/spare_map.py $(TILE_RESULTS)/6_final.odb $@

CLEAN_DIRS := $(TILE_WORK)

# Cases where the testbench reads them
# The testbench of release 1.2 reads its cases from build/eco/src/tests/cases,
# the copy of the project that release's ECO patched, so every bench run is
# preceded by a copy of tests/cases there.
BENCH_CASES := build/eco/src/tests/cases

.PHONY: bench-cases
bench-cases:
	mkdir -p $(BENCH_CASES)
	rsync -a --delete tests/cases/ $(BENCH_CASES)/

# Checks run on every landing: the function group of both levels beside the
# tile's flow through global placement, the tile's and the top's placement for
# the early sign-off runs, and the floorplan checks.
CI_OUT := build/signoff
CI_CORES ?= 6

.PHONY: ci ci-function ci-flow scan-chains-tile

ci:
	mkdir -p build
	$(MAKE) ci-function > build/ci_function.log 2>&1 & function_job=$$!; \
	$(MAKE) ci-flow; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	cat build/ci_function.log; \
	echo "ci: flow status $$flow_status, function status $$function_status"; \
	test $$flow_status -eq 0 -a $$function_status -eq 0

ci-function: bench-cases
	$(MAKE) --no-print-directory xsim bad-xsim
	signoff run signoff/fts_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ci_top_function
	signoff run signoff/fts_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ci_tile_function

ci-flow:
	$(MAKE) gpl-tile
	$(MAKE) early-tile check-floorplan-tile
	$(MAKE) abstract-tile
	$(MAKE) place-top
	$(MAKE) early-top check-floorplan-top

# Every level from a clean checkout to GDS, its full sign-off run, the
# project's own checks on the final data and the hand-off views. It takes
# hours and runs outside CI. Once the tile and its views are built, the
# tile's sign-off runs beside the top's flow.
.PHONY: signoff signoff-levels
signoff:
	$(MAKE) views-tile
	$(MAKE) -j2 signoff-levels
	$(MAKE) own-checks
	$(MAKE) views check-views

signoff-levels: signoff-tile signoff-top

# fts_top
-include flow/fts_top/top.mk
-include flow/checks.mk
-include flow/views.mk
-include flow/views_check.mk

# Stamps for a build kept from before them
# The build is taken as made from the checkout as it stands: every stage's
# record becomes its stamp, in flow order. Nothing shows that the results
# really came from these inputs, so this is run by hand, once, on a complete
# build, and refused where a stage has a stamp with a record already.
ADOPT_STAGES := $(addprefix $(TILE_WORK)/,synth floorplan gpl place cts route final views) \
                $(addprefix $(TOP_WORK)/,synth floorplan place cts route final eco)

.PHONY: adopt-build
adopt-build: $(addsuffix .hash,$(ADOPT_STAGES))
	test -e $(TILE_RESULTS)/6_9_views.sdc -a -e $(TOP_ECO_RESULTS)/6_final.gds
	for stage in $(ADOPT_STAGES); do \
	  if [ -s $$stage.stamp ]; then echo "$$stage.stamp holds a record already"; exit 1; fi; \
	done
	for stage in $(ADOPT_STAGES); do \
	  cp $$stage.hash $$stage.stamp || exit 1; \
	done

# Scan chain description for chip integration, from the final top. Chains 0
# to 3 pass through the tiles, which the tile's own description stands for.
# The rule reads the top's final results folder from its targets, so it
# comes after them.
TOP_SCAN_CHAINS := $(foreach chain,0 1 2 3 4,'scan_in[$(chain)]:scan_out[$(chain)]:clk') \
                   'scan_in[5]:scan_out[5]:ring_clk'

$(SCAN_BUILT)/fts_top_scan_chains.txt: $(TOP_WORK)/eco.stamp scripts/scan_chains.py $(SCAN_BUILT)/fts_tile_scan_chains.txt
	mkdir -p $(@D)
	scripts/scan_chains.py $(TOP_ECO_RESULTS)/6_final.odb $@ --block fts_tile=$(SCAN_BUILT)/fts_tile_scan_chains.txt $(TOP_SCAN_CHAINS)

.PHONY: scan-chains-top
scan-chains-top: $(SCAN_BUILT)/fts_top_scan_chains.txt
	cp $< views/fts_top_scan_chains.txt

$(SPARE_MAPS)/fts_top_spares.txt: $(TOP_WORK)/eco.stamp scripts/spare_map.py
	mkdir -p $(@D)
	scripts/spare_map.py $(TOP_ECO_RESULTS)/6_final.odb $@

.PHONY: spare-maps spare-maps-views
spare-maps: $(SPARE_MAPS)/fts_tile_spares.txt $(SPARE_MAPS)/fts_top_spares.txt

# The committed maps in views/, which the sign-off compares with the built ones
spare-maps-views: spare-maps
	cp $(SPARE_MAPS)/fts_tile_spares.txt $(SPARE_MAPS)/fts_top_spares.txt views/

# Layout pictures of both routed levels for the run records
runs/fts_tile_route/fts_tile_route.png: $(TILE_RESULTS)/6_final.odb scripts/layout_dump.tcl scripts/layout_picture.py
runs/fts_top_route/fts_top_route.png: $(TOP_ECO_RESULTS)/6_final.odb scripts/layout_dump.tcl scripts/layout_picture.py
# The spare groups are drawn in red.
runs/fts_tile_route/fts_tile_route.png runs/fts_top_route/fts_top_route.png: export NEW_CELLS = spare_*
runs/%.png:
	mkdir -p $(@D) build
	ODB=$< DUMP=build/$(*F).dump openroad -exit -no_init -no_splash scripts/layout_dump.tcl > build/$(*F).dump.log 2>&1
	python3 scripts/layout_picture.py build/$(*F).dump $@ 900

# A small copy of the top's picture for the README
runs/fts_top_route/fts_top_small.png: runs/fts_top_route/fts_top_route.png
	python3 scripts/layout_picture.py build/fts_top_route.dump $@ 360

# The flow's own final pictures: routing and the global router's congestion
ROUTE_PICTURES := final_routing final_congestion
runs/fts_tile_route/final_%.png: $(TILE_WORK)/reports/$(PLATFORM)/fts_tile/base/final_%.webp.png
	cp $< $@
runs/fts_top_route/final_%.png: $(TOP_WORK)/reports/$(PLATFORM)/fts_top/eco/final_%.webp.png
	cp $< $@

# Power by part, from each level's sign-off run: its final database,
# extraction, activity and the macro views that its power run read, at the
# power corner. The top counts each tile at the tile's own sign-off figure, as
# the sign-off does. power-record copies the tables into runs/power.
POWER_TABLES := build/power
POWER_TYP_LIB := $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
power_tile_mw = $(shell python3 -c "import json; print(json.load(open('build/signoff/fts_tile/report.json'))['checks']['power']['figures']['power_mw']['value'])")

.PHONY: power-tables power-record
power-tables: $(POWER_TABLES)/fts_tile/parts.tsv $(POWER_TABLES)/fts_top/parts.tsv

$(POWER_TABLES)/%/parts.tsv: build/signoff/%/report.json scripts/power_table.tcl
	mkdir -p $(@D)
	POWER_ODB=build/signoff/$*/layout/final.odb POWER_ACTIVITY=build/signoff/$*/activity/activity.tcl \
	  POWER_SPEF=build/signoff/$*/parasitics/typ_1p20V_25C.spef POWER_PORTS=build/signoff/$*/power/ports.sdc \
	  POWER_LIBS="$(POWER_TYP_LIB) $$(ls build/signoff/$*/power/macro*.lib)" POWER_OUT=$(@D) POWER_LABEL='the sign-off run of $*' \
	  $(if $(filter fts_top,$*),POWER_MACRO_MW='fts_tile $(power_tile_mw)') \
	  openroad -no_splash -no_init -exit -threads 1 scripts/power_table.tcl > $(@D)/power_table.log 2>&1 \
	  || { tail -5 $(@D)/power_table.log; exit 1; }
	tail -1 $(@D)/power_table.log

power-record: power-tables
	mkdir -p runs/power
	for level in fts_tile fts_top; do \
	  for table in parts groups gates; do cp $(POWER_TABLES)/$$level/$$table.tsv runs/power/$${level}_$$table.tsv; done; \
	done

.PHONY: pictures
pictures: runs/fts_tile_route/fts_tile_route.png runs/fts_top_route/fts_top_route.png runs/fts_top_route/fts_top_small.png \
          $(foreach picture,$(ROUTE_PICTURES),runs/fts_tile_route/$(picture).png runs/fts_top_route/$(picture).png)

clean:
	rm -rf $(CLEAN_DIRS)
