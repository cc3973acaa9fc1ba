# Liberty views of the routed fts_top and their check against the layout,
# read after the Makefile (make -f Makefile -f flow/views_check.mk)
LIBERTY_DB := build/fts_top/results/ihp-sg13g2/fts_top/eco/6_final.odb
LIBERTY_PARASITICS := build/signoff/fts_top/parasitics

LIBERTY_VIEWS := build/views/lib
VIEWS_CHECK := build/views_check
LIBERTY_CORNERS := slow typ fast
LIBERTY_MODES := func shift
LIBERTY_SPEF := $(addprefix $(LIBERTY_PARASITICS)/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)
LIBERTY_TILE_VIEWS := $(foreach corner,$(LIBERTY_CORNERS),$(TILE_RESULTS)/fts_tile_$(corner).lib)

# View names
# The functional views keep the names of the earlier releases, and every
# other mode puts its name in front of the corner (fts_top_shift_slow).
# The name is also the library's own name inside the file.
liberty_name = fts_top_$(if $(filter-out func,$(1)),$(1)_)$(2)
liberty_sessions = $(foreach corner,$(LIBERTY_CORNERS),$(1):$(corner):$(call liberty_name,$(1),$(corner)))

# The routed databases, their extraction and the tile's views are read as
# they stand. Only those that exist are prerequisites, so that a missing one
# fails the session here and never starts the flow through the Makefile's
# own rules. A record of the two paths, written again only when one
# changes, brings the views up again for another database of any date.
LIBERTY_RECORD := $(LIBERTY_VIEWS)/inputs.txt
LIBERTY_INPUTS := $(wildcard $(LIBERTY_DB) $(LIBERTY_SPEF) $(LIBERTY_TILE_VIEWS)) $(LIBERTY_RECORD)

$(LIBERTY_RECORD): FORCE
	@mkdir -p $(@D)
	@echo "$(LIBERTY_DB) $(LIBERTY_PARASITICS)" | cmp -s - $@ || echo "$(LIBERTY_DB) $(LIBERTY_PARASITICS)" > $@

# The hand-off abstract where it has been written, else one of our own
VIEWS_CHECK_HANDOFF := build/views/lef/fts_top.lef
VIEWS_CHECK_LEF := $(if $(wildcard $(VIEWS_CHECK_HANDOFF)),$(VIEWS_CHECK_HANDOFF),$(VIEWS_CHECK)/fts_top.lef)

.PHONY: views-lib views-lib-inputs check-views check-views-bad

# Constraints of the views
# write_timing_model counts a driving cell into every arc, and it keeps the
# outputs' 20 fF in the clock-to-output tables, where the integrator's load
# is then added on top (about 90 ps too late at the slow corner). The views
# are therefore written without either. The sessions run without FTS_FLOW,
# so the functional SDC holds scan_en and test_mode low. The shift SDC holds
# both high in any case.
$(LIBERTY_VIEWS)/fts_top_%_views.sdc: flow/fts_top/%.sdc flow/views_check.mk
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_load/d' $< > $@

# Both modes' views must come from the database and extraction that the
# other hand-off views are written from, and this is checked on every call.
views-lib-inputs:
	@if [ "$(abspath $(LIBERTY_DB))" != "$(abspath $(VIEWS_TOP_FINAL)/6_final.odb)" ]; then \
	  echo "FAIL  LIBERTY_DB is $(LIBERTY_DB), but VIEWS_TOP_FINAL is $(VIEWS_TOP_FINAL)"; exit 1; fi
	@if [ "$(abspath $(LIBERTY_PARASITICS))" != "$(abspath $(VIEWS_TOP_PARASITICS))" ]; then \
	  echo "FAIL  LIBERTY_PARASITICS is $(LIBERTY_PARASITICS), but VIEWS_TOP_PARASITICS is $(VIEWS_TOP_PARASITICS)"; exit 1; fi

