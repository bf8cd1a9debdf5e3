# Dasyure-CEM build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk

# Key a stage by its inputs' content and the key of the stage before it, so that dates never count.
# $(call key,FILES,UPSTREAM)
key = $(shell (echo '$(2) $(TOOL_VERSIONS)'; sha256sum $(sort $(1))) | sha256sum | cut -c1-16)

# Start a stage: clear its older stamps and open its log folder.
# $(call begin,BUILD,STAGE)
begin = mkdir -p $(1)/stamps $(1)/logs $(1)/reports && rm -f $(1)/stamps/$(2).*

.PHONY: help ci
help:
	@echo "tile: tile-synth tile-floorplan tile-global-place tile-place tile-timing tile-image tile-equiv tile-early tile-ci"
	@echo "top:  top-synth top-floorplan top-place (not yet written)"
	@echo "ci:   the continuous integration run"

ci: tile-ci

## Tile

TILE := cem_tile
TILE_BUILD := build/$(TILE)
TILE_REAL := $(shell realpath -m $(TILE_BUILD))
TILE_RTL := rtl/cem_pkg.sv rtl/cem_clock_gate.sv $(sort $(wildcard rtl/cem_tile*.sv))
TILE_PNG := build/$(TILE).png
TILE_SDC := constraints/$(TILE).func.sdc
TILE_LAYOUT_COMMON := $(TILE_SDC) flow/common/platform.tcl flow/common/design.tcl flow/common/checks.tcl flow/tile/settings.tcl

TILE_SYNTH_KEY := $(call key,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk tools/count_cells.awk)
TILE_FLOORPLAN_KEY := $(call key,$(TILE_LAYOUT_COMMON) flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl flow/common/scan_swap.tcl,$(TILE_SYNTH_KEY))
TILE_GLOBAL_PLACE_KEY := $(call key,$(TILE_LAYOUT_COMMON) flow/tile/global_place.tcl flow/common/scan_stitch.tcl,$(TILE_FLOORPLAN_KEY))
TILE_PLACE_KEY := $(call key,$(TILE_LAYOUT_COMMON) flow/tile/place.tcl,$(TILE_GLOBAL_PLACE_KEY))
TILE_TIMING_KEY := $(call key,$(TILE_LAYOUT_COMMON) flow/tile/timing.tcl,$(TILE_PLACE_KEY))
TILE_IMAGE_KEY := $(call key,flow/common/image.tcl,$(TILE_PLACE_KEY))

TILE_SYNTH := $(TILE_BUILD)/stamps/synth.$(TILE_SYNTH_KEY)
TILE_FLOORPLAN := $(TILE_BUILD)/stamps/floorplan.$(TILE_FLOORPLAN_KEY)
TILE_GLOBAL_PLACE := $(TILE_BUILD)/stamps/global_place.$(TILE_GLOBAL_PLACE_KEY)
TILE_PLACE := $(TILE_BUILD)/stamps/placed.$(TILE_PLACE_KEY)
TILE_TIMING := $(TILE_BUILD)/stamps/timing.$(TILE_TIMING_KEY)
TILE_IMAGE := $(TILE_BUILD)/stamps/image.$(TILE_IMAGE_KEY)

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-timing tile-image tile-ci
tile-synth: $(TILE_SYNTH)
tile-floorplan: $(TILE_FLOORPLAN)
tile-global-place: $(TILE_GLOBAL_PLACE)
tile-place: $(TILE_PLACE)
tile-timing: $(TILE_TIMING)
tile-image: $(TILE_IMAGE)

# synthesis, then cells by kind
$(TILE_SYNTH):
	$(call begin,$(TILE_BUILD),synth)
	$(call synthesize,$(TILE),$(TILE_BUILD)/synth,$(TILE_SDC),$(TILE_RTL)) 2>&1 | tee $(TILE_BUILD)/logs/synth.log
	$(call count_cells,$(TILE),$(TILE_BUILD)/synth/$(TILE).v,$(TILE_BUILD)/reports/synth_counts.txt)
	cat $(TILE_BUILD)/reports/synth_counts.txt
	touch $@

