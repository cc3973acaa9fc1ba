# Hand-off views of both levels for chip integration, included from the Makefile
# Every view is written from the final databases into build/views and checked
# there. The Liberty views in build/views/lib come from their own targets.
VIEWS := build/views
VIEWS_THREADS := 2
VIEWS_PDK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_KIT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Final databases, the sign-off's extraction and the scan chains
# The Liberty views name the top's database and extraction again, and
# views-lib fails where the two files differ.
VIEWS_TOP_FINAL := build/fts_top/results/ihp-sg13g2/fts_top/eco
VIEWS_TOP_PARASITICS := build/signoff/fts_top/parasitics
VIEWS_TOP_SCAN := $(SCAN_BUILT)/fts_top_scan_chains.txt
VIEWS_TOP_SCAN_COMMITTED := views/fts_top_scan_chains.txt
VIEWS_TILE_FINAL := build/fts_tile/results/ihp-sg13g2/fts_tile/base
VIEWS_TILE_PARASITICS := build/signoff/fts_tile/parasitics
VIEWS_TILE_SCAN := $(SCAN_BUILT)/fts_tile_scan_chains.txt
VIEWS_TILE_SCAN_COMMITTED := views/fts_tile_scan_chains.txt

# Corners as the sign-off names them, and the short names of the tile's views
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift
views_short = $(word 1,$(subst _, ,$(1)))
views_sram_corner = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
views_libs = $(VIEWS_KIT_LIBS)/sg13g2_stdcell_$(1).lib \
             $(foreach sram,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(VIEWS_PDK_LIBS)/$(sram)_$(call views_sram_corner,$(1)).lib) \
             $(VIEWS_TILE_FINAL)/fts_tile_$(call views_short,$(1)).lib

VIEWS_GDS := $(VIEWS)/gds/fts_top.gds $(VIEWS)/gds/fts_tile.gds
VIEWS_LEF := $(VIEWS)/lef/fts_top.lef $(VIEWS)/lef/fts_tile.lef
VIEWS_NETLISTS := $(foreach level,fts_top fts_tile,$(VIEWS)/verilog/$(level).v $(VIEWS)/verilog/$(level)_pwr.v)
VIEWS_SPEF := $(foreach level,fts_top fts_tile,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/spef/$(level)_$(corner).spef))
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/sdc/fts_top_$(mode)_$(corner).sdc))
VIEWS_SCAN := $(VIEWS)/scan/fts_top_scan_chains.txt $(VIEWS)/scan/fts_tile_scan_chains.txt

.PHONY: views views-gds views-lef views-netlist views-spef views-sdc views-scan views-spares views-bad

views: views-gds views-lef views-netlist views-spef views-sdc views-scan views-spares
	@echo "views written and checked in $(VIEWS)"

# Record of the top's inputs
# It is written again only when one of the paths changes, and the top's
# views depend on it, so that pointing the paths at another database writes
# every view again even where that database is older than the views.
VIEWS_TOP_INPUTS := $(VIEWS)/work/fts_top_inputs.txt
views_top_paths := $(VIEWS_TOP_FINAL) $(VIEWS_TOP_PARASITICS) $(VIEWS_TOP_SCAN) $(VIEWS_TOP_SCAN_COMMITTED)

$(VIEWS_TOP_INPUTS): FORCE
	@mkdir -p $(@D)
	@echo "$(views_top_paths)" | cmp -s - $@ || echo "$(views_top_paths)" > $@