# One session per corner and mode, because with several corners loaded every
# view gets the slow corner's clock to output. A mode's three corners run
# side by side on one thread each, one mode after the other.
$(LIBERTY_VIEWS)/views.stamp: $(LIBERTY_INPUTS) $(foreach mode,$(LIBERTY_MODES),$(LIBERTY_VIEWS)/fts_top_$(mode)_views.sdc) \
    scripts/views_liberty.tcl | views-lib-inputs
	@start=$$SECONDS; status=0; \
	for sessions in $(foreach mode,$(LIBERTY_MODES),"$(call liberty_sessions,$(mode))"); do \
	  jobs=""; \
	  for session in $$sessions; do \
	    mode=$${session%%:*}; corner=$${session#*:}; corner=$${corner%%:*}; view=$${session##*:}; \
	    case $$corner in slow) spef=slow_1p08V_125C;; typ) spef=typ_1p20V_25C;; fast) spef=fast_1p32V_m40C;; esac; \
	    env -u FTS_FLOW VIEWS_CORNER=$$corner VIEWS_LIBRARY=$$view VIEWS_DB=$(LIBERTY_DB) \
	      VIEWS_SDC=$(LIBERTY_VIEWS)/fts_top_$${mode}_views.sdc VIEWS_SPEF=$(LIBERTY_PARASITICS)/$$spef.spef \
	      VIEWS_TILE=$(TILE_RESULTS) VIEWS_OUT=$(LIBERTY_VIEWS) \
	      openroad -no_init -no_splash -exit -threads 1 scripts/views_liberty.tcl \
	      > $(LIBERTY_VIEWS)/$$view.log 2>&1 & jobs="$$jobs $$!:$$view"; \
	  done; \
	  for job in $$jobs; do \
	    if wait $${job%%:*}; then grep -h -E '^(Insertion|Clock tree path|wrote)' $(LIBERTY_VIEWS)/$${job#*:}.log; \
	    else tail -3 $(LIBERTY_VIEWS)/$${job#*:}.log; echo "views-lib: $${job#*:} failed"; status=1; fi; \
	  done; \
	done; \
	echo "views-lib: $$((SECONDS - start)) s"; \
	test $$status -eq 0
	touch $@

views-lib: $(LIBERTY_VIEWS)/views.stamp

# Check
# The layout side starts again from the mode's own constraints, so that a
# fault in the views' copy shows. It sets the port delays itself, one clock
# at a time, and the outputs' load.
$(VIEWS_CHECK)/fts_top_%_check.sdc: flow/fts_top/%.sdc flow/views_check.mk
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_load/d' -e '/^ *set_input_delay/d' -e '/^ *set_output_delay/d' $< > $@

$(VIEWS_CHECK)/fts_top.lef: $(wildcard $(LIBERTY_DB)) $(LIBERTY_RECORD) scripts/check_views_lef.tcl
	mkdir -p $(@D)
	CHECK_DB=$(LIBERTY_DB) CHECK_LEF=$@ openroad -no_init -no_splash -exit -threads 1 scripts/check_views_lef.tcl \
	  > $(VIEWS_CHECK)/fts_top_lef.log 2>&1 || { tail -3 $(VIEWS_CHECK)/fts_top_lef.log; exit 1; }

# $(call check_views,MODE,LIBERTY FOLDER,LEF,OUT,RECORD,CORNERS)
check_views = python3 scripts/check_views.py --mode $(1) --corners $(or $(6),$(LIBERTY_CORNERS)) \
  --liberty $(foreach corner,$(or $(6),$(LIBERTY_CORNERS)),$(corner)=$(2)/$(call liberty_name,$(1),$(corner)).lib) \
  --lef $(3) --db $(LIBERTY_DB) --sdc $(VIEWS_CHECK)/fts_top_$(1)_check.sdc --parasitics $(LIBERTY_PARASITICS) \
  --tile $(TILE_RESULTS) --out $(4) $(if $(5),--record $(5))

# The functional record keeps its name from the earlier releases.
check_views_record = runs/views_check$(if $(filter-out func,$(1)),_$(1)).txt

CHECK_VIEWS_SDC := $(foreach mode,$(LIBERTY_MODES),$(VIEWS_CHECK)/fts_top_$(mode)_check.sdc)

check-views: views-lib $(CHECK_VIEWS_SDC) $(VIEWS_CHECK_LEF)
	@start=$$SECONDS; status=0; \
	$(foreach mode,$(LIBERTY_MODES),echo "check-views: $(mode) mode"; \
	  $(call check_views,$(mode),$(LIBERTY_VIEWS),$(VIEWS_CHECK_LEF),$(VIEWS_CHECK)/$(mode),$(call check_views_record,$(mode))) \
	  || status=1;) \
	echo "check-views: $$((SECONDS - start)) s"; \
	exit $$status

# Bad input
# Functional mode: the slow view with one arc 10% off and one pin gone, and
# the abstract with one pin moved. Shift mode: the functional slow view in
# place of the shift one. Each check must fail, and on exactly these faults.
VIEWS_CHECK_BAD := $(VIEWS_CHECK)/bad

# $(call check_views_bad,MODE,FOLDER,LEF,CORNERS)
define check_views_bad
if $(call check_views,$(1),$(2),$(3),$(2),,$(4)) > $(2)/check.log 2>&1; then \
  tail -5 $(2)/check.log; echo "check-views-bad: the $(1) check passed its bad input"; status=1; \
else \
  cat $(2)/check.log; \
  while read -r expected; do \
    grep -q -F -- "$$expected" $(2)/check.log || { echo "check-views-bad: no '$$expected'"; status=1; }; \
  done < $(2)/expected.txt; \
fi
endef

check-views-bad: views-lib $(CHECK_VIEWS_SDC) $(VIEWS_CHECK_LEF)
	mkdir -p $(VIEWS_CHECK_BAD)
	python3 tests/cases/check_views_bad/edit_views.py $(LIBERTY_VIEWS) $(VIEWS_CHECK_LEF) $(VIEWS_CHECK_BAD)
	@start=$$SECONDS; status=0; \
	$(call check_views_bad,func,$(VIEWS_CHECK_BAD),$(VIEWS_CHECK_BAD)/fts_top.lef); \
	$(call check_views_bad,shift,$(VIEWS_CHECK_BAD)/shift,$(VIEWS_CHECK_LEF),slow); \
	echo "check-views-bad: $$((SECONDS - start)) s"; \
	test $$status -eq 0 && echo "check-views-bad: each check failed on its bad input"
