# Release 1.2: the saturation flags of STATUS as a functional ECO on the
# signed-off top of release 1.1.1, included from the Makefile
# The released RTL, bench and flow stay as they are. The patch holds every
# change to the RTL, model, bench and cases, and is applied to a copy under
# build/eco/src, which the ECO's synthesis and sign-off read.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/status_flags.patch
ECO_SRC_FILES := design.json $(wildcard rtl/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f 2>/dev/null | sort)

.PHONY: eco-src eco-synth eco-saturation signoff-top-eco

$(ECO)/src.hash: FORCE
	+@scripts/content_stamp.py $@ --stamp $(@:.hash=.stamp) --settings 'patch' $(ECO_PATCH) $(ECO_SRC_FILES)

$(ECO)/src.stamp: $(ECO)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_SRC_FILES) | tar xf - -C $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	cp $(@:.stamp=.hash) $@

eco-src: $(ECO)/src.stamp

# Synthesis of the patched RTL
# The top's own flow configuration, with the patched sources in a work
# folder of their own. Its netlist gives the cones that the ECO copies into
# the routed top, and the ECO's sign-off proves the final netlist against it.
ECO_SYNTH := $(ECO)/synth
ECO_SYNTH_RESULTS := $(ECO_SYNTH)/results/$(PLATFORM)/fts_top/base
ECO_VERILOG := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter rtl/%,$(call config_value,$(TOP_CONFIG),VERILOG_FILES))) \
               $(ECO_SYNTH)/fts_tile_ports.v
ECO_SYNTH_ARGS := $(TOP_FLOW_ARGS) WORK_HOME=$(ECO_SYNTH) VERILOG_FILES="$(ECO_VERILOG)"

# The patched RTL is read once the patch is applied, so that a change to the
# bench or the model alone leaves the synthesis as it is.
$(ECO)/synth.hash: $(ECO)/src.stamp $(TOP_WORK)/fts_tile_ports.v $(TOP_TILE_VIEWS) FORCE
	+@scripts/content_stamp.py $@ --stamp $(@:.hash=.stamp) --settings '$(FLOW_RECORD) $(ECO_SYNTH_ARGS)' \
	  $(filter $(ECO_SRC)/%,$(ECO_VERILOG)) $(filter-out %/fts_tile_ports.v $(filter rtl/%,$(TOP_INPUTS_synth)),$(TOP_INPUTS_synth)) \
	  $(TOP_WORK)/fts_tile_ports.v

$(ECO)/synth.stamp: $(ECO)/src.stamp $(TOP_WORK)/fts_tile_ports.v $(ECO)/synth.hash
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	cp $(TOP_WORK)/fts_tile_ports.v $(ECO_SYNTH)/fts_tile_ports.v
	$(ORFS) $(ECO_SYNTH_ARGS) synth
	cp $(@:.stamp=.hash) $@

eco-synth: $(ECO)/synth.stamp

# Cones of the changed registers in the patched synthesis, and the estimate
# of the cells that the ECO adds
# Each step after synthesis follows the content of the files that the step
# before wrote, so that a rebuild that gives the same netlist or cones stops
# there. A record's prerequisites are the stages that write its inputs, so
# that make -j reads them only once they exist.
$(ECO)/cones.hash: $(ECO)/synth.stamp FORCE
	+@scripts/content_stamp.py $@ --stamp $(@:.hash=.stamp) --settings 'cones' $(ECO_SYNTH_RESULTS)/1_2_yosys.v eco/cones.tcl

$(ECO)/cones.stamp: $(ECO)/synth.stamp $(ECO)/cones.hash
	mkdir -p $(ECO)/cones
	ECO_SYNTH_ODB=$(ECO_SYNTH_RESULTS)/1_synth.odb ECO_CONES=$(ECO)/cones/cones.tcl \
	  openroad -no_init -no_splash -exit -threads 1 eco/cones.tcl > $(ECO)/cones/cones.log 2>&1 \
	  || { tail -5 $(ECO)/cones/cones.log; exit 1; }
	grep '^cones:' $(ECO)/cones/cones.log
	cp $(@:.stamp=.hash) $@

# The ECO on the routed top
# A flow variant of the top of its own, which starts from the final database
# of the sign-off ECO. The session saves 6_2_insert.odb with the new cells
# placed and connected and 6_1_fill.odb routed and filled, and the flow's
# final report and GDS follow.
ECO_VARIANT := saturation
ECO_RESULTS := $(TOP_WORK)/results/$(PLATFORM)/fts_top/$(ECO_VARIANT)
ECO_LOGS := $(TOP_WORK)/logs/$(PLATFORM)/fts_top/$(ECO_VARIANT)
ECO_REPORTS := $(TOP_WORK)/reports/$(PLATFORM)/fts_top/$(ECO_VARIANT)
ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT)

$(ECO)/route.hash: $(TOP_WORK)/eco.stamp $(ECO)/cones.stamp FORCE
	+@scripts/content_stamp.py $@ --stamp $(@:.hash=.stamp) --settings '$(FLOW_RECORD) $(TOP_FLOW_ARGS)' \
	  $(TOP_WORK)/eco.stamp $(ECO)/cones/cones.tcl eco/eco.tcl eco/insert.tcl eco/route.tcl flow/fts_top/route_setup.tcl

