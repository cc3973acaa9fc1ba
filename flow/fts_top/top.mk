# fts_top targets, included from the project's Makefile
TOP_CONFIG := flow/fts_top/config.mk
TOP_WORK := build/fts_top
TOP_RESULTS := $(TOP_WORK)/results/$(PLATFORM)/fts_top/base
TOP_LOGS := $(TOP_WORK)/logs/$(PLATFORM)/fts_top/base
TOP_REPORTS := $(TOP_WORK)/reports/$(PLATFORM)/fts_top/base
# Runs repeat exactly only at one thread count, so the top's is fixed here.
TOP_FLOW_ARGS := DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=8
TOP_FLOW = $(ORFS) $(TOP_FLOW_ARGS)
TOP_TILE_VIEWS := $(TILE_ANTENNA_LEF) $(TILE_RESULTS)/fts_tile_slow.lib $(TILE_RESULTS)/fts_tile_typ.lib $(TILE_RESULTS)/fts_tile_fast.lib

.PHONY: synth-top floorplan-top place-top early-top check-floorplan-top \
        cts-top route-top final-top eco-top signoff-top

# The top needs the tile's abstract, which is made once it is missing.
$(TOP_TILE_VIEWS) &:
	$(MAKE) abstract-tile

# Synthesis reads the tile as its ports alone.
$(TOP_WORK)/fts_tile_ports.v: $(TILE_RESULTS)/fts_tile_slow.lib
	mkdir -p $(@D)
	yosys -q -p 'read_liberty -lib $<; write_verilog -blackboxes $@'

# Sign-off ECO rounds
# The routed top is repaired on the sign-off's own extraction, in three
# rounds: each later one mends what the one before left with its new buffers,
# diodes and routes. With two, a rebuild of the release run left one flop
# output at 300.2 fF against its limit of 300 fF, which the second round's
# reroutes had pushed over. Sign-off reads the last round, the flow variant
# eco.
TOP_ECO_ROUNDS := eco1 eco2 eco
# Each round mends every pin within this percentage of a slew or load limit
# on the extraction, twice the margin that the own check asks at sign-off.
TOP_ECO_MARGIN := 10
TOP_ECO_RESULTS := $(TOP_WORK)/results/$(PLATFORM)/fts_top/eco
TOP_ECO_LOGS := $(TOP_WORK)/logs/$(PLATFORM)/fts_top/eco
TOP_ECO_PARASITICS := $(TOP_WORK)/eco_parasitics

# Inputs of each stage
# Settings that every session reads and the tile's views count for
# synthesis, so a change there starts the top again from the beginning.
TOP_INPUTS_synth := $(TOP_CONFIG) $(addprefix flow/fts_top/,setup.tcl parasitics.tcl synth_keep.tcl func.sdc) \
                    $(call config_value,$(TOP_CONFIG),VERILOG_FILES) $(TOP_TILE_VIEWS) \
                    $(addprefix flow/lib/,pins.tcl scan.tcl checks.tcl fanout.tcl)
TOP_INPUTS_floorplan := $(addprefix flow/fts_top/,floorplan.tcl io.tcl tracks.tcl pdn.tcl) \
                        flow/lib/scan_replace.tcl
TOP_INPUTS_place := flow/fts_top/capture_place.tcl flow/fts_top/scan_stitch.tcl flow/fts_top/memory_outputs.tcl flow/fts_top/port_registers.tcl \
                    flow/lib/spares.tcl flow/lib/place_repair.tcl flow/lib/check_design.tcl
TOP_INPUTS_cts := $(addprefix flow/fts_top/,clock.mk clock_prepare.tcl clock.tcl clock_balance.tcl hold_mend.tcl) \
                  flow/lib/spares.tcl
TOP_INPUTS_route := $(addprefix flow/fts_top/,route.mk route_setup.tcl route.tcl route_repair.tcl \
                      hold_mend.tcl route_done.tcl)
TOP_INPUTS_final := flow/fts_top/final.tcl scripts/gds_dates.py $(TILE_RESULTS)/6_final.gds
TOP_INPUTS_eco := flow/fts_top/eco.tcl scripts/gds_dates.py scripts/gds_unique_cells.py flow/fts_top/route_setup.tcl \
                  flow/fts_top/clock_balance.tcl
