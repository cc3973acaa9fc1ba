# Release 1.2: the saturation flags of STATUS as a functional ECO on the
# signed-off top of release 1.1.1, included from the Makefile
# The released RTL, bench and flow stay as they are. The patch holds every
# change to the RTL, model, bench and cases, and is applied to a copy under
# build/eco/src, which the ECO's synthesis and sign-off read.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/status_flags.patch
ECO_SRC_FILES := design.json $(wildcard rtl/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f 2>/dev/null | sort)

.PHONY: eco-src eco-synth eco-top signoff-top-eco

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

$(ECO)/synth.hash: FORCE
	+@scripts/content_stamp.py $@ --stamp $(@:.hash=.stamp) --settings '$(FLOW_RECORD) $(ECO_SYNTH_ARGS)' \
	  $(ECO)/src.stamp $(filter-out %/fts_tile_ports.v,$(TOP_INPUTS_synth)) $(TOP_WORK)/fts_tile_ports.v

$(ECO)/synth.stamp: $(ECO)/src.stamp $(TOP_WORK)/fts_tile_ports.v $(ECO)/synth.hash
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	cp $(TOP_WORK)/fts_tile_ports.v $(ECO_SYNTH)/fts_tile_ports.v
	$(ORFS) $(ECO_SYNTH_ARGS) synth
	cp $(@:.stamp=.hash) $@

eco-synth: $(ECO)/synth.stamp