$(ECO)/route.stamp: $(TOP_WORK)/eco.stamp $(ECO)/cones.stamp $(ECO)/route.hash
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO)/gds.stamp
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	ECO_CONES=$(ECO)/cones/cones.tcl $(ECO_FLOW) RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=6_2_eco run
	$(ECO_FLOW) do-6_report
	cp $(@:.stamp=.hash) $@

# GDS
# The flow's merge gives the kit cells that the tile's GDS brings along with
# the top's own a second copy of their shapes, so the final GDS is written
# with every cell held once and compared with the merged one by XOR.
ECO_XOR_THREADS := 4

$(ECO)/gds.hash: $(ECO)/route.stamp $(TILE_WORK)/final.stamp FORCE
	+@scripts/content_stamp.py $@ --stamp $(@:.hash=.stamp) --settings '$(FLOW_RECORD) $(TOP_FLOW_ARGS)' \
	  $(ECO_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds scripts/gds_dates.py scripts/gds_unique_cells.py

$(ECO)/gds.stamp: $(ECO)/route.stamp $(ECO)/gds.hash
	rm -f $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	$(ECO_FLOW) do-gds
	scripts/gds_dates.py $(ECO_RESULTS)/6_1_merged.gds
	$(PYTHON_EXE) scripts/gds_unique_cells.py $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds \
	  > $(ECO_LOGS)/6_4_unique.log || { tail -5 $(ECO_LOGS)/6_4_unique.log; rm -f $(ECO_RESULTS)/6_final.gds; exit 1; }
	tail -2 $(ECO_LOGS)/6_4_unique.log
	strmxor -n $(ECO_XOR_THREADS) -p 250 -l $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds \
	  > $(ECO_LOGS)/6_4_xor.log 2>&1 || { tail -15 $(ECO_LOGS)/6_4_xor.log; rm -f $(ECO_RESULTS)/6_final.gds; exit 1; }
	grep -h "No differences" $(ECO_LOGS)/6_4_xor.log
	cp $(@:.stamp=.hash) $@

eco-saturation: $(ECO)/gds.stamp

# Scan chain description of the changed top, which its sign-off compares
# with the committed copy that scan-chains-top-eco renews
$(SCAN_BUILT)/fts_top_eco_scan_chains.txt: $(ECO)/gds.stamp scripts/scan_chains.py $(SCAN_BUILT)/fts_tile_scan_chains.txt
	mkdir -p $(@D)
	scripts/scan_chains.py $(ECO_RESULTS)/6_final.odb $@ --block fts_tile=$(SCAN_BUILT)/fts_tile_scan_chains.txt $(TOP_SCAN_CHAINS)

.PHONY: scan-chains-top-eco
scan-chains-top-eco: $(SCAN_BUILT)/fts_top_eco_scan_chains.txt
	cp $< views/fts_top_eco_scan_chains.txt

signoff-top-eco: eco-saturation $(SCAN_BUILT)/fts_top_eco_scan_chains.txt | signoff-tile
	signoff run signoff/fts_top_eco.toml -j 6 $(SIGNOFF_FLAGS)

# Layout picture of the changed top for the run records, with the cells
# that the ECO added in red
runs/fts_top_eco_route/fts_top_eco_route.png: $(ECO_RESULTS)/6_final.odb scripts/layout_dump.tcl scripts/layout_picture.py
runs/fts_top_eco_route/fts_top_eco_route.png: export NEW_CELLS = eco_cell_* eco_fanout_* *saturated*

# Own checks of the changed top
# Every own check runs again on the ECO's database, sign-off run, patched RTL
# and chain description, with its results under build/checks_eco beside the
# released top's. The tile is judged as in the released checks.
ECO_CHECK_ARGS := CHECKS=build/checks_eco TOP_DB=$(ECO_RESULTS)/6_final.odb CHECK_TOP_RUN=fts_top_eco \
                  XSIM_DESIGN=designs/fts_top_eco.json SCAN_CHAINS=$(SCAN_BUILT)/fts_top_eco_scan_chains.txt

.PHONY: own-checks-eco own-checks-eco-bad bad-scan-chains
own-checks-eco:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_ARGS)

# Only the comparison of the chain description with the netlist is new to
# the ECO. Its bad input is the released top's description, whose chain 4
# is two flops short of the ECO's.
own-checks-eco-bad:
	$(MAKE) --no-print-directory bad-scan-chains $(ECO_CHECK_ARGS)

bad-scan-chains: $(CHECK_VIEW_FILES)
	$(call expect_failure,scan_chains,SCAN FAIL chain 4,python3 scripts/scan_sim.py --views $(CHECK_VIEWS) \
	  --top-run $(CHECK_TOP_RUN) --out $(CHECKS)/bad/scan_sim --chains $(SCAN_BUILT)/fts_top_scan_chains.txt)