# GDS
# The top's GDS holds the four tiles and the memories, as DRC and LVS read it.
# Its own GDS stage writes each cell once, which views-gds checks again on
# the copy.
$(VIEWS)/gds/fts_top.gds: $(VIEWS_TOP_FINAL)/6_final.gds $(VIEWS_TOP_INPUTS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/gds/fts_tile.gds: $(VIEWS_TILE_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

views-gds: $(VIEWS_GDS)
	$(PYTHON_EXE) scripts/views_gds_check.py $(VIEWS)/gds/fts_tile.gds --top fts_tile --def $(VIEWS_TILE_FINAL)/6_final.def
	$(PYTHON_EXE) scripts/views_gds_check.py $(VIEWS)/gds/fts_top.gds --top fts_top --def $(VIEWS_TOP_FINAL)/6_final.def \
	  --cell fts_tile=4 --cell RM_IHPSG13_2P_512x16_c2_bm_bist=4 --cell RM_IHPSG13_1P_256x64_c2_bm_bist=4 \
	  --same fts_tile=$(VIEWS)/gds/fts_tile.gds

# LEF
# The top's abstract gets the antenna areas of its nets, through the tile's
# abstract with its own areas, which goes out as the top reads it.
scripts/lef_antenna.py:
	@echo "FAIL  scripts/lef_antenna.py is missing, so the top's abstract can't get its antenna data"
	@exit 1

$(VIEWS)/work/fts_top_abstract.lef: $(VIEWS_TOP_FINAL)/6_final.odb $(VIEWS_TOP_INPUTS) scripts/views_lef.py
	mkdir -p $(@D)
	scripts/views_lef.py $< $@ --top-layer TopMetal1 2>&1 | grep -v ORD-0039

$(VIEWS)/lef/fts_top.lef: $(VIEWS)/work/fts_top_abstract.lef $(VIEWS_TILE_FINAL)/fts_tile_antenna.lef scripts/lef_antenna.py
	mkdir -p $(@D)
	python3 scripts/lef_antenna.py $(VIEWS_TOP_FINAL)/6_final.odb $< $@ --block $(VIEWS_TILE_FINAL)/fts_tile_antenna.lef \
	  --table $(VIEWS)/work/fts_top_antenna.tsv 2>&1 | grep -v -E 'ORD-0039|ODB-0227'

$(VIEWS)/lef/fts_tile.lef: $(VIEWS_TILE_FINAL)/fts_tile_antenna.lef
	mkdir -p $(@D)
	cp $< $@

views-lef: $(VIEWS_LEF)
	scripts/views_lef_check.py $(VIEWS_TOP_FINAL)/6_final.odb $(VIEWS)/lef/fts_top.lef --tech $(VIEWS_TECH_LEF) \
	  --antenna --supply-layer TopMetal1 2>&1 | grep -v -E 'ORD-0039|ODB-0227'
	scripts/views_lef_check.py $(VIEWS_TILE_FINAL)/6_final.odb $(VIEWS)/lef/fts_tile.lef --tech $(VIEWS_TECH_LEF) \
	  --antenna --supply-layer Metal5 --stock 2>&1 | grep -v -E 'ORD-0039|ODB-0227'

# Netlists, without and with supply pins
$(VIEWS)/verilog/fts_top.v $(VIEWS)/verilog/fts_top_pwr.v &: $(VIEWS_TOP_FINAL)/6_final.odb $(VIEWS_TOP_INPUTS) \
    scripts/views_netlist.tcl
	mkdir -p $(@D)
	VIEWS_ODB=$< VIEWS_VERILOG=$(VIEWS)/verilog/fts_top.v VIEWS_POWERED=$(VIEWS)/verilog/fts_top_pwr.v \
	  openroad -no_splash -exit -threads $(VIEWS_THREADS) scripts/views_netlist.tcl

$(VIEWS)/verilog/fts_tile.v $(VIEWS)/verilog/fts_tile_pwr.v &: $(VIEWS_TILE_FINAL)/6_final.odb scripts/views_netlist.tcl
	mkdir -p $(@D)
	VIEWS_ODB=$< VIEWS_VERILOG=$(VIEWS)/verilog/fts_tile.v VIEWS_POWERED=$(VIEWS)/verilog/fts_tile_pwr.v \
	  openroad -no_splash -exit -threads $(VIEWS_THREADS) scripts/views_netlist.tcl

views-netlist: $(VIEWS_NETLISTS)
	scripts/views_netlist_check.py $(VIEWS_TOP_FINAL)/6_final.odb $(VIEWS)/verilog/fts_top.v $(VIEWS)/verilog/fts_top_pwr.v 2>&1 | grep -v ORD-0039
	scripts/views_netlist_check.py $(VIEWS_TILE_FINAL)/6_final.odb $(VIEWS)/verilog/fts_tile.v $(VIEWS)/verilog/fts_tile_pwr.v 2>&1 | grep -v ORD-0039

# SPEF
# The sign-off's own extraction, which must be newer than the database it
# describes. A stale one is written again with
#   signoff run signoff/fts_top.toml --only parasitics --out build/signoff/views_top
# and named by VIEWS_TOP_PARASITICS=build/signoff/views_top/parasitics.
define views_spef_rule
$(VIEWS)/spef/$(1)_%.spef: $(2)/%.spef $(3) $(4)
	mkdir -p $$(@D)
	@if [ ! $$< -nt $(3) ]; then echo "FAIL  $$< is older than $(3): extract it again"; exit 1; fi
	cp $$< $$@
endef
$(eval $(call views_spef_rule,fts_top,$(VIEWS_TOP_PARASITICS),$(VIEWS_TOP_FINAL)/6_final.odb,$(VIEWS_TOP_INPUTS)))
$(eval $(call views_spef_rule,fts_tile,$(VIEWS_TILE_PARASITICS),$(VIEWS_TILE_FINAL)/6_final.odb))

views-spef: $(VIEWS_SPEF) $(VIEWS_NETLISTS)
	@status=0; \
	for level in fts_top fts_tile; do \
	  for corner in $(VIEWS_CORNERS); do \
	    case $$corner in \
	      slow*) libs="$(call views_libs,slow_1p08V_125C)";; \
	      typ*) libs="$(call views_libs,typ_1p20V_25C)";; \
	      fast*) libs="$(call views_libs,fast_1p32V_m40C)";; \
	    esac; \
	    if [ $$level = fts_tile ]; then libs=$$(echo $$libs | tr ' ' '\n' | grep sg13g2_stdcell); fi; \
	    VIEWS_LIBS="$$libs" VIEWS_NETLIST=$(VIEWS)/verilog/$$level.v VIEWS_DESIGN=$$level \
	      VIEWS_SPEF=$(VIEWS)/spef/$${level}_$$corner.spef \
	      sta -no_splash -exit -threads $(VIEWS_THREADS) scripts/views_spef_check.tcl \
	      > $(VIEWS)/work/$${level}_$$corner.spef.log 2>&1 || status=1; \
	    grep -E '^(FAIL|SPEF)' $(VIEWS)/work/$${level}_$$corner.spef.log || { tail -3 $(VIEWS)/work/$${level}_$$corner.spef.log; status=1; }; \
	  done; \
	done; \
	exit $$status

