# Graffias-FTS implementation
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM := ihp-sg13g2

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

# ORFS runs from the project's root, so every path in a design's config.mk
# and hook scripts is relative to it.
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile

# fts_tile
TILE_CONFIG := flow/fts_tile/config.mk
TILE_WORK := build/fts_tile
TILE_RESULTS := $(TILE_WORK)/results/$(PLATFORM)/fts_tile/base
TILE_LOGS := $(TILE_WORK)/logs/$(PLATFORM)/fts_tile/base
TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG)

.PHONY: synth-tile floorplan-tile gpl-tile place-tile abstract-tile early-tile \
        check-floorplan-tile cts-tile route-tile final-tile views-tile signoff-tile \
        clean

# ORFS follows the RTL and the SDC but not the design's own settings and
# hooks. A change to the settings of one stage starts the tile again from
# that stage, and one to the settings that every session reads starts it
# again from synthesis.
TILE_SETTINGS := $(TILE_CONFIG) flow/fts_tile/setup.tcl flow/fts_tile/floorplan.tcl \
                 flow/fts_tile/pdn.tcl \
                 $(addprefix flow/lib/,checks.tcl fanout.tcl pdn.tcl pins.tcl scan.tcl \
                   scan_replace.tcl tracks.tcl post_global_place.tcl place_repair.tcl \
                   check_design.tcl)
TILE_CLOCK_SETTINGS := flow/fts_tile/clock.mk flow/fts_tile/clock.tcl
TILE_ROUTE_SETTINGS := flow/fts_tile/route.mk flow/fts_tile/route.tcl

$(TILE_WORK)/settings.stamp: $(TILE_SETTINGS)
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects
	mkdir -p $(TILE_WORK)
	touch $@

$(TILE_WORK)/clock.stamp: $(TILE_WORK)/settings.stamp $(TILE_CLOCK_SETTINGS)
	rm -f $(TILE_RESULTS)/[456]_* $(TILE_LOGS)/[456]_*
	touch $@

$(TILE_WORK)/route.stamp: $(TILE_WORK)/clock.stamp $(TILE_ROUTE_SETTINGS)
	rm -f $(TILE_RESULTS)/[56]_* $(TILE_LOGS)/[56]_*
	touch $@

synth-tile: $(TILE_WORK)/settings.stamp
	$(TILE_FLOW) synth

# A constraint that matches nothing stops the flow here, where the SDC is
# first read.
floorplan-tile: synth-tile
	$(TILE_FLOW) floorplan
	! grep -H 'STA-[0-9]*\] .* not found' $(TILE_LOGS)/2_1_floorplan.log

gpl-tile: floorplan-tile
	$(TILE_FLOW) $(TILE_RESULTS)/3_3_place_gp.odb

place-tile: gpl-tile
	$(TILE_FLOW) place

# Views of the placed tile for the top until the routed ones exist. Each
# corner is written in a session of its own, because with several corners
# loaded the fast view gets the slow clock-to-output. The views' SDC has no
# driving cell, which write_timing_model would add into every arc.
abstract-tile: place-tile
	sed '/^set_driving_cell/d' $(TILE_RESULTS)/3_place.sdc > $(TILE_RESULTS)/3_9_views.sdc
	cp $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_9_views.odb
	$(TILE_FLOW) ABSTRACT_SOURCE=3_9_views CORNERS=slow do-generate_abstract
	$(TILE_FLOW) ABSTRACT_SOURCE=3_9_views CORNERS=fast do-generate_abstract
	$(TILE_FLOW) ABSTRACT_SOURCE=3_9_views CORNERS=typ do-generate_abstract

# Both checks judge the placed tile. CI stops at global placement and names
# that database instead (TILE_PLACED=$(TILE_RESULTS)/3_3_place_gp.odb).
TILE_PLACED ?= $(TILE_RESULTS)/3_place.odb
TILE_PLACE_STEP = $(if $(filter %/3_3_place_gp.odb,$(TILE_PLACED)),gpl-tile,place-tile)

early-tile: $(TILE_PLACE_STEP)
	signoff run signoff/fts_tile.toml --early $(TILE_PLACED)

check-floorplan-tile: $(TILE_PLACE_STEP)
	scripts/check_floorplan.py $(TILE_CONFIG) $(TILE_PLACED)

# Clock tree, routing and the final database with its GDS. ORFS writes a
# database after every step, so each target starts from the last one.
cts-tile: place-tile $(TILE_WORK)/clock.stamp
	$(TILE_FLOW) cts

