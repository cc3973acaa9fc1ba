# Antenna data on the tile's abstract, included from the Makefile
# write_abstract_lef gives the tile's pins no antenna areas, so the top's
# check_antennas would judge the nets into the tiles against nothing. The
# abstract with areas sits beside the plain one, and the top reads it in its
# place.
LEF_ANTENNA := scripts/lef_antenna.py
TILE_ANTENNA_DB ?= $(TILE_RESULTS)/6_final.odb
TILE_ANTENNA_SOURCE ?= $(TILE_RESULTS)/fts_tile.lef
TILE_ANTENNA_LEF ?= $(TILE_RESULTS)/fts_tile_antenna.lef

# Recipe line of the tile's views rules
tile_antenna_lef = $(LEF_ANTENNA) $(TILE_ANTENNA_DB) $(TILE_ANTENNA_SOURCE) $(TILE_ANTENNA_LEF) \
                     --table $(TILE_ANTENNA_LEF:.lef=.tsv)

.PHONY: antenna-lef-tile bad-antenna-lef-tile

antenna-lef-tile:
	$(tile_antenna_lef)

# Bad input: an abstract pin that the routed tile does not have
ANTENNA_BAD := build/checks/bad/lef_antenna
bad-antenna-lef-tile:
	mkdir -p $(ANTENNA_BAD)
	sed -f tests/cases/lef_antenna_bad/missing_pin.sed $(TILE_ANTENNA_SOURCE) > $(ANTENNA_BAD)/fts_tile.lef
	@if $(LEF_ANTENNA) $(TILE_ANTENNA_DB) $(ANTENNA_BAD)/fts_tile.lef $(ANTENNA_BAD)/fts_tile_antenna.lef \
	      > $(ANTENNA_BAD)/run.log 2>&1; then \
	  tail -5 $(ANTENNA_BAD)/run.log; echo "lef_antenna: passed its bad input"; exit 1; \
	elif grep -q 'FAIL  pin apply_spare: not a port' $(ANTENNA_BAD)/run.log; then \
	  grep -m2 '^FAIL' $(ANTENNA_BAD)/run.log; echo "lef_antenna: failed on its bad input"; \
	else \
	  tail -5 $(ANTENNA_BAD)/run.log; echo "lef_antenna: failed, but not on the fault in its bad input"; exit 1; \
	fi