# SDC
# Each mode at each corner: the flow's SDC is read on the final database as
# the sign-off reads it, and replayed into plain SDC with the port budgets as
# numbers. The plain SDC is then read alone onto the hand-off netlist in a
# fresh sta session, and its slacks must equal the flow SDC's.
define views_sdc_rule
$(VIEWS)/sdc/fts_top_$(1)_$(2).sdc: flow/fts_top/$(1).sdc $(VIEWS_TOP_FINAL)/6_final.odb $(VIEWS)/spef/fts_top_$(2).spef \
    $(VIEWS)/verilog/fts_top.v scripts/views_sdc.tcl scripts/views_sdc_check.tcl scripts/views_timing.tcl
	mkdir -p $$(@D)
	VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_ODB=$(VIEWS_TOP_FINAL)/6_final.odb VIEWS_SPEF=$(VIEWS)/spef/fts_top_$(2).spef \
	  VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC_IN=flow/fts_top/$(1).sdc VIEWS_SDC_HELPER=/opt/signoff/sdc.tcl \
	  VIEWS_FIGURES=$(VIEWS)/work/fts_top_$(1)_$(2).flow.tsv VIEWS_SDC_OUT=$$@.new \
	  openroad -no_splash -exit -threads $(VIEWS_THREADS) scripts/views_sdc.tcl > $(VIEWS)/work/fts_top_$(1)_$(2).sdc.log 2>&1 \
	  || { tail -5 $(VIEWS)/work/fts_top_$(1)_$(2).sdc.log; exit 1; }
	VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_NETLIST=$(VIEWS)/verilog/fts_top.v VIEWS_DESIGN=fts_top \
	  VIEWS_SPEF=$(VIEWS)/spef/fts_top_$(2).spef VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC_OUT=$$@.new \
	  VIEWS_FIGURES=$(VIEWS)/work/fts_top_$(1)_$(2).flow.tsv VIEWS_CHECK_FIGURES=$(VIEWS)/work/fts_top_$(1)_$(2).plain.tsv \
	  sta -no_splash -exit -threads $(VIEWS_THREADS) scripts/views_sdc_check.tcl > $(VIEWS)/work/fts_top_$(1)_$(2).check.log 2>&1 \
	  || { grep -E '^(FAIL|SDC|worst|total|Error)' $(VIEWS)/work/fts_top_$(1)_$(2).check.log; exit 1; }
	grep -E '^(SDC|worst|total)' $(VIEWS)/work/fts_top_$(1)_$(2).check.log
	mv $$@.new $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,$(mode),$(corner)))))

views-sdc: $(VIEWS_SDC)

