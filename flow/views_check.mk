# Liberty views of the routed fts_top and their check against the layout,
# read after the Makefile (make -f Makefile -f flow/views_check.mk)
LIBERTY_VIEWS := build/views/lib
VIEWS_CHECK := build/views_check
LIBERTY_CORNERS := slow typ fast
LIBERTY_DB := $(TOP_ECO_RESULTS)/6_final.odb
LIBERTY_PARASITICS := build/signoff/fts_top/parasitics
LIBERTY_SPEF := $(addprefix $(LIBERTY_PARASITICS)/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)
LIBERTY_TILE_VIEWS := $(foreach corner,$(LIBERTY_CORNERS),$(TILE_RESULTS)/fts_tile_$(corner).lib)

# The routed databases, their extraction and the tile's views are read as
# they stand. Only those that exist are prerequisites, so that a missing one
# fails the session here and never starts the flow through the Makefile's
# own rules.
LIBERTY_INPUTS := $(wildcard $(LIBERTY_DB) $(LIBERTY_SPEF) $(LIBERTY_TILE_VIEWS))

# The hand-off abstract where it has been written, else one of our own
VIEWS_CHECK_HANDOFF := build/views/lef/fts_top.lef
VIEWS_CHECK_LEF := $(if $(wildcard $(VIEWS_CHECK_HANDOFF)),$(VIEWS_CHECK_HANDOFF),$(VIEWS_CHECK)/fts_top.lef)

.PHONY: views-lib check-views check-views-bad

# Constraints of the views
# write_timing_model counts a driving cell into every arc, and it keeps the
# outputs' 20 fF in the clock-to-output tables, where the integrator's load
# is then added on top (about 90 ps too late at the slow corner). The views
# are therefore written without either. Functional mode, so FTS_FLOW stays
# unset.
$(LIBERTY_VIEWS)/fts_top_views.sdc: flow/fts_top/func.sdc flow/views_check.mk
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_load/d' $< > $@

# One session per corner, because with several corners loaded every view
# gets the slow corner's clock to output. The three run side by side on one
# thread each.
$(LIBERTY_VIEWS)/views.stamp: $(LIBERTY_INPUTS) $(LIBERTY_VIEWS)/fts_top_views.sdc scripts/views_liberty.tcl
	@start=$$SECONDS; jobs=""; \
	for corner in $(LIBERTY_CORNERS); do \
	  case $$corner in slow) spef=slow_1p08V_125C;; typ) spef=typ_1p20V_25C;; fast) spef=fast_1p32V_m40C;; esac; \
	  env -u FTS_FLOW VIEWS_CORNER=$$corner VIEWS_DB=$(LIBERTY_DB) VIEWS_SDC=$(LIBERTY_VIEWS)/fts_top_views.sdc \
	    VIEWS_SPEF=$(LIBERTY_PARASITICS)/$$spef.spef VIEWS_TILE=$(TILE_RESULTS) VIEWS_OUT=$(LIBERTY_VIEWS) \
	    openroad -no_init -no_splash -exit -threads 1 scripts/views_liberty.tcl \
	    > $(LIBERTY_VIEWS)/fts_top_$$corner.log 2>&1 & jobs="$$jobs $$!:$$corner"; \
	done; \
	status=0; \
	for job in $$jobs; do \
	  if wait $${job%%:*}; then grep -h -E '^(Insertion|Clock tree path|wrote)' $(LIBERTY_VIEWS)/fts_top_$${job#*:}.log; \
	  else tail -3 $(LIBERTY_VIEWS)/fts_top_$${job#*:}.log; echo "views-lib: $${job#*:} failed"; status=1; fi; \
	done; \
	echo "views-lib: $$((SECONDS - start)) s"; \
	test $$status -eq 0
	touch $@

views-lib: $(LIBERTY_VIEWS)/views.stamp

# Check
# The layout side starts again from the functional constraints, so that a
# fault in the views' own copy shows. It sets the port delays itself, one
# clock at a time, and the outputs' load.
$(VIEWS_CHECK)/fts_top_check.sdc: flow/fts_top/func.sdc flow/views_check.mk
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_load/d' -e '/^ *set_input_delay/d' -e '/^ *set_output_delay/d' $< > $@

$(VIEWS_CHECK)/fts_top.lef: $(wildcard $(LIBERTY_DB)) scripts/check_views_lef.tcl
	mkdir -p $(@D)
	CHECK_DB=$(LIBERTY_DB) CHECK_LEF=$@ openroad -no_init -no_splash -exit -threads 1 scripts/check_views_lef.tcl \
	  > $(VIEWS_CHECK)/fts_top_lef.log 2>&1 || { tail -3 $(VIEWS_CHECK)/fts_top_lef.log; exit 1; }

# $(call check_views,LIBERTY FOLDER,LEF,OUT,RECORD)
check_views = python3 scripts/check_views.py --corners $(LIBERTY_CORNERS) \
  --liberty $(foreach corner,$(LIBERTY_CORNERS),$(corner)=$(1)/fts_top_$(corner).lib) --lef $(2) \
  --db $(LIBERTY_DB) --sdc $(VIEWS_CHECK)/fts_top_check.sdc --parasitics $(LIBERTY_PARASITICS) \
  --tile $(TILE_RESULTS) --out $(3) $(if $(4),--record $(4))

check-views: views-lib $(VIEWS_CHECK)/fts_top_check.sdc $(VIEWS_CHECK_LEF)
	@start=$$SECONDS; \
	$(call check_views,$(LIBERTY_VIEWS),$(VIEWS_CHECK_LEF),$(VIEWS_CHECK),runs/views_check.txt); status=$$?; \
	echo "check-views: $$((SECONDS - start)) s"; \
	exit $$status

# Bad input
# The slow view with one arc 10% off and one pin gone, and the abstract with
# one pin moved. The check must fail, and on exactly these faults.
VIEWS_CHECK_BAD := $(VIEWS_CHECK)/bad

check-views-bad: views-lib $(VIEWS_CHECK)/fts_top_check.sdc $(VIEWS_CHECK_LEF)
	mkdir -p $(VIEWS_CHECK_BAD)
	python3 tests/cases/check_views_bad/edit_views.py $(LIBERTY_VIEWS) $(VIEWS_CHECK_LEF) $(VIEWS_CHECK_BAD)
	@start=$$SECONDS; \
	if $(call check_views,$(VIEWS_CHECK_BAD),$(VIEWS_CHECK_BAD)/fts_top.lef,$(VIEWS_CHECK_BAD)) > $(VIEWS_CHECK_BAD)/check.log 2>&1; then \
	  tail -5 $(VIEWS_CHECK_BAD)/check.log; echo "check-views-bad: the check passed its bad input"; exit 1; \
	fi; \
	cat $(VIEWS_CHECK_BAD)/check.log; \
	missing=0; \
	while read -r expected; do \
	  grep -q -F -- "$$expected" $(VIEWS_CHECK_BAD)/check.log || { echo "check-views-bad: no '$$expected'"; missing=1; }; \
	done < $(VIEWS_CHECK_BAD)/expected.txt; \
	echo "check-views-bad: $$((SECONDS - start)) s"; \
	test $$missing -eq 0 && echo "check-views-bad: the check failed on its bad input"