route-tile: cts-tile $(TILE_WORK)/route.stamp
	$(TILE_FLOW) route

final-tile: route-tile
	$(TILE_FLOW) finish

# Views of the routed tile for the top, in place of the placed ones. Each
# corner is written in a session of its own, from the flow's SDC without the
# driving cell and with the corner's own extracted parasitics.
TILE_VIEW_CORNERS := slow typ fast

$(TILE_WORK)/views.stamp: $(TILE_WORK)/route.stamp $(wildcard $(TILE_RESULTS)/6_final.odb) flow/lib/views.tcl
	$(MAKE) --no-print-directory final-tile
	sed '/^set_driving_cell/d' flow/fts_tile/func.sdc > $(TILE_RESULTS)/6_9_views.sdc
	for corner in $(TILE_VIEW_CORNERS); do \
	  $(TILE_FLOW) CORNERS=$$corner RUN_SCRIPT=flow/lib/views.tcl \
	    RUN_LOG_NAME_STEM=6_9_views_$$corner run || exit 1; \
	done
	touch $@

views-tile: $(TILE_WORK)/views.stamp

# The views come first: the top's sign-off accepts the tile only as it was
# signed off, views included.
signoff-tile: views-tile
	signoff run signoff/fts_tile.toml -j 8

# Scan chain description for chip integration, from the final tile
views/fts_tile_scan_chains.txt: $(TILE_RESULTS)/6_final.odb scripts/scan_chains.py
	mkdir -p views
	scripts/scan_chains.py $< $@ scan_in:scan_out:clk

scan-chains-tile: views/fts_tile_scan_chains.txt

CLEAN_DIRS := $(TILE_WORK)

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

ci-function:
	signoff run signoff/fts_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ci_top_function
	signoff run signoff/fts_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ci_tile_function

ci-flow:
	$(MAKE) gpl-tile
	$(MAKE) early-tile check-floorplan-tile
	$(MAKE) abstract-tile
	$(MAKE) place-top
	$(MAKE) early-top

# Every level from a clean checkout to GDS, its full sign-off run, and the
# project's own checks on the final data. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	$(MAKE) signoff-tile
	$(MAKE) signoff-top
	$(MAKE) own-checks

# fts_top
-include flow/fts_top/top.mk
-include flow/checks.mk

# Scan chain description for chip integration, from the final top. Chains 0
# to 3 pass through the tiles, which the tile's own description stands for.
# The rule reads the top's final results folder from its targets, so it
# comes after them.
TOP_SCAN_CHAINS := $(foreach chain,0 1 2 3 4,'scan_in[$(chain)]:scan_out[$(chain)]:clk') \
                   'scan_in[5]:scan_out[5]:ring_clk'

views/fts_top_scan_chains.txt: $(TOP_ECO_RESULTS)/6_final.odb scripts/scan_chains.py views/fts_tile_scan_chains.txt
	mkdir -p views
	scripts/scan_chains.py $< $@ --block fts_tile=views/fts_tile_scan_chains.txt $(TOP_SCAN_CHAINS)

.PHONY: scan-chains-top
scan-chains-top: views/fts_top_scan_chains.txt

# Layout pictures of both routed levels for the run records
runs/fts_tile_route/fts_tile_route.png: $(TILE_RESULTS)/6_final.odb scripts/layout_dump.tcl scripts/layout_picture.py
runs/fts_top_route/fts_top_route.png: $(TOP_ECO_RESULTS)/6_final.odb scripts/layout_dump.tcl scripts/layout_picture.py
runs/%.png:
	mkdir -p $(@D) build
	ODB=$< DUMP=build/$(*F).dump openroad -exit -no_init -no_splash scripts/layout_dump.tcl > build/$(*F).dump.log 2>&1
	python3 scripts/layout_picture.py build/$(*F).dump $@ 900

# The flow's own final pictures: routing and the global router's congestion
ROUTE_PICTURES := final_routing final_congestion
runs/fts_tile_route/final_%.png: $(TILE_WORK)/reports/$(PLATFORM)/fts_tile/base/final_%.webp.png
	cp $< $@
runs/fts_top_route/final_%.png: $(TOP_WORK)/reports/$(PLATFORM)/fts_top/eco/final_%.webp.png
	cp $< $@

.PHONY: pictures
pictures: runs/fts_tile_route/fts_tile_route.png runs/fts_top_route/fts_top_route.png \
          $(foreach picture,$(ROUTE_PICTURES),runs/fts_tile_route/$(picture).png runs/fts_top_route/$(picture).png)

clean:
	rm -rf $(CLEAN_DIRS)