# Scan chains, as views/ holds them
$(VIEWS)/scan/fts_top_scan_chains.txt: $(VIEWS_TOP_SCAN_COMMITTED) $(VIEWS_TOP_INPUTS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/scan/fts_tile_scan_chains.txt: $(VIEWS_TILE_SCAN_COMMITTED)
	mkdir -p $(@D)
	cp $< $@

# $(call views_scan_check,DESCRIPTION,COPY,CHAINS)
define views_scan_check
chains=$$(grep -c '^chain ' $(2)); \
if ! cmp -s $(1) $(2); then echo "FAIL  $(2) differs from $(1)"; status=1; \
elif [ "$$chains" != "$(3)" ]; then echo "FAIL  $(2) lists $$chains chains, expected $(3)"; status=1; \
elif ! grep -q 'test_mode = 1 and scan_en = 1' $(2); then echo "FAIL  $(2) gives no scan_en and test_mode values"; status=1; \
else echo "SCAN PASS $(2): $$chains chains"; grep '^chain ' $(2); fi
endef

views-scan: $(VIEWS_SCAN)
	@status=0; \
	$(call views_scan_check,$(VIEWS_TOP_SCAN),$(VIEWS)/scan/fts_top_scan_chains.txt,6); \
	$(call views_scan_check,$(VIEWS_TILE_SCAN),$(VIEWS)/scan/fts_tile_scan_chains.txt,1); \
	exit $$status

# Spare-cell maps, as views/ holds them, each equal to the one built from its
# level's final database
VIEWS_SPARES := $(VIEWS)/spares/fts_top_spares.txt $(VIEWS)/spares/fts_tile_spares.txt

$(VIEWS)/spares/%.txt: views/%.txt
	mkdir -p $(@D)
	cp $< $@

# $(call views_spares_check,BUILT MAP,COPY)
define views_spares_check
if cmp -s $(1) $(2); then echo "SPARES PASS $(2): $$(grep -c '^[0-9]' $(2)) groups"; \
else echo "FAIL  $(2) differs from $(1)"; status=1; fi
endef

views-spares: $(VIEWS_SPARES) $(SPARE_MAPS)/fts_top_spares.txt $(SPARE_MAPS)/fts_tile_spares.txt
	@status=0; \
	$(call views_spares_check,$(SPARE_MAPS)/fts_top_spares.txt,$(VIEWS)/spares/fts_top_spares.txt); \
	$(call views_spares_check,$(SPARE_MAPS)/fts_tile_spares.txt,$(VIEWS)/spares/fts_tile_spares.txt); \
	exit $$status

# Bad inputs
# Each check must fail on a view with a planted fault: a pin dropped and an
# obstruction in the notch, the tile's GDS named as the top, the top's GDS
# with one kit cell's shapes twice over and another cell copied under a new
# name, a port budget moved by 0.1 ns, the tile's SPEF on the top's netlist,
# a netlist short of its fill cells, a scan description short of its last
# chain and a spare-cell map short of its last group.
VIEWS_BAD := $(VIEWS)/bad

views-bad: $(VIEWS_LEF) $(VIEWS_GDS) $(VIEWS)/sdc/fts_top_func_slow_1p08V_125C.sdc $(VIEWS_SPEF) $(VIEWS_NETLISTS) $(VIEWS_SCAN) \
    $(VIEWS_SPARES)
	mkdir -p $(VIEWS_BAD)
	@status=0; \
	awk '/^  PIN chirp$$/ {skip = 1} skip && /^  END chirp$$/ {skip = 0; next} !skip' $(VIEWS)/lef/fts_top.lef \
	  | sed 's/^      LAYER Metal2 ;$$/      LAYER Metal2 ;\n        RECT 1500 500 1600 600 ;/' > $(VIEWS_BAD)/fts_top.lef; \
	scripts/views_lef_check.py $(VIEWS_TOP_FINAL)/6_final.odb $(VIEWS_BAD)/fts_top.lef --tech $(VIEWS_TECH_LEF) --antenna \
	  > $(VIEWS_BAD)/lef.log 2>&1 && { echo "lef: passed its bad input"; status=1; } || grep -m3 FAIL $(VIEWS_BAD)/lef.log; \
	$(PYTHON_EXE) scripts/views_gds_check.py $(VIEWS)/gds/fts_tile.gds --top fts_top --def $(VIEWS_TOP_FINAL)/6_final.def \
	  > $(VIEWS_BAD)/gds.log 2>&1 && { echo "gds: passed its bad input"; status=1; } || grep -m3 FAIL $(VIEWS_BAD)/gds.log; \
	$(PYTHON_EXE) tests/cases/views_gds_bad/copy_cell.py $(VIEWS)/gds/fts_top.gds $(VIEWS_BAD)/fts_top.gds \
	  $(VIEWS_BAD)/gds_copies.expected || status=1; \
	if $(PYTHON_EXE) scripts/views_gds_check.py $(VIEWS_BAD)/fts_top.gds --top fts_top --def $(VIEWS_TOP_FINAL)/6_final.def \
	  > $(VIEWS_BAD)/gds_copies.log 2>&1; then echo "gds: passed the top's GDS with cells held twice"; status=1; \
	else \
	  grep FAIL $(VIEWS_BAD)/gds_copies.log; \
	  while read -r expected; do \
	    grep -q -F -- "$$expected" $(VIEWS_BAD)/gds_copies.log || { echo "gds: no '$$expected'"; status=1; }; \
	  done < $(VIEWS_BAD)/gds_copies.expected; \
	fi; \
	awk '!done && /^set_input_delay/ && /ph0/ && /-max/ {for (i = 1; i < NF; i++) if ($$i == "-max") {$$(i + 1) = sprintf("%.4f", $$(i + 1) - 0.1); done = 1}} 1' \
	  $(VIEWS)/sdc/fts_top_func_slow_1p08V_125C.sdc > $(VIEWS_BAD)/fts_top_func.sdc; \
	VIEWS_LIBS="$(call views_libs,slow_1p08V_125C)" VIEWS_NETLIST=$(VIEWS)/verilog/fts_top.v VIEWS_DESIGN=fts_top \
	  VIEWS_SPEF=$(VIEWS)/spef/fts_top_slow_1p08V_125C.spef VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C \
	  VIEWS_SDC_OUT=$(VIEWS_BAD)/fts_top_func.sdc VIEWS_FIGURES=$(VIEWS)/work/fts_top_func_slow_1p08V_125C.flow.tsv \
	  VIEWS_CHECK_FIGURES=$(VIEWS_BAD)/fts_top_func.plain.tsv \
	  sta -no_splash -exit -threads $(VIEWS_THREADS) scripts/views_sdc_check.tcl > $(VIEWS_BAD)/sdc.log 2>&1 \
	  && { echo "sdc: passed its bad input"; status=1; } || grep -m3 -E '^(FAIL|SDC)' $(VIEWS_BAD)/sdc.log; \
	VIEWS_LIBS="$(call views_libs,slow_1p08V_125C)" VIEWS_NETLIST=$(VIEWS)/verilog/fts_top.v VIEWS_DESIGN=fts_top \
	  VIEWS_SPEF=$(VIEWS)/spef/fts_tile_slow_1p08V_125C.spef \
	  sta -no_splash -exit -threads $(VIEWS_THREADS) scripts/views_spef_check.tcl > $(VIEWS_BAD)/spef.log 2>&1 \
	  && { echo "spef: passed its bad input"; status=1; } || grep -m3 -E '^(FAIL|SPEF)' $(VIEWS_BAD)/spef.log; \
	scripts/views_netlist_check.py $(VIEWS_TOP_FINAL)/6_final.odb $(VIEWS)/verilog/fts_top.v $(VIEWS)/verilog/fts_top.v \
	  > $(VIEWS_BAD)/netlist.log 2>&1 && { echo "netlist: passed its bad input"; status=1; } || grep -m3 FAIL $(VIEWS_BAD)/netlist.log; \
	sed '/^chain scan_in\[5\]/,$$d' $(VIEWS)/scan/fts_top_scan_chains.txt > $(VIEWS_BAD)/fts_top_scan_chains.txt; \
	scan_status=$$status; status=0; \
	$(call views_scan_check,$(VIEWS_TOP_SCAN),$(VIEWS_BAD)/fts_top_scan_chains.txt,6); \
	if [ $$status = 0 ]; then echo "scan: passed its bad input"; status=1; else status=$$scan_status; fi; \
	sed '$$d' $(VIEWS)/spares/fts_top_spares.txt > $(VIEWS_BAD)/fts_top_spares.txt; \
	spares_status=$$status; status=0; \
	$(call views_spares_check,$(SPARE_MAPS)/fts_top_spares.txt,$(VIEWS_BAD)/fts_top_spares.txt); \
	if [ $$status = 0 ]; then echo "spares: passed its bad input"; status=1; else status=$$spares_status; fi; \
	exit $$status