TOP_TILE_INSERTION = $(call config_value,$(TOP_CONFIG),FTS_TILE_CLOCK_INSERTION)
TOP_SETTINGS_cts = tile_insertion=$(TOP_TILE_INSERTION)
TOP_SETTINGS_eco = $(TOP_ECO_ROUNDS) margin=$(TOP_ECO_MARGIN) tile_insertion=$(TOP_TILE_INSERTION)

$(TOP_WORK)/%.hash: FORCE
	+@scripts/content_stamp.py $@ --stamp $(@:.hash=.stamp) \
	  --settings '$(FLOW_RECORD) $(TOP_FLOW_ARGS) $(TOP_SETTINGS_$*)' $(TOP_INPUTS_$*)

$(TOP_WORK)/synth.hash: $(TOP_TILE_VIEWS) $(TOP_WORK)/fts_tile_ports.v
$(TOP_WORK)/final.hash: $(TILE_WORK)/final.stamp
# The tree stage and the sign-off ECO balance the tiles by the insertion delay
# that the tile's slow view gives, which is part of their records.
$(TOP_WORK)/cts.hash $(TOP_WORK)/eco.hash: $(TILE_WORK)/views.stamp

# Results of a stage and every later one, by their ORFS step numbers, with
# the ECO rounds and the stamps that they stand for
# $(call clear_top,STEP FILES,LATER STAGES)
clear_top = rm -rf $(foreach folder,$(TOP_RESULTS) $(TOP_LOGS) $(TOP_REPORTS),$(addprefix $(folder)/,$(1))) \
              $(foreach round,$(TOP_ECO_ROUNDS),$(TOP_WORK)/*/$(PLATFORM)/fts_top/$(round)) \
              $(foreach stage,$(2) eco,$(TOP_WORK)/$(stage).stamp)

# Flow stages
# Once the routed tile's views exist, the top follows every new run of them,
# and make -n shows it, although their content is known only after the run.
$(TOP_WORK)/synth.stamp: $(wildcard $(TILE_WORK)/views.stamp) $(TOP_WORK)/synth.hash
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	$(call clear_top,,floorplan place cts route final)
	$(TOP_FLOW) synth
	cp $(@:.stamp=.hash) $@

# A constraint that matches nothing stops the flow here, where the SDC is
# first read.
$(TOP_WORK)/floorplan.stamp: $(TOP_WORK)/synth.stamp $(TOP_WORK)/floorplan.hash
	$(call clear_top,[2-6]_*,place cts route final)
	$(TOP_FLOW) do-floorplan
	! grep -H 'STA-[0-9]*\] .* not found' $(TOP_LOGS)/2_1_floorplan.log
	cp $(@:.stamp=.hash) $@

$(TOP_WORK)/place.stamp: $(TOP_WORK)/floorplan.stamp $(TOP_WORK)/place.hash
	$(call clear_top,[3-6]_*,cts route final)
	$(TOP_FLOW) do-place
	cp $(@:.stamp=.hash) $@

# The routed flow starts from the routed tile's views, which views-tile
# writes over the placed ones. They come first, so that the top is
# synthesized and placed again on the new views.
$(TOP_WORK)/cts.stamp: $(TILE_WORK)/views.stamp $(TOP_WORK)/place.stamp $(TOP_WORK)/cts.hash
	$(call clear_top,[4-6]_*,route final)
	$(TOP_FLOW) do-cts
	cp $(@:.stamp=.hash) $@

$(TOP_WORK)/route.stamp: $(TOP_WORK)/cts.stamp $(TOP_WORK)/route.hash
	$(call clear_top,[56]_* route.guide updated_clks.sdc,final)
	$(TOP_FLOW) do-route
	cp $(@:.stamp=.hash) $@

# GDS
# The merge adds the tile's copy of every kit cell that the tile uses to the
# kit's own, so those cells come out with their shapes twice, and the two SRAM
# macros bring equal via cells under names of their own. The final GDS is
# therefore the merged one with each cell held once, and the stage fails when
# an XOR of the two (six minutes on two threads) finds any difference. Only the
# last ECO round's GDS is handed off and signed off, so the routed base keeps
# the flow's merged GDS as it is.
# $(call top_gds,RESULTS,LOGS)
TOP_XOR_THREADS := 4
define top_gds
	scripts/gds_dates.py $(1)/6_1_merged.gds
	$(PYTHON_EXE) scripts/gds_unique_cells.py $(1)/6_1_merged.gds $(1)/6_final.gds > $(2)/6_4_unique.log \
	  || { tail -5 $(2)/6_4_unique.log; rm -f $(1)/6_final.gds; exit 1; }
	tail -2 $(2)/6_4_unique.log
	strmxor -n $(TOP_XOR_THREADS) -p 250 -l $(1)/6_1_merged.gds $(1)/6_final.gds > $(2)/6_4_xor.log 2>&1 \
	  || { tail -15 $(2)/6_4_xor.log; echo "FAIL  $(1)/6_final.gds differs from 6_1_merged.gds"; rm -f $(1)/6_final.gds; exit 1; }
	grep -h 'No differences' $(2)/6_4_xor.log
endef

$(TOP_WORK)/final.stamp: $(TOP_WORK)/route.stamp $(TOP_WORK)/final.hash
	$(call clear_top,6_*)
	$(TOP_FLOW) do-finish do-gds
	scripts/gds_dates.py $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds
	cp $(@:.stamp=.hash) $@

$(TOP_WORK)/eco.stamp: $(TOP_WORK)/final.stamp $(TOP_WORK)/eco.hash
	source=base; first=1; \
	for round in $(TOP_ECO_ROUNDS); do \
	  results=$(TOP_WORK)/results/$(PLATFORM)/fts_top/$$round; \
	  signoff run signoff/fts_top.toml -D run=$$source --only parasitics -j 4 --out $(TOP_ECO_PARASITICS) || exit 1; \
	  rm -rf $$results $(TOP_WORK)/logs/$(PLATFORM)/fts_top/$$round $(TOP_WORK)/reports/$(PLATFORM)/fts_top/$$round; \
	  mkdir -p $$results; \
	  cp $(TOP_WORK)/results/$(PLATFORM)/fts_top/$$source/6_final.odb $$results/6_0_routed.odb; \
	  cp $(TOP_WORK)/results/$(PLATFORM)/fts_top/$$source/6_final.sdc $$results/6_0_routed.sdc; \
	  FTS_ECO_PARASITICS=$(TOP_ECO_PARASITICS)/parasitics FTS_ECO_FIRST_ROUND=$$first FTS_ECO_MARGIN=$(TOP_ECO_MARGIN) $(TOP_FLOW) FLOW_VARIANT=$$round \
	    RUN_SCRIPT=flow/fts_top/eco.tcl RUN_LOG_NAME_STEM=6_eco run || exit 1; \
	  cp $$results/6_1_fill.sdc $$results/6_final.sdc; \
	  $(TOP_FLOW) FLOW_VARIANT=$$round do-6_report || exit 1; \
	  source=$$round; first=0; \
	done
	$(TOP_FLOW) FLOW_VARIANT=eco do-gds
	$(call top_gds,$(TOP_ECO_RESULTS),$(TOP_ECO_LOGS))
	cp $(@:.stamp=.hash) $@

synth-top: $(TOP_WORK)/synth.stamp
floorplan-top: $(TOP_WORK)/floorplan.stamp
place-top: $(TOP_WORK)/place.stamp
cts-top: $(TOP_WORK)/cts.stamp
route-top: $(TOP_WORK)/route.stamp
final-top: $(TOP_WORK)/final.stamp
eco-top: $(TOP_WORK)/eco.stamp

early-top: place-top
	signoff run signoff/fts_top.toml --early $(TOP_RESULTS)/3_place.odb

check-floorplan-top: place-top
	scripts/check_floorplan.py $(TOP_CONFIG) $(TOP_RESULTS)/3_place.odb

# The top's sign-off judges the tile's own run, which comes first.
signoff-top: eco-top $(SCAN_BUILT)/fts_top_scan_chains.txt $(SPARE_MAPS)/fts_top_spares.txt bench-cases | signoff-tile
	signoff run signoff/fts_top.toml -j 6 $(SIGNOFF_FLAGS)

# Feed points of the grid check, where the chip's straps cross the routed
# top's TopMetal1 straps
.PHONY: power-sources-top
power-sources-top: $(TOP_ECO_RESULTS)/6_final.def
	scripts/power_sources.py $<