# Each layout stage saves its database and DEF in the tile's build folder.
$(TILE_FLOORPLAN): | $(TILE_SYNTH)
	$(call begin,$(TILE_BUILD),floorplan)
	BUILD=$(TILE_BUILD) $(call layout,flow/tile/floorplan.tcl) 2>&1 | tee $(TILE_BUILD)/logs/floorplan.log
	touch $@

$(TILE_GLOBAL_PLACE): | $(TILE_FLOORPLAN)
	$(call begin,$(TILE_BUILD),global_place)
	BUILD=$(TILE_BUILD) $(call layout,flow/tile/global_place.tcl) 2>&1 | tee $(TILE_BUILD)/logs/global_place.log
	touch $@

$(TILE_PLACE): | $(TILE_GLOBAL_PLACE)
	$(call begin,$(TILE_BUILD),placed)
	BUILD=$(TILE_BUILD) $(call layout,flow/tile/place.tcl) 2>&1 | tee $(TILE_BUILD)/logs/place.log
	touch $@

$(TILE_TIMING): | $(TILE_PLACE)
	$(call begin,$(TILE_BUILD),timing)
	BUILD=$(TILE_BUILD) $(call layout,flow/tile/timing.tcl) 2>&1 | tee $(TILE_BUILD)/logs/timing.log
	touch $@

# The picture is drawn by OpenROAD from the DEF, as the layout's own database is not readable there.
$(TILE_IMAGE): | $(TILE_PLACE)
	$(call begin,$(TILE_BUILD),image)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$${XDG_RUNTIME_DIR:-/tmp/runtime-$$(id -u)} \
	  IMAGE_DEF=$(TILE_BUILD)/placed.def IMAGE_PNG=$(TILE_PNG) \
	  openroad -no_init -exit flow/common/image.tcl 2>&1 | tee $(TILE_BUILD)/logs/image.log
	test -s $(TILE_PNG)
	touch $@

# Equivalence of a stage's netlist to the RTL, with scan held off: make tile-equiv-global_place or tile-equiv-placed.
# The checker refuses paths through links, so it runs in the build folder's real path.
TILE_EQUIV_STAGE ?= placed
.PHONY: tile-equiv
tile-equiv: tile-equiv-$(TILE_EQUIV_STAGE)
tile-equiv-global_place: | $(TILE_GLOBAL_PLACE)
tile-equiv-placed: | $(TILE_PLACE)
tile-equiv-%:
	rm -rf $(TILE_REAL)/equiv_$* && mkdir -p $(TILE_REAL)/equiv_$*/inputs
	cp -r $(TILE_BUILD)/synth/hints $(TILE_REAL)/equiv_$*/inputs/hints
	$(call reference,$(TILE),$(TILE_REAL)/equiv_$*/inputs/reference.v,$(TILE_RTL)) 2>&1 | tee $(TILE_REAL)/equiv_$*/reference.log
	NETLIST_IN=$(TILE_BUILD)/$*.odb NETLIST_OUT=$(TILE_REAL)/equiv_$*/inputs/netlist.v \
	  $(call layout,flow/common/write_netlist.tcl) 2>&1 | tee $(TILE_REAL)/equiv_$*/netlist.log
	$(call equivalence,$(TILE),$(TILE_REAL)/equiv_$*) 2>&1 | tee $(TILE_REAL)/equiv_$*/run.log
	@echo "equivalence: the $* netlist of $(TILE) equals the RTL"

# Early sign-off of the constraints and taps on a placed DEF.
TILE_EARLY_DEF ?= $(TILE_BUILD)/placed.def
.PHONY: tile-early
tile-early:
	test -s $(TILE_EARLY_DEF)
	signoff run signoff/$(TILE).toml --early $(TILE_EARLY_DEF)

# Continuous integration: through global placement, its equivalence and the early sign-off on it.
tile-ci: $(TILE_GLOBAL_PLACE)
	$(MAKE) tile-equiv TILE_EQUIV_STAGE=global_place
	$(MAKE) tile-early TILE_EARLY_DEF=$(TILE_BUILD)/global_place.def

## Top (placeholders, extended with the top's flow)

.PHONY: top-synth top-floorplan top-place
top-synth top-floorplan top-place:
	@echo "$@: the top's flow is not written yet"
	@false
