# fts_top targets, included from the project's Makefile
TOP_CONFIG := flow/fts_top/config.mk
TOP_WORK := build/fts_top
TOP_RESULTS := $(TOP_WORK)/results/$(PLATFORM)/fts_top/base
TOP_LOGS := $(TOP_WORK)/logs/$(PLATFORM)/fts_top/base
# Runs repeat exactly only at one thread count, so the top's is fixed here.
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=8
TOP_TILE_VIEWS := $(TILE_RESULTS)/fts_tile.lef $(TILE_RESULTS)/fts_tile_slow.lib $(TILE_RESULTS)/fts_tile_typ.lib $(TILE_RESULTS)/fts_tile_fast.lib

.PHONY: synth-top floorplan-top place-top early-top check-floorplan-top \
        cts-top route-top final-top signoff-top

# The top needs the tile's abstract, which is made once it is missing.
$(TOP_TILE_VIEWS) &:
	$(MAKE) abstract-tile

# ORFS follows the RTL and the SDC but not the design's own settings, hooks
# or the tile's views. A change to the settings of one stage starts the top
# again from that stage, and one to the rest or to the tile's views starts it
# again from synthesis.
TOP_SETTINGS := $(TOP_CONFIG) $(addprefix flow/fts_top/,setup.tcl synth_keep.tcl floorplan.tcl io.tcl pdn.tcl \
                  scan_stitch.tcl port_registers.tcl tracks.tcl) \
                $(addprefix flow/lib/,checks.tcl fanout.tcl pins.tcl scan.tcl scan_replace.tcl \
                  place_repair.tcl check_design.tcl)
TOP_CLOCK_SETTINGS := flow/fts_top/clock.mk flow/fts_top/clock_prepare.tcl flow/fts_top/clock.tcl \
                      flow/fts_top/hold_mend.tcl
TOP_ROUTE_SETTINGS := flow/fts_top/route.mk flow/fts_top/route_setup.tcl flow/fts_top/route.tcl flow/fts_top/route_repair.tcl \
                      flow/fts_top/route_done.tcl flow/fts_top/final.tcl

$(TOP_WORK)/settings.stamp: $(TOP_SETTINGS) $(TOP_TILE_VIEWS)
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	mkdir -p $(TOP_WORK)
	touch $@

$(TOP_WORK)/clock.stamp: $(TOP_WORK)/settings.stamp $(TOP_CLOCK_SETTINGS)
	rm -f $(TOP_RESULTS)/[456]_* $(TOP_LOGS)/[456]_*
	touch $@

$(TOP_WORK)/route.stamp: $(TOP_WORK)/clock.stamp $(TOP_ROUTE_SETTINGS)
	rm -f $(TOP_RESULTS)/[56]_* $(TOP_LOGS)/[56]_*
	touch $@

# Synthesis reads the tile as its ports alone.
$(TOP_WORK)/fts_tile_ports.v: $(TILE_RESULTS)/fts_tile_slow.lib $(TOP_WORK)/settings.stamp
	yosys -q -p 'read_liberty -lib $<; write_verilog -blackboxes $@'

synth-top: $(TOP_WORK)/settings.stamp $(TOP_WORK)/fts_tile_ports.v
	$(TOP_FLOW) synth

# A constraint that matches nothing stops the flow here, where the SDC is
# first read.
floorplan-top: synth-top
	$(TOP_FLOW) floorplan
	! grep -H 'STA-[0-9]*\] .* not found' $(TOP_LOGS)/2_1_floorplan.log

place-top: floorplan-top
	$(TOP_FLOW) place

early-top: place-top
	signoff run signoff/fts_top.toml --early $(TOP_RESULTS)/3_place.odb

check-floorplan-top: place-top
	scripts/check_floorplan.py $(TOP_CONFIG) $(TOP_RESULTS)/3_place.odb

# Clock tree, routing and the final database with its GDS, which holds the
# routed tile's GDS. The routed flow therefore starts from the routed tile's
# views, which views-tile writes over the placed ones. It comes first, so
# that the top is placed again on the new views.
cts-top: $(TILE_WORK)/views.stamp place-top $(TOP_WORK)/clock.stamp
	$(TOP_FLOW) cts

route-top: cts-top $(TOP_WORK)/route.stamp
	$(TOP_FLOW) route

final-top: route-top
	$(TOP_FLOW) finish

# Sign-off ECO
# The routed top is repaired on the sign-off's own extraction, in two rounds:
# the second mends what the first one's new buffers, diodes and routes left.
# Sign-off reads the last round, the flow variant eco.
TOP_ECO_ROUNDS := eco1 eco
TOP_ECO_RESULTS := $(TOP_WORK)/results/$(PLATFORM)/fts_top/eco
TOP_ECO_PARASITICS := $(TOP_WORK)/eco_parasitics

.PHONY: eco-top
eco-top: final-top
	$(MAKE) --no-print-directory $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb flow/fts_top/eco.tcl flow/fts_top/route_setup.tcl
	source=base; first=1; \
	for round in $(TOP_ECO_ROUNDS); do \
	  results=$(TOP_WORK)/results/$(PLATFORM)/fts_top/$$round; \
	  signoff run signoff/fts_top.toml -D run=$$source --only parasitics -j 4 --out $(TOP_ECO_PARASITICS) || exit 1; \
	  rm -rf $$results $(TOP_WORK)/logs/$(PLATFORM)/fts_top/$$round $(TOP_WORK)/reports/$(PLATFORM)/fts_top/$$round; \
	  mkdir -p $$results; \
	  cp $(TOP_WORK)/results/$(PLATFORM)/fts_top/$$source/6_final.odb $$results/6_0_routed.odb; \
	  cp $(TOP_WORK)/results/$(PLATFORM)/fts_top/$$source/6_final.sdc $$results/6_0_routed.sdc; \
	  FTS_ECO_PARASITICS=$(TOP_ECO_PARASITICS)/parasitics FTS_ECO_FIRST_ROUND=$$first $(TOP_FLOW) FLOW_VARIANT=$$round \
	    RUN_SCRIPT=flow/fts_top/eco.tcl RUN_LOG_NAME_STEM=6_eco run || exit 1; \
	  cp $$results/6_1_fill.sdc $$results/6_final.sdc; \
	  $(TOP_FLOW) FLOW_VARIANT=$$round do-6_report || exit 1; \
	  source=$$round; first=0; \
	done
	$(TOP_FLOW) FLOW_VARIANT=eco do-gds

signoff-top: eco-top
	signoff run signoff/fts_top.toml -j 6

# Feed points of the grid check, where the chip's straps cross the routed
# top's TopMetal1 straps
.PHONY: power-sources-top
power-sources-top: $(TOP_ECO_RESULTS)/6_final.def
	scripts/power_sources.py $<
