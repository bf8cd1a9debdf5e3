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
	@echo "tile: tile-synth tile-floorplan tile-global-place tile-place tile-timing tile-cts tile-route tile-eco tile-final tile-image tile-views tile-equiv tile-early tile-ci"
	@echo "top:  top-synth top-floorplan top-place top-cts top-route top-eco top-final top-image top-early top-check top-ci"
	@echo "1.1:  eco1-source eco1-patch-test tile-eco1-synth tile-eco1 tile-eco1-final tile-eco1-views tile-eco1-image top-eco1 top-eco1-image checks-eco1 handoff-eco1"
	@echo "1.2:  tile-1p2-STAGE top-1p2-STAGE (any stage above) checks-1p2 handoff-1p2 signoff-1.2 hold-diagnosis"
	@echo "1.3:  eco2-source eco2-patch-test top-1p3-synth top-1p3 top-1p3-image tile-1p3 checks-1p3 handoff-1p3 signoff-1.3"
	@echo "all:  handoff signoff signoff-1.0 signoff-1.1 signoff-1.2 build-1.x signoff-runs-1.x signoff-tile-1.x signoff-top-1.x checks-1.x checks check-selftests"
	@echo "ci:   the continuous integration run"

# Continuous integration: both levels' function checks, the tile through global placement and the placed top.
ci:
	scripts/ci.sh

# A release's own layout settings, read by flow/tile/settings.tcl and flow/top/settings.tcl: make FLOW_RELEASE=1p2 ...
FLOW_RELEASE ?=
export FLOW_RELEASE
TILE_RELEASE_SETTINGS := $(if $(FLOW_RELEASE),flow/tile/release_$(FLOW_RELEASE).tcl)
TOP_RELEASE_SETTINGS := $(if $(FLOW_RELEASE),flow/top/release_$(FLOW_RELEASE).tcl)

# The sign-off configurations that the early checks run, release 1.0's unless a release names its own.
TILE_CONFIG ?= cem_tile
TOP_CONFIG ?= cem_top

## Tile

TILE := cem_tile
TILE_BUILD := build/$(TILE)
TILE_REAL := $(shell realpath -m $(TILE_BUILD))
TILE_RTL := rtl/cem_pkg.sv rtl/cem_clock_gate.sv $(sort $(wildcard rtl/cem_tile*.sv))
TILE_PNG := build/$(TILE).png
TILE_SDC := constraints/$(TILE).func.sdc
TILE_LAYOUT_COMMON := $(TILE_SDC) flow/common/platform.tcl flow/common/design.tcl flow/common/checks.tcl flow/tile/settings.tcl $(TILE_RELEASE_SETTINGS)
TILE_CORNERS_COMMON := $(TILE_SDC) flow/common/corners.tcl flow/common/design.tcl flow/common/checks.tcl flow/common/summary.tcl flow/tile/settings.tcl $(TILE_RELEASE_SETTINGS)

TILE_SYNTH_KEY := $(call key,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk tools/count_cells.awk)
TILE_FLOORPLAN_KEY := $(call key,$(TILE_LAYOUT_COMMON) flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl flow/common/scan_swap.tcl,$(TILE_SYNTH_KEY))
TILE_GLOBAL_PLACE_KEY := $(call key,$(TILE_LAYOUT_COMMON) flow/tile/global_place.tcl flow/common/scan_stitch.tcl,$(TILE_FLOORPLAN_KEY))
TILE_PLACE_KEY := $(call key,$(TILE_LAYOUT_COMMON) flow/tile/place.tcl flow/common/spare_cells.tcl,$(TILE_GLOBAL_PLACE_KEY))
TILE_TIMING_KEY := $(call key,$(TILE_LAYOUT_COMMON) flow/tile/timing.tcl,$(TILE_PLACE_KEY))
TILE_CTS_KEY := $(call key,$(TILE_CORNERS_COMMON) flow/tile/cts.tcl flow/common/clock_taps.tcl flow/common/scan_order.tcl flow/common/port_buffers.tcl,$(TILE_PLACE_KEY))
TILE_ROUTE_KEY := $(call key,$(TILE_CORNERS_COMMON) flow/tile/route.tcl flow/common/port_buffers.tcl,$(TILE_CTS_KEY))
TILE_ECO_KEY := $(call key,$(TILE_CORNERS_COMMON) flow/tile/eco.tcl flow/common/eco.tcl,$(TILE_ROUTE_KEY))
TILE_FINAL_KEY := $(call key,$(TILE_CORNERS_COMMON) flow/tile/final.tcl flow/common/merge_gds.py flow/common/spare_cells.tcl,$(TILE_ECO_KEY))
TILE_IMAGE_KEY := $(call key,flow/common/image.tcl,$(TILE_FINAL_KEY))

TILE_SYNTH := $(TILE_BUILD)/stamps/synth.$(TILE_SYNTH_KEY)
TILE_FLOORPLAN := $(TILE_BUILD)/stamps/floorplan.$(TILE_FLOORPLAN_KEY)
TILE_GLOBAL_PLACE := $(TILE_BUILD)/stamps/global_place.$(TILE_GLOBAL_PLACE_KEY)
TILE_PLACE := $(TILE_BUILD)/stamps/placed.$(TILE_PLACE_KEY)
TILE_TIMING := $(TILE_BUILD)/stamps/timing.$(TILE_TIMING_KEY)
TILE_CTS := $(TILE_BUILD)/stamps/cts.$(TILE_CTS_KEY)
TILE_ROUTE := $(TILE_BUILD)/stamps/route.$(TILE_ROUTE_KEY)
TILE_ECO := $(TILE_BUILD)/stamps/eco.$(TILE_ECO_KEY)
TILE_FINAL := $(TILE_BUILD)/stamps/final.$(TILE_FINAL_KEY)
TILE_IMAGE := $(TILE_BUILD)/stamps/image.$(TILE_IMAGE_KEY)

# The views are written from the latest tile stage: a later stage takes over by naming its database and stamp here.
TILE_VIEWS_SOURCE := final/$(TILE)
TILE_VIEWS_AFTER := $(TILE_FINAL)
TILE_VIEWS_KEY := $(call key,$(TILE_SDC) flow/tile/settings.tcl $(TILE_RELEASE_SETTINGS) flow/common/design.tcl flow/common/checks.tcl flow/tile/views.tcl,$(TILE_VIEWS_SOURCE) $(notdir $(TILE_VIEWS_AFTER)))
TILE_VIEWS := $(TILE_BUILD)/stamps/views.$(TILE_VIEWS_KEY)

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-timing tile-cts tile-route tile-eco tile-final tile-image tile-views tile-ci
tile-synth: $(TILE_SYNTH)
tile-floorplan: $(TILE_FLOORPLAN)
tile-global-place: $(TILE_GLOBAL_PLACE)
tile-place: $(TILE_PLACE)
tile-timing: $(TILE_TIMING)
tile-cts: $(TILE_CTS)
tile-route: $(TILE_ROUTE)
tile-eco: $(TILE_ECO)
tile-final: $(TILE_FINAL)
tile-image: $(TILE_IMAGE)
tile-views: $(TILE_VIEWS)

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

# Clock tree, then setup and hold repair at both corners.
$(TILE_CTS): | $(TILE_PLACE)
	$(call begin,$(TILE_BUILD),cts)
	BUILD=$(TILE_BUILD) $(call layout,flow/tile/cts.tcl) 2>&1 | tee $(TILE_BUILD)/logs/cts.log
	touch $@

# Global route, which stops on overflow, repair on its wires, then detailed route, which stops on any marker.
$(TILE_ROUTE): | $(TILE_CTS)
	$(call begin,$(TILE_BUILD),route)
	BUILD=$(TILE_BUILD) $(call layout,flow/tile/route.tcl) 2>&1 | tee $(TILE_BUILD)/logs/route.log
	touch $@

# ECO on extracted wires: repair what misses the margins and route the change, or keep the routed design.
$(TILE_ECO): | $(TILE_ROUTE)
	$(call begin,$(TILE_BUILD),eco)
	BUILD=$(TILE_BUILD) $(call layout,flow/tile/eco.tcl) 2>&1 | tee $(TILE_BUILD)/logs/eco.log
	touch $@

# Fill, the final database, DEF and netlist, then the GDS merged with the kit's cells by KLayout.
$(TILE_FINAL): | $(TILE_ECO)
	$(call begin,$(TILE_BUILD),final)
	BUILD=$(TILE_BUILD) $(call layout,flow/tile/final.tcl) 2>&1 | tee $(TILE_BUILD)/logs/final.log
	GDS_DEF=$(TILE_BUILD)/final/$(TILE).def GDS_OUT=$(TILE_BUILD)/final/$(TILE).gds \
	  klayout -zz -r flow/common/merge_gds.py 2>&1 | tee $(TILE_BUILD)/logs/gds.log
	test -s $(TILE_BUILD)/final/$(TILE).gds
	touch $@

# The picture is drawn by OpenROAD from the DEF, as the layout's own database is not readable there.
$(TILE_IMAGE): | $(TILE_FINAL)
	$(call begin,$(TILE_BUILD),image)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$${XDG_RUNTIME_DIR:-/tmp/runtime-$$(id -u)} \
	  IMAGE_DEF=$(TILE_BUILD)/final/$(TILE).def IMAGE_PNG=$(TILE_PNG) \
	  openroad -no_init -exit flow/common/image.tcl 2>&1 | tee $(TILE_BUILD)/logs/image.log
	test -s $(TILE_PNG)
	touch $@

# Abstract and timing views for the top, each corner's Liberty in a session of its own.
$(TILE_VIEWS): | $(TILE_VIEWS_AFTER)
	$(call begin,$(TILE_BUILD),views)
	for corner in slow typical fast; do \
	  BUILD=$(TILE_BUILD) VIEW_SOURCE=$(TILE_VIEWS_SOURCE) VIEW_CORNER=$$corner $(call layout,flow/tile/views.tcl) 2>&1 | tee $(TILE_BUILD)/logs/views_$$corner.log; \
	done
	test -s $(TILE_BUILD)/views/$(TILE).lef
	touch $@

# Equivalence of a stage's netlist to the RTL, with scan held off: make tile-equiv-global_place, tile-equiv-placed or tile-equiv-route.
# The checker refuses paths through links, so it runs in the build folder's real path.
TILE_EQUIV_STAGE ?= placed
.PHONY: tile-equiv
tile-equiv: tile-equiv-$(TILE_EQUIV_STAGE)
tile-equiv-global_place: | $(TILE_GLOBAL_PLACE)
tile-equiv-placed: | $(TILE_PLACE)
tile-equiv-route: | $(TILE_ROUTE)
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
	signoff run signoff/$(TILE_CONFIG).toml --early $(TILE_EARLY_DEF)

# Continuous integration: through global placement, its equivalence, the early sign-off and the floorplan check on it.
tile-ci: $(TILE_GLOBAL_PLACE)
	$(MAKE) tile-equiv TILE_EQUIV_STAGE=global_place
	$(MAKE) tile-early TILE_EARLY_DEF=$(TILE_BUILD)/global_place.def
	CHECK_LEVEL=tile CHECK_DEF=$(TILE_BUILD)/global_place.def openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(TILE_BUILD)/logs/check_floorplan.log
	CHECK_SCRATCH=$(TILE_BUILD)/check_self_test scripts/test_check_floorplan.sh tile $(TILE_BUILD)/global_place.def

## Top

TOP := cem_top
TOP_BUILD := build/$(TOP)
TOP_RTL := rtl/cem_pkg.sv rtl/cem_clock_gate.sv rtl/cem_sync.sv rtl/cem_reset_sync.sv rtl/cem_hist_ram.sv rtl/cem_prof_ram.sv \
  rtl/cem_input_regs.sv rtl/cem_feeder.sv rtl/cem_history_pointer.sv rtl/cem_loader_slice.sv rtl/cem_loader.sv \
  rtl/cem_config.sv rtl/cem_ring.sv rtl/cem_top.sv
TOP_PNG := build/$(TOP).png
TOP_SDC := constraints/$(TOP).func.sdc
TOP_LAYOUT_COMMON := $(TOP_SDC) flow/common/platform.tcl flow/common/design.tcl flow/common/checks.tcl flow/top/settings.tcl $(TOP_RELEASE_SETTINGS)
TOP_CORNERS_COMMON := $(TOP_SDC) flow/common/corners.tcl flow/common/design.tcl flow/common/checks.tcl flow/common/summary.tcl flow/top/settings.tcl $(TOP_RELEASE_SETTINGS)

# The tile is a black box, read from its slow view, and the memories' views come last.
MEMORY_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
TOP_MACRO_LIBS := $(TILE_BUILD)/views/$(TILE)_slow.lib $(MEMORY_LIBS)

TOP_SYNTH_KEY := $(call key,$(TOP_RTL) $(TOP_SDC) $(MEMORY_LIBS) tools/synth.tcl tools/tools.mk tools/count_cells.awk,$(TILE_VIEWS_KEY))
TOP_FLOORPLAN_KEY := $(call key,$(TOP_LAYOUT_COMMON) flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl,$(TOP_SYNTH_KEY))
TOP_PLACE_KEY := $(call key,$(TOP_LAYOUT_COMMON) flow/top/place.tcl flow/top/scan_stitch.tcl flow/common/spare_cells.tcl,$(TOP_FLOORPLAN_KEY))
TOP_CTS_KEY := $(call key,$(TOP_CORNERS_COMMON) flow/top/cts.tcl flow/top/tile_clocks.tcl flow/common/clock_taps.tcl flow/common/scan_order.tcl flow/common/port_buffers.tcl,$(TOP_PLACE_KEY))
TOP_ROUTE_KEY := $(call key,$(TOP_CORNERS_COMMON) flow/top/global_route.tcl flow/top/route.tcl flow/top/tile_clocks.tcl flow/common/port_buffers.tcl,$(TOP_CTS_KEY))
TOP_ECO_KEY := $(call key,$(TOP_CORNERS_COMMON) flow/top/eco.tcl flow/common/eco.tcl,$(TOP_ROUTE_KEY))
TOP_FINAL_KEY := $(call key,$(TOP_CORNERS_COMMON) flow/top/final.tcl flow/top/merge_gds.py flow/common/spare_cells.tcl,$(TOP_ECO_KEY))
TOP_IMAGE_KEY := $(call key,flow/top/picture.tcl,$(TOP_FINAL_KEY))

TOP_SYNTH := $(TOP_BUILD)/stamps/synth.$(TOP_SYNTH_KEY)
TOP_FLOORPLAN := $(TOP_BUILD)/stamps/floorplan.$(TOP_FLOORPLAN_KEY)
TOP_PLACE := $(TOP_BUILD)/stamps/placed.$(TOP_PLACE_KEY)
TOP_CTS := $(TOP_BUILD)/stamps/cts.$(TOP_CTS_KEY)
TOP_ROUTE := $(TOP_BUILD)/stamps/route.$(TOP_ROUTE_KEY)
TOP_ECO := $(TOP_BUILD)/stamps/eco.$(TOP_ECO_KEY)
TOP_FINAL := $(TOP_BUILD)/stamps/final.$(TOP_FINAL_KEY)
TOP_IMAGE := $(TOP_BUILD)/stamps/image.$(TOP_IMAGE_KEY)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-image top-early top-check top-ci
top-synth: $(TOP_SYNTH)
top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACE)
top-cts: $(TOP_CTS)
top-route: $(TOP_ROUTE)
top-eco: $(TOP_ECO)
top-final: $(TOP_FINAL)
top-image: $(TOP_IMAGE)

# synthesis on the tile's views, then cells by kind
$(TOP_SYNTH): | $(TILE_VIEWS)
	$(call begin,$(TOP_BUILD),synth)
	$(call synthesize,$(TOP),$(TOP_BUILD)/synth,$(TOP_SDC),$(TOP_RTL) $(TOP_MACRO_LIBS)) 2>&1 | tee $(TOP_BUILD)/logs/synth.log
	$(call count_cells,$(TOP),$(TOP_BUILD)/synth/$(TOP).v,$(TOP_BUILD)/reports/synth_counts.txt,$(TOP_MACRO_LIBS))
	cat $(TOP_BUILD)/reports/synth_counts.txt
	touch $@

# Each layout stage saves its database and DEF in the top's build folder.
$(TOP_FLOORPLAN): | $(TOP_SYNTH)
	$(call begin,$(TOP_BUILD),floorplan)
	BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) $(call layout,flow/top/floorplan.tcl) 2>&1 | tee $(TOP_BUILD)/logs/floorplan.log
	touch $@

$(TOP_PLACE): | $(TOP_FLOORPLAN)
	$(call begin,$(TOP_BUILD),placed)
	BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) $(call layout,flow/top/place.tcl) 2>&1 | tee $(TOP_BUILD)/logs/place.log
	touch $@

# Clock trees with the memories on the register tree, then setup and hold repair at both corners.
$(TOP_CTS): | $(TOP_PLACE)
	$(call begin,$(TOP_BUILD),cts)
	BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) $(call layout,flow/top/cts.tcl) 2>&1 | tee $(TOP_BUILD)/logs/cts.log
	touch $@

# Global route, which stops on overflow, setup repair on its wires, detailed route, then hold repair on the extracted wires
# and a second detailed route, which stops on any marker.
$(TOP_ROUTE): | $(TOP_CTS)
	$(call begin,$(TOP_BUILD),route)
	BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) $(call layout,flow/top/route.tcl) 2>&1 | tee $(TOP_BUILD)/logs/route.log
	touch $@

# ECO on extracted wires, with the tiles' clocks and the memories' clock buffers kept as routing left them.
$(TOP_ECO): | $(TOP_ROUTE)
	$(call begin,$(TOP_BUILD),eco)
	BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) $(call layout,flow/top/eco.tcl) 2>&1 | tee $(TOP_BUILD)/logs/eco.log
	touch $@

# Global route and setup repair alone, to judge a floorplan before detailed routing: make top-global-route.
.PHONY: top-global-route
top-global-route: | $(TOP_CTS)
	BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) $(call layout,flow/top/global_route.tcl) 2>&1 | tee $(TOP_BUILD)/logs/global_route.log

# Fill, the final database, DEF and netlist, then the GDS merged with the tile's layout and the kit's cells by KLayout.
$(TOP_FINAL): | $(TOP_ECO)
	$(call begin,$(TOP_BUILD),final)
	BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) $(call layout,flow/top/final.tcl) 2>&1 | tee $(TOP_BUILD)/logs/final.log
	GDS_DEF=$(TOP_BUILD)/final/$(TOP).def GDS_OUT=$(TOP_BUILD)/final/$(TOP).gds \
	  TILE_LEF=$(TILE_BUILD)/views/$(TILE).lef TILE_GDS=$(TILE_BUILD)/final/$(TILE).gds \
	  klayout -zz -r flow/top/merge_gds.py 2>&1 | tee $(TOP_BUILD)/logs/gds.log
	test -s $(TOP_BUILD)/final/$(TOP).gds
	touch $@

# The picture of the routed top, drawn by OpenROAD from the final DEF.
$(TOP_IMAGE): | $(TOP_FINAL)
	$(call begin,$(TOP_BUILD),image)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$${XDG_RUNTIME_DIR:-/tmp/runtime-$$(id -u)} \
	  BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) STAGE=final/$(TOP) IMAGE_PNG=$(TOP_PNG) \
	  openroad -no_init -exit flow/top/picture.tcl 2>&1 | tee $(TOP_BUILD)/logs/image.log
	test -s $(TOP_PNG)
	touch $@

# Early sign-off of the constraints and taps on a placed DEF.
TOP_EARLY_DEF ?= $(TOP_BUILD)/placed.def
top-early:
	test -s $(TOP_EARLY_DEF)
	signoff run -j 4 signoff/$(TOP_CONFIG).toml --early $(TOP_EARLY_DEF)

# Floorplan and scan check of a placed DEF, and its self-test.
TOP_CHECK_DEF ?= $(TOP_BUILD)/placed.def
top-check:
	CHECK_LEVEL=top CHECK_DEF=$(TOP_CHECK_DEF) TILE_BUILD=$(TILE_BUILD) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/check_floorplan.log
	CHECK_SCRATCH=$(TOP_BUILD)/check_self_test TILE_BUILD=$(TILE_BUILD) scripts/test_check_floorplan.sh top $(TOP_CHECK_DEF)

# Continuous integration: synthesis on the tile's views, placement, the early sign-off and the floorplan check.
top-ci: $(TOP_PLACE)
	$(MAKE) top-early
	$(MAKE) top-check

## Project checks

include tools/checks.mk

# The checks read whatever the build holds and build nothing, so a missing netlist or report fails them.
CHECKS_BUILD := build/checks
CHECK_SEED ?= 1
CHECK_TILE_NETLIST ?= $(firstword $(wildcard $(TILE_BUILD)/final/$(TILE).v) $(TILE_BUILD)/placed.odb)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_BUILD)/final/$(TOP).v) $(TOP_BUILD)/placed.odb)
CHECK_RTL := $(TOP_RTL) $(filter-out $(TOP_RTL),$(TILE_RTL))
check_environment = SIMULATE=$(SIMULATE) LAYOUT='$(call layout,)' CHECK_SEED=$(CHECK_SEED)

.PHONY: checks check-selftests check-scan-tile check-scan-top check-reset-x check-latency
.PHONY: check-scan-tile-selftest check-scan-top-selftest check-reset-x-selftest check-latency-selftest
checks: check-scan-tile check-scan-top check-reset-x check-latency
check-selftests: check-scan-tile-selftest check-scan-top-selftest check-reset-x-selftest check-latency-selftest

# Scan shift through every chain of a level's netlist, against its chain report.
check-scan-tile:
	$(check_environment) CHECK_NETLIST=$(CHECK_TILE_NETLIST) CHECK_SCRATCH=$(CHECKS_BUILD)/scan_tile scripts/check_scan.sh tile

check-scan-top:
	$(check_environment) CHECK_NETLIST=$(CHECK_TOP_NETLIST) CHECK_SCRATCH=$(CHECKS_BUILD)/scan_top scripts/check_scan.sh top

check-scan-tile-selftest:
	$(check_environment) CHECK_NETLIST=$(CHECK_TILE_NETLIST) CHECK_SCRATCH=$(CHECKS_BUILD)/scan_tile_selftest scripts/test_check_scan.sh tile

check-scan-top-selftest:
	$(check_environment) CHECK_NETLIST=$(CHECK_TOP_NETLIST) CHECK_SCRATCH=$(CHECKS_BUILD)/scan_top_selftest scripts/test_check_scan.sh top

# No control output unknown after both resets, on the top's RTL and on its netlist with the tiles' netlists.
check-reset-x:
	$(check_environment) CHECK_RTL='$(CHECK_RTL)' CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	  CHECK_SCRATCH=$(CHECKS_BUILD)/reset_x scripts/check_reset_x.sh

check-reset-x-selftest:
	$(check_environment) CHECK_RTL='$(CHECK_RTL)' CHECK_SCRATCH=$(CHECKS_BUILD)/reset_x_selftest scripts/test_check_reset_x.sh

# Latency of every lane from the input register to the output register, on the RTL.
check-latency:
	$(check_environment) CHECK_RTL='$(CHECK_RTL)' CHECK_SCRATCH=$(CHECKS_BUILD)/latency scripts/check_latency.sh

check-latency-selftest:
	$(check_environment) CHECK_RTL='$(CHECK_RTL)' CHECK_SCRATCH=$(CHECKS_BUILD)/latency_selftest scripts/test_check_latency.sh

# Power, clock gating, threshold voltage mix, utilization and flat timing of the whole design, on the final netlists.
# The first three take the top's placed netlist while it is not routed, and say so; flat timing fails until it is.
CHECK_TOP_FINAL := $(TOP_BUILD)/final/$(TOP).v
check_design_environment = $(check_environment) SIMULATE_ACTIVITY=$(SIMULATE_ACTIVITY) CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST)

.PHONY: check-power check-gating check-vt check-utilization check-flat-timing
.PHONY: check-power-selftest check-gating-selftest check-vt-selftest check-utilization-selftest check-flat-timing-selftest
checks: check-power check-gating check-vt check-utilization check-flat-timing
check-selftests: check-power-selftest check-gating-selftest check-vt-selftest check-utilization-selftest check-flat-timing-selftest
check-selftests: check-hold-cells-selftest check-macro-places-selftest

# Idle, partial and full-load standard-cell power from the bench's runs on the netlists; figures in build/checks/power/power.txt.
check-power:
	$(check_design_environment) CHECK_SCRATCH=$(CHECKS_BUILD)/power scripts/check_power.sh

# The self-test takes its activity from the latest check-power run.
check-power-selftest:
	$(check_design_environment) CHECK_POWER_GOOD=$(CHECKS_BUILD)/power CHECK_SCRATCH=$(CHECKS_BUILD)/power_selftest scripts/test_check_power.sh

# Flops behind clock gates, traced on both levels' netlists.
check-gating:
	$(check_design_environment) CHECK_SCRATCH=$(CHECKS_BUILD)/gating scripts/check_gating.sh

check-gating-selftest:
	$(check_design_environment) CHECK_SCRATCH=$(CHECKS_BUILD)/gating_selftest scripts/test_check_gating.sh

# SLVT share of the cells of every tile and the top.
check-vt:
	$(check_design_environment) CHECK_SCRATCH=$(CHECKS_BUILD)/vt scripts/check_vt.sh

check-vt-selftest:
	$(check_design_environment) CHECK_SCRATCH=$(CHECKS_BUILD)/vt_selftest scripts/test_check_vt.sh

# Final utilization of the tile and of the top's west strip with its memories.
check-utilization:
	CHECK_SCRATCH=$(CHECKS_BUILD)/utilization scripts/check_utilization.sh

check-utilization-selftest:
	CHECK_SCRATCH=$(CHECKS_BUILD)/utilization_selftest scripts/test_check_utilization.sh

# Setup and hold of the top with all eight tiles and both levels' parasitics, in both modes at both corners.
check-flat-timing:
	$(check_environment) CHECK_TOP_NETLIST=$(CHECK_TOP_FINAL) CHECK_SCRATCH=$(CHECKS_BUILD)/flat_timing scripts/check_flat_timing.sh

check-flat-timing-selftest:
	$(check_environment) CHECK_TOP_NETLIST=$(CHECK_TOP_FINAL) CHECK_SCRATCH=$(CHECKS_BUILD)/flat_timing_selftest scripts/test_check_flat_timing.sh

## Release 1.1

# Release 1.1 saturates a filtered code to -127 to 127. It is an ECO on the routed databases of release 1.0, which the stages
# above rebuild from the frozen sources. The change is a patch, applied to a copy of the sources under build/.
ECO1_SRC := build/eco1/src
ECO1_PATCH := eco/cem_eco1.patch
# Of the documents, the copy takes the two that the patches change, so that editing the others rebuilds nothing.
ECO_DOCS := doc/spec.rst doc/interface.rst
ECO1_COPIED := $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.sv tb/*.sv) $(ECO_DOCS))
ECO1_SRC_KEY := $(call key,$(ECO1_PATCH) $(ECO1_COPIED))
ECO1_SRC_STAMP := build/eco1/stamps/src.$(ECO1_SRC_KEY)

TILE_ECO1 := cem_tile_eco1
TILE_ECO1_BUILD := build/$(TILE_ECO1)
TILE_ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(TILE_RTL))
TILE_ECO1_PNG := build/$(TILE_ECO1).png
TILE_ECO1_SYNTH_KEY := $(call key,$(TILE_SDC) tools/synth.tcl tools/tools.mk tools/count_cells.awk,$(ECO1_SRC_KEY))
TILE_ECO1_PATCH_KEY := $(call key,$(TILE_CORNERS_COMMON) eco/tile.tcl flow/common/eco.tcl,$(TILE_ECO1_SYNTH_KEY) $(TILE_FINAL_KEY))
TILE_ECO1_FINAL_KEY := $(call key,$(TILE_CORNERS_COMMON) flow/tile/final.tcl flow/common/merge_gds.py,$(TILE_ECO1_PATCH_KEY))
TILE_ECO1_VIEWS_KEY := $(call key,$(TILE_SDC) flow/tile/settings.tcl flow/common/design.tcl flow/common/checks.tcl flow/tile/views.tcl,$(TILE_ECO1_FINAL_KEY))
TILE_ECO1_IMAGE_KEY := $(call key,flow/common/image.tcl eco/picture.tcl,$(TILE_ECO1_FINAL_KEY))

TILE_ECO1_SYNTH := $(TILE_ECO1_BUILD)/stamps/synth.$(TILE_ECO1_SYNTH_KEY)
TILE_ECO1_PATCHED := $(TILE_ECO1_BUILD)/stamps/patch.$(TILE_ECO1_PATCH_KEY)
TILE_ECO1_FINAL := $(TILE_ECO1_BUILD)/stamps/final.$(TILE_ECO1_FINAL_KEY)
TILE_ECO1_VIEWS := $(TILE_ECO1_BUILD)/stamps/views.$(TILE_ECO1_VIEWS_KEY)
TILE_ECO1_IMAGE := $(TILE_ECO1_BUILD)/stamps/image.$(TILE_ECO1_IMAGE_KEY)

TOP_ECO1 := cem_top_eco1
TOP_ECO1_BUILD := build/$(TOP_ECO1)
TOP_ECO1_PNG := build/$(TOP_ECO1).png
TOP_ECO1_KEY := $(call key,$(TOP_CORNERS_COMMON) eco/top.tcl eco/start_db.tcl flow/top/merge_gds.py,$(TOP_FINAL_KEY) $(TILE_ECO1_VIEWS_KEY))
TOP_ECO1_IMAGE_KEY := $(call key,flow/top/picture.tcl,$(TOP_ECO1_KEY))
TOP_ECO1_FINAL := $(TOP_ECO1_BUILD)/stamps/final.$(TOP_ECO1_KEY)
TOP_ECO1_IMAGE := $(TOP_ECO1_BUILD)/stamps/image.$(TOP_ECO1_IMAGE_KEY)

.PHONY: eco1-source eco1-patch-test tile-eco1-synth tile-eco1 tile-eco1-final tile-eco1-views tile-eco1-image top-eco1 top-eco1-image
eco1-source: $(ECO1_SRC_STAMP)
tile-eco1-synth: $(TILE_ECO1_SYNTH)
tile-eco1: $(TILE_ECO1_PATCHED)
tile-eco1-final: $(TILE_ECO1_FINAL)
tile-eco1-views: $(TILE_ECO1_VIEWS)
tile-eco1-image: $(TILE_ECO1_IMAGE)
top-eco1: $(TOP_ECO1_FINAL)
top-eco1-image: $(TOP_ECO1_IMAGE)

# Copy the frozen sources and apply the patch, which must fit exactly.
$(ECO1_SRC_STAMP):
	$(call begin,build/eco1,src)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	mkdir -p $(ECO1_SRC)/doc
	cp $(ECO_DOCS) $(ECO1_SRC)/doc/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH) 2>&1 | tee build/eco1/logs/src.log
	touch $@

# The patch applies to a fresh copy and changes nothing but what it says, and the check fails on a copy edited elsewhere.
eco1-patch-test: | $(ECO1_SRC_STAMP)
	CHECK_SCRATCH=build/eco1/patch_test scripts/check_eco_patch.sh
	CHECK_SCRATCH=build/eco1/patch_test_selftest scripts/test_check_eco_patch.sh

# synthesis of the patched tile, which the equivalence checks take as the reference
$(TILE_ECO1_SYNTH): | $(ECO1_SRC_STAMP)
	$(call begin,$(TILE_ECO1_BUILD),synth)
	$(call synthesize,$(TILE),$(TILE_ECO1_BUILD)/synth,$(TILE_SDC),$(TILE_ECO1_RTL)) 2>&1 | tee $(TILE_ECO1_BUILD)/logs/synth.log
	$(call count_cells,$(TILE),$(TILE_ECO1_BUILD)/synth/$(TILE).v,$(TILE_ECO1_BUILD)/reports/synth_counts.txt)
	cat $(TILE_ECO1_BUILD)/reports/synth_counts.txt
	touch $@

# The patch on release 1.0's final tile: new cells in free sites with every other cell locked, the changed nets routed anew,
# then repair on extracted wires where a margin is missed.
$(TILE_ECO1_PATCHED): | $(TILE_ECO1_SYNTH) $(TILE_FINAL)
	$(call begin,$(TILE_ECO1_BUILD),patch)
	BUILD=$(TILE_ECO1_BUILD) ECO_START=$(TILE_BUILD)/final/$(TILE).odb $(call layout,eco/tile.tcl) 2>&1 | tee $(TILE_ECO1_BUILD)/logs/patch.log
	touch $@

# Fill, the final database, DEF and netlist, and the GDS, as for release 1.0.
$(TILE_ECO1_FINAL): | $(TILE_ECO1_PATCHED)
	$(call begin,$(TILE_ECO1_BUILD),final)
	BUILD=$(TILE_ECO1_BUILD) $(call layout,flow/tile/final.tcl) 2>&1 | tee $(TILE_ECO1_BUILD)/logs/final.log
	GDS_DEF=$(TILE_ECO1_BUILD)/final/$(TILE).def GDS_OUT=$(TILE_ECO1_BUILD)/final/$(TILE).gds \
	  klayout -zz -r flow/common/merge_gds.py 2>&1 | tee $(TILE_ECO1_BUILD)/logs/gds.log
	test -s $(TILE_ECO1_BUILD)/final/$(TILE).gds
	touch $@

$(TILE_ECO1_VIEWS): | $(TILE_ECO1_FINAL)
	$(call begin,$(TILE_ECO1_BUILD),views)
	for corner in slow typical fast; do \
	  BUILD=$(TILE_ECO1_BUILD) VIEW_SOURCE=final/$(TILE) VIEW_CORNER=$$corner $(call layout,flow/tile/views.tcl) 2>&1 | tee $(TILE_ECO1_BUILD)/logs/views_$$corner.log; \
	done
	test -s $(TILE_ECO1_BUILD)/views/$(TILE).lef
	touch $@

# The tile of release 1.1 and, in build/cem_tile_eco1_patch.png, its patch cells highlighted on the cells alone.
$(TILE_ECO1_IMAGE): | $(TILE_ECO1_FINAL)
	$(call begin,$(TILE_ECO1_BUILD),image)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$${XDG_RUNTIME_DIR:-/tmp/runtime-$$(id -u)} \
	  IMAGE_DEF=$(TILE_ECO1_BUILD)/final/$(TILE).def IMAGE_PNG=$(TILE_ECO1_PNG) \
	  openroad -no_init -exit flow/common/image.tcl 2>&1 | tee $(TILE_ECO1_BUILD)/logs/image.log
	test -s $(TILE_ECO1_PNG)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$${XDG_RUNTIME_DIR:-/tmp/runtime-$$(id -u)} \
	  IMAGE_DEF=$(TILE_ECO1_BUILD)/final/$(TILE).def IMAGE_PNG=build/$(TILE_ECO1)_patch.png \
	  openroad -no_init -exit eco/picture.tcl 2>&1 | tee $(TILE_ECO1_BUILD)/logs/patch_image.log
	test -s build/$(TILE_ECO1)_patch.png
	touch $@

# The top of release 1.0 timed with the patched tile's views and kept as it is, with the GDS merged from the patched tile.
# The sign-off's frozen check starts from release 1.0's final top, read from its DEF into a database of its own format: the
# ECO's DEF is byte for byte release 1.0's, and the check refuses a start file equal to the final layout.
$(TOP_ECO1_FINAL): | $(TOP_FINAL) $(TILE_ECO1_VIEWS)
	$(call begin,$(TOP_ECO1_BUILD),final)
	BUILD=$(TOP_ECO1_BUILD) TILE_BUILD=$(TILE_ECO1_BUILD) ECO_START=$(TOP_BUILD)/final/$(TOP).odb ECO_START_TILE_LEF=$(TILE_BUILD)/views/$(TILE).lef \
	  $(call layout,eco/top.tcl) 2>&1 | tee $(TOP_ECO1_BUILD)/logs/final.log
	GDS_DEF=$(TOP_ECO1_BUILD)/final/$(TOP).def GDS_OUT=$(TOP_ECO1_BUILD)/final/$(TOP).gds \
	  TILE_LEF=$(TILE_ECO1_BUILD)/views/$(TILE).lef TILE_GDS=$(TILE_ECO1_BUILD)/final/$(TILE).gds \
	  klayout -zz -r flow/top/merge_gds.py 2>&1 | tee $(TOP_ECO1_BUILD)/logs/gds.log
	test -s $(TOP_ECO1_BUILD)/final/$(TOP).gds
	START_DEF=$(TOP_BUILD)/final/$(TOP).def START_DB=$(TOP_ECO1_BUILD)/start/$(TOP).odb \
	  openroad -no_init -exit eco/start_db.tcl 2>&1 | tee $(TOP_ECO1_BUILD)/logs/start_db.log
	test -s $(TOP_ECO1_BUILD)/start/$(TOP).odb
	touch $@

$(TOP_ECO1_IMAGE): | $(TOP_ECO1_FINAL)
	$(call begin,$(TOP_ECO1_BUILD),image)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$${XDG_RUNTIME_DIR:-/tmp/runtime-$$(id -u)} \
	  BUILD=$(TOP_ECO1_BUILD) TILE_BUILD=$(TILE_ECO1_BUILD) STAGE=final/$(TOP) IMAGE_PNG=$(TOP_ECO1_PNG) \
	  openroad -no_init -exit flow/top/picture.tcl 2>&1 | tee $(TOP_ECO1_BUILD)/logs/image.log
	test -s $(TOP_ECO1_PNG)
	touch $@

# The project's checks on release 1.1: its netlists, RTL, bench and model, and its own sign-off runs' parasitics.
# Scan chains and their reports are release 1.0's, which the ECO keeps.
.PHONY: checks-eco1
checks-eco1:
	$(MAKE) -k checks CHECKS_BUILD=build/checks_eco1 \
	  CHECK_TILE_NETLIST=$(TILE_ECO1_BUILD)/final/$(TILE).v CHECK_TOP_NETLIST=$(TOP_ECO1_BUILD)/final/$(TOP).v \
	  CHECK_TOP_FINAL=$(TOP_ECO1_BUILD)/final/$(TOP).v CHECK_RTL='$(addprefix $(ECO1_SRC)/,$(CHECK_RTL))' \
	  CHECK_TILE_RUN=build/signoff/$(TILE_ECO1) CHECK_TOP_RUN=build/signoff/$(TOP_ECO1) CHECK_SOURCE=$(ECO1_SRC) \
	  CHECK_TILE_DEF=$(TILE_ECO1_BUILD)/final/$(TILE).def CHECK_TOP_DEF=$(TOP_ECO1_BUILD)/final/$(TOP).def TILE_BUILD=$(TILE_ECO1_BUILD)

## Release 1.2

# Release 1.2 is release 1.1's function implemented again from synthesis, on release 1.1's patched sources, with spare cells,
# scan chains ordered by clock arrival and the settings of flow/tile/release_1p2.tcl and flow/top/release_1p2.tcl. The stages
# above build it in folders of their own: make tile-1p2-final, top-1p2-final, tile-1p2-ci and so on.
TILE_1P2_BUILD := build/cem_tile_1p2
TOP_1P2_BUILD := build/cem_top_1p2
release_1p2 = $(MAKE) FLOW_RELEASE=1p2 TILE_BUILD=$(TILE_1P2_BUILD) TOP_BUILD=$(TOP_1P2_BUILD) \
  TILE_CONFIG=cem_tile_1p2 TOP_CONFIG=cem_top_1p2 TILE_PNG=build/cem_tile_1p2.png TOP_PNG=build/cem_top_1p2.png \
  TILE_RTL='$(addprefix $(ECO1_SRC)/,$(TILE_RTL))' TOP_RTL='$(addprefix $(ECO1_SRC)/,$(TOP_RTL))'

.PHONY: tile-1p2-% top-1p2-%
tile-1p2-%: | $(ECO1_SRC_STAMP)
	$(release_1p2) tile-$*

top-1p2-%: | $(ECO1_SRC_STAMP)
	$(release_1p2) top-$*

# Pictures of release 1.2's final tile and top with the spare cells highlighted: build/cem_tile_1p2_spares.png and
# build/cem_top_1p2_spares.png, beside the plain pictures of make tile-1p2-image and top-1p2-image.
MEMORY_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
.PHONY: spare-images
spare-images:
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$${XDG_RUNTIME_DIR:-/tmp/runtime-$$(id -u)} \
	  IMAGE_DEF=$(TILE_1P2_BUILD)/final/$(TILE).def IMAGE_PNG=build/cem_tile_1p2_spares.png \
	  openroad -no_init -exit flow/common/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$${XDG_RUNTIME_DIR:-/tmp/runtime-$$(id -u)} \
	  IMAGE_DEF=$(TOP_1P2_BUILD)/final/$(TOP).def IMAGE_PNG=build/cem_top_1p2_spares.png \
	  IMAGE_LEFS='$(MEMORY_LEFS) $(TILE_1P2_BUILD)/views/$(TILE).lef' openroad -no_init -exit flow/common/spare_picture.tcl

# The project's checks on release 1.2: its netlists, RTL, bench and model, its own sign-off runs' parasitics and chains, its
# memories against release 1.1's places, and the hold cells of both levels against the release's limit of 500 a level.
.PHONY: checks-1p2
checks-1p2: | $(ECO1_SRC_STAMP)
	$(MAKE) -k checks check-hold-cells check-macro-places CHECKS_BUILD=build/checks_1p2 \
	  CHECK_TILE_NETLIST=$(TILE_1P2_BUILD)/final/$(TILE).v CHECK_TOP_NETLIST=$(TOP_1P2_BUILD)/final/$(TOP).v \
	  CHECK_TOP_FINAL=$(TOP_1P2_BUILD)/final/$(TOP).v CHECK_RTL='$(addprefix $(ECO1_SRC)/,$(CHECK_RTL))' \
	  CHECK_TILE_RUN=build/signoff/cem_tile_1p2 CHECK_TOP_RUN=build/signoff/cem_top_1p2 CHECK_SOURCE=$(ECO1_SRC) \
	  CHECK_TILE_DEF=$(TILE_1P2_BUILD)/final/$(TILE).def CHECK_TOP_DEF=$(TOP_1P2_BUILD)/final/$(TOP).def TILE_BUILD=$(TILE_1P2_BUILD) \
	  CHECK_TILE_CHAINS=$(TILE_1P2_BUILD)/scan_chains.txt CHECK_STITCH_LOG=$(TOP_1P2_BUILD)/logs/place.log \
	  CHECK_CHAINS=$(TOP_1P2_BUILD)/scan_chains.txt \
	  CHECK_TILE_DB=$(TILE_1P2_BUILD)/final/$(TILE).odb CHECK_TOP_DB=$(TOP_1P2_BUILD)/final/$(TOP).odb

# Hold cells of both levels by group, against CHECK_HOLD_LIMIT (500), and the self-test, which needs release 1.1's tile.
.PHONY: check-hold-cells check-hold-cells-selftest check-macro-places check-macro-places-selftest
check-hold-cells:
	$(check_environment) CHECK_SCRATCH=$(CHECKS_BUILD)/hold_cells scripts/check_hold_cells.sh

check-hold-cells-selftest:
	$(check_environment) CHECK_SCRATCH=$(CHECKS_BUILD)/hold_cells_selftest scripts/test_check_hold_cells.sh

# The memories of release 1.2's top against release 1.1's places, and the self-test.
check-macro-places:
	CHECK_SCRATCH=$(CHECKS_BUILD)/macro_places scripts/check_macro_places.sh

check-macro-places-selftest:
	CHECK_SCRATCH=$(CHECKS_BUILD)/macro_places_selftest scripts/test_check_macro_places.sh

# Hold cells traced to the register pairs they serve, with both clock paths, on routed layouts: release 1.1's by default, or
# make hold-diagnosis DIAG_TILE_DB=... DIAG_TOP_DB=... DIAG_TILE_BUILD=... DIAG_DIR=... Reports in DIAG_DIR.
DIAG_TILE_DB ?= $(TILE_ECO1_BUILD)/final/$(TILE).odb
DIAG_TOP_DB ?= $(TOP_BUILD)/final/$(TOP).odb
DIAG_TILE_BUILD ?= $(TILE_ECO1_BUILD)
DIAG_DIR ?= build/hold_diagnosis/release_1.1
.PHONY: hold-diagnosis
hold-diagnosis:
	LAYOUT='$(call layout,)' DIAG_DB=$(DIAG_TILE_DB) DIAG_SCRATCH=$(DIAG_DIR) scripts/hold_diagnosis.sh tile
	LAYOUT='$(call layout,)' DIAG_DB=$(DIAG_TOP_DB) DIAG_SCRATCH=$(DIAG_DIR) TILE_BUILD=$(DIAG_TILE_BUILD) scripts/hold_diagnosis.sh top

## Release 1.3

# Release 1.3 keeps a lane mapping symbols until its first profile load. It is a metal-only ECO on release 1.2's routed top,
# built on the spare cells, with the tile of release 1.2 unchanged. Its patch applies after release 1.1's, to a copy of its own.
ECO2_SRC := build/eco2/src
ECO2_PATCH := eco/cem_eco2.patch
ECO2_SRC_KEY := $(call key,$(ECO2_PATCH),$(ECO1_SRC_KEY))
ECO2_SRC_STAMP := build/eco2/stamps/src.$(ECO2_SRC_KEY)

.PHONY: eco2-source eco2-patch-test
eco2-source: $(ECO2_SRC_STAMP)

# Copy release 1.1's patched sources and apply the second patch, which must fit exactly.
$(ECO2_SRC_STAMP): | $(ECO1_SRC_STAMP)
	$(call begin,build/eco2,src)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO1_SRC)/doc $(ECO2_SRC)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH) 2>&1 | tee build/eco2/logs/src.log
	touch $@

# The second patch applies to a fresh copy of release 1.1's patched sources and changes nothing but what it says.
eco2-patch-test: | $(ECO2_SRC_STAMP)
	CHECK_SCRATCH=build/eco2/patch_test CHECK_PATCH=$(ECO2_PATCH) CHECK_COPY=$(ECO2_SRC) CHECK_BASE=$(ECO1_SRC) scripts/check_eco_patch.sh
	CHECK_SCRATCH=build/eco2/patch_test_selftest CHECK_PATCH=$(ECO2_PATCH) CHECK_COPY=$(ECO2_SRC) CHECK_BASE=$(ECO1_SRC) \
	  scripts/test_check_eco_patch.sh

# The patched top is synthesized on release 1.2's tile views, as the reference of the equivalence check.
TILE_1P3_BUILD := build/cem_tile_1p3
TOP_1P3_BUILD := build/cem_top_1p3
release_1p3 = $(MAKE) FLOW_RELEASE=1p2 TILE_BUILD=$(TILE_1P2_BUILD) TOP_BUILD=$(TOP_1P3_BUILD) \
  TILE_CONFIG=cem_tile_1p3 TOP_CONFIG=cem_top_1p3 TOP_PNG=build/cem_top_1p3.png \
  TILE_RTL='$(addprefix $(ECO1_SRC)/,$(TILE_RTL))' TOP_RTL='$(addprefix $(ECO2_SRC)/,$(TOP_RTL))'

.PHONY: top-1p3-synth top-1p3 top-1p3-final tile-1p3
top-1p3-synth: | $(ECO2_SRC_STAMP)
	$(release_1p2) tile-views
	$(release_1p3) top-synth

# The change on release 1.2's final top: spare cells rewired, the changed nets routed, and a new final database, GDS and spare list.
TOP_1P3_KEY = $(call key,$(TOP_SDC) flow/common/corners.tcl flow/common/design.tcl flow/common/checks.tcl flow/common/summary.tcl \
  flow/top/settings.tcl flow/top/release_1p2.tcl eco/top_1p3.tcl flow/top/merge_gds.py \
  $(wildcard $(TOP_1P2_BUILD)/final/$(TOP).def $(TOP_1P2_BUILD)/final/spare_cells.txt $(TILE_1P2_BUILD)/final/$(TILE).def))
top-1p3: | $(ECO2_SRC_STAMP)
	$(release_1p2) tile-views top-final
	$(MAKE) top-1p3-synth
	$(MAKE) top-1p3-final

top-1p3-final: $(TOP_1P3_BUILD)/stamps/final.$(TOP_1P3_KEY)

$(TOP_1P3_BUILD)/stamps/final.%:
	$(call begin,$(TOP_1P3_BUILD),final)
	FLOW_RELEASE=1p2 BUILD=$(TOP_1P3_BUILD) TILE_BUILD=$(TILE_1P2_BUILD) ECO_START=$(TOP_1P2_BUILD)/final/$(TOP).odb \
	  ECO_START_SPARES=$(TOP_1P2_BUILD)/final/spare_cells.txt $(call layout,eco/top_1p3.tcl) 2>&1 | tee $(TOP_1P3_BUILD)/logs/final.log
	GDS_DEF=$(TOP_1P3_BUILD)/final/$(TOP).def GDS_OUT=$(TOP_1P3_BUILD)/final/$(TOP).gds \
	  TILE_LEF=$(TILE_1P2_BUILD)/views/$(TILE).lef TILE_GDS=$(TILE_1P2_BUILD)/final/$(TILE).gds \
	  klayout -zz -r flow/top/merge_gds.py 2>&1 | tee $(TOP_1P3_BUILD)/logs/gds.log
	test -s $(TOP_1P3_BUILD)/final/$(TOP).gds
	touch $@

# Release 1.2's tile, unchanged, with a start database for the frozen check read from its final DEF: the check refuses a start
# file equal to the final layout.
TILE_1P3_KEY = $(call key,eco/start_db_tile.tcl $(wildcard $(TILE_1P2_BUILD)/final/$(TILE).def))
tile-1p3: | $(ECO2_SRC_STAMP)
	$(release_1p2) tile-views
	$(MAKE) tile-1p3-start

.PHONY: tile-1p3-start
tile-1p3-start: $(TILE_1P3_BUILD)/stamps/start.$(TILE_1P3_KEY)

$(TILE_1P3_BUILD)/stamps/start.%:
	$(call begin,$(TILE_1P3_BUILD),start)
	START_DEF=$(TILE_1P2_BUILD)/final/$(TILE).def START_DB=$(TILE_1P3_BUILD)/start/$(TILE).odb \
	  openroad -no_init -exit eco/start_db_tile.tcl 2>&1 | tee $(TILE_1P3_BUILD)/logs/start_db.log
	test -s $(TILE_1P3_BUILD)/start/$(TILE).odb
	touch $@

# Pictures of release 1.3's top: build/cem_top_1p3.png, and build/cem_top_1p3_change.png with the used spare cells and new nets
# highlighted over the west strip.
.PHONY: top-1p3-image
top-1p3-image: | $(ECO2_SRC_STAMP)
	$(MAKE) top-1p3
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$${XDG_RUNTIME_DIR:-/tmp/runtime-$$(id -u)} \
	  BUILD=$(TOP_1P3_BUILD) TILE_BUILD=$(TILE_1P2_BUILD) STAGE=final/$(TOP) IMAGE_PNG=build/cem_top_1p3.png \
	  openroad -no_init -exit flow/top/picture.tcl 2>&1 | tee $(TOP_1P3_BUILD)/logs/image.log
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$${XDG_RUNTIME_DIR:-/tmp/runtime-$$(id -u)} \
	  IMAGE_DEF=$(TOP_1P3_BUILD)/final/$(TOP).def IMAGE_SPARES=$(TOP_1P3_BUILD)/final/spare_cells.txt IMAGE_PNG=build/cem_top_1p3_change.png \
	  IMAGE_LEFS='$(MEMORY_LEFS) $(TILE_1P2_BUILD)/views/$(TILE).lef' openroad -no_init -exit eco/picture_1p3.tcl 2>&1 | tee $(TOP_1P3_BUILD)/logs/change_image.log
	test -s build/cem_top_1p3.png -a -s build/cem_top_1p3_change.png

# The project's checks on release 1.3: release 1.2's tile and 1.3's top, the patched RTL, bench and model, the sign-off runs'
# parasitics, the top's chains as the change left them, and both levels' spare lists, in which a used spare is a cell of the
# function.
.PHONY: checks-1p3
checks-1p3: | $(ECO2_SRC_STAMP)
	$(MAKE) -k checks check-hold-cells check-macro-places CHECKS_BUILD=build/checks_1p3 \
	  CHECK_TILE_NETLIST=$(TILE_1P2_BUILD)/final/$(TILE).v CHECK_TOP_NETLIST=$(TOP_1P3_BUILD)/final/$(TOP).v \
	  CHECK_TOP_FINAL=$(TOP_1P3_BUILD)/final/$(TOP).v CHECK_RTL='$(addprefix $(ECO2_SRC)/,$(CHECK_RTL))' \
	  CHECK_TILE_RUN=build/signoff/cem_tile_1p3 CHECK_TOP_RUN=build/signoff/cem_top_1p3 CHECK_SOURCE=$(ECO2_SRC) \
	  CHECK_TILE_DEF=$(TILE_1P2_BUILD)/final/$(TILE).def CHECK_TOP_DEF=$(TOP_1P3_BUILD)/final/$(TOP).def TILE_BUILD=$(TILE_1P2_BUILD) \
	  CHECK_TILE_CHAINS=$(TILE_1P2_BUILD)/scan_chains.txt CHECK_CHAINS=$(TOP_1P3_BUILD)/scan_chains.txt \
	  CHECK_TILE_DB=$(TILE_1P2_BUILD)/final/$(TILE).odb CHECK_TOP_DB=$(TOP_1P3_BUILD)/final/$(TOP).odb \
	  CHECK_TILE_SPARES=$(TILE_1P2_BUILD)/final/spare_cells.txt CHECK_TOP_SPARES=$(TOP_1P3_BUILD)/final/spare_cells.txt

## Hand-off and sign-off

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_SCRIPTS := flow/common/handoff.tcl flow/common/handoff_timing.tcl flow/common/handoff_sdc.tcl flow/common/handoff_sdc_check.tcl \
  flow/common/handoff_sdc_read.tcl scripts/handoff_sdc_test.sh flow/common/checks.tcl flow/common/corners.tcl flow/common/design.tcl
HANDOFF_KEY := $(call key,$(HANDOFF_SCRIPTS) flow/tile/settings.tcl flow/top/settings.tcl $(wildcard constraints/*.sdc),$(TILE_FINAL_KEY) $(TOP_FINAL_KEY))
HANDOFF_STAMP := $(HANDOFF)/stamps/handoff.$(HANDOFF_KEY)
HANDOFF_POWER_KEY := $(call key,scripts/handoff_power.sh scripts/check_power.sh scripts/check_power.tcl scripts/check_common.sh \
  tools/activity.sh tb/cem_tb.sv tests/power_window.sv model/cem_model_pkg.sv,$(TILE_FINAL_KEY) $(TOP_FINAL_KEY))
HANDOFF_POWER_STAMP := $(HANDOFF)/stamps/power.$(HANDOFF_POWER_KEY)
HANDOFF_RUNS ?= cem_tile=r06 cem_top=r09

.PHONY: handoff signoff
handoff: $(HANDOFF_STAMP)
handoff: handoff-power

.PHONY: handoff-power handoff-figures
handoff-power: $(HANDOFF_POWER_STAMP)

# Each level's GDS, LEF, Liberty at three corners, netlist and SPEF, each corner in a session of its own, then its SDC by mode
# with every port delay as a number, and a test that reads each SDC back.
$(HANDOFF_STAMP): | $(TILE_FINAL) $(TOP_FINAL)
	$(call begin,$(HANDOFF),handoff)
	for level in $(TILE) $(TOP); do \
	  for corner in slow typical fast; do \
	    HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/$$level $(call layout,flow/common/handoff.tcl) \
	      2>&1 | tee $(HANDOFF)/logs/$$level.$$corner.log; \
	  done; \
	  for mode in func shift; do \
	    HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF)/$$level HANDOFF_WORK=$(HANDOFF_WORK)/sdc \
	      $(call layout,flow/common/handoff_sdc.tcl) 2>&1 | tee $(HANDOFF)/logs/$$level.$$mode.sdc.log; \
	  done; \
	  cp build/$$level/final/$$level.gds build/$$level/final/$$level.v $(HANDOFF)/$$level/; \
	done
	LAYOUT='$(call layout,)' HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)/sdc scripts/handoff_sdc_test.sh 2>&1 | tee $(HANDOFF)/logs/sdc_test.log
	ls -l $(HANDOFF)/$(TILE) $(HANDOFF)/$(TOP)
	touch $@

# Power and activity of the three workloads at both levels, from the project's power check run into a scratch folder of its own.
$(HANDOFF_POWER_STAMP): | $(TILE_FINAL) $(TOP_FINAL)
	$(call begin,$(HANDOFF),power)
	$(check_design_environment) CHECK_TILE_NETLIST=$(TILE_BUILD)/final/$(TILE).v CHECK_TOP_NETLIST=$(TOP_BUILD)/final/$(TOP).v \
	  CHECK_SCRATCH=$(HANDOFF_WORK)/power HANDOFF_DIR=$(HANDOFF) scripts/handoff_power.sh 2>&1 | tee $(HANDOFF)/logs/power.log
	touch $@

# Release 1.1's views, written as release 1.0's are and then named with the release, Liberty libraries included,
# so that they cannot be mixed with release 1.0's: build/handoff/cem_tile-1.1/cem_tile-1.1.gds and so on.
HANDOFF_ECO1_STAGE := $(HANDOFF_WORK)/release_1.1
HANDOFF_ECO1_KEY := $(call key,$(HANDOFF_SCRIPTS) flow/tile/settings.tcl flow/top/settings.tcl $(wildcard constraints/*.sdc),$(TILE_ECO1_FINAL_KEY) $(TOP_ECO1_KEY))
HANDOFF_ECO1_STAMP := $(HANDOFF)/stamps/handoff_eco1.$(HANDOFF_ECO1_KEY)
HANDOFF_ECO1_POWER_KEY := $(call key,scripts/handoff_power.sh scripts/check_power.sh scripts/check_power.tcl scripts/check_common.sh \
  tools/activity.sh tests/power_window.sv,$(ECO1_SRC_KEY) $(TILE_ECO1_FINAL_KEY) $(TOP_ECO1_KEY))
HANDOFF_ECO1_POWER_STAMP := $(HANDOFF)/stamps/power_eco1.$(HANDOFF_ECO1_POWER_KEY)
handoff: handoff-eco1

.PHONY: handoff-eco1 handoff-eco1-power
handoff-eco1: $(HANDOFF_ECO1_STAMP) $(HANDOFF_ECO1_POWER_STAMP)
handoff-eco1-power: $(HANDOFF_ECO1_POWER_STAMP)

$(HANDOFF_ECO1_STAMP): | $(TILE_ECO1_FINAL) $(TILE_ECO1_VIEWS) $(TOP_ECO1_FINAL)
	$(call begin,$(HANDOFF),handoff_eco1)
	rm -rf $(HANDOFF_ECO1_STAGE) $(HANDOFF)/$(TILE)-1.1 $(HANDOFF)/$(TOP)-1.1
	for level in $(TILE) $(TOP); do \
	  for corner in slow typical fast; do \
	    BUILD=build/$${level}_eco1 TILE_BUILD=$(TILE_ECO1_BUILD) HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_ECO1_STAGE)/$$level \
	      $(call layout,flow/common/handoff.tcl) 2>&1 | tee $(HANDOFF)/logs/$$level-1.1.$$corner.log; \
	  done; \
	  for mode in func shift; do \
	    BUILD=build/$${level}_eco1 TILE_BUILD=$(TILE_ECO1_BUILD) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_ECO1_STAGE)/$$level \
	      HANDOFF_WORK=$(HANDOFF_WORK)/sdc_1.1 $(call layout,flow/common/handoff_sdc.tcl) 2>&1 | tee $(HANDOFF)/logs/$$level-1.1.$$mode.sdc.log; \
	  done; \
	  cp build/$${level}_eco1/final/$$level.gds build/$${level}_eco1/final/$$level.v $(HANDOFF_ECO1_STAGE)/$$level/; \
	done
	LAYOUT='$(call layout,)' HANDOFF_DIR=$(HANDOFF_ECO1_STAGE) HANDOFF_WORK=$(HANDOFF_WORK)/sdc_1.1 \
	  HANDOFF_TILE_BUILD=$(TILE_ECO1_BUILD) HANDOFF_TOP_BUILD=$(TOP_ECO1_BUILD) TILE_BUILD=$(TILE_ECO1_BUILD) \
	  scripts/handoff_sdc_test.sh 2>&1 | tee $(HANDOFF)/logs/sdc_test-1.1.log
	for level in $(TILE) $(TOP); do \
	  mkdir -p $(HANDOFF)/$$level-1.1; \
	  for file in $(HANDOFF_ECO1_STAGE)/$$level/$$level[._]*; do \
	    name=$$(basename $$file); \
	    target=$(HANDOFF)/$$level-1.1/$$level-1.1$${name#$$level}; \
	    case $$name in \
	      *.lib) sed -E "s/^library \($${level}_([a-z]+)\)/library ($${level}_1_1_\1)/" $$file > $$target ;; \
	      *) cp $$file $$target ;; \
	    esac; \
	  done; \
	done
	ls -l $(HANDOFF)/$(TILE)-1.1 $(HANDOFF)/$(TOP)-1.1
	touch $@

# Power and activity of the three workloads on release 1.1, with the parasitics of its sign-off runs where those were made.
$(HANDOFF_ECO1_POWER_STAMP): | $(TILE_ECO1_FINAL) $(TOP_ECO1_FINAL) $(ECO1_SRC_STAMP)
	$(call begin,$(HANDOFF),power_eco1)
	rm -rf $(HANDOFF_WORK)/power_1.1_out
	$(check_design_environment) CHECK_TILE_NETLIST=$(TILE_ECO1_BUILD)/final/$(TILE).v CHECK_TOP_NETLIST=$(TOP_ECO1_BUILD)/final/$(TOP).v \
	  CHECK_TILE_RUN=build/signoff/$(TILE_ECO1) CHECK_TOP_RUN=build/signoff/$(TOP_ECO1) CHECK_SOURCE=$(ECO1_SRC) TILE_BUILD=$(TILE_ECO1_BUILD) \
	  CHECK_SCRATCH=$(HANDOFF_WORK)/power_1.1 HANDOFF_DIR=$(HANDOFF_WORK)/power_1.1_out scripts/handoff_power.sh 2>&1 | tee $(HANDOFF)/logs/power-1.1.log
	for level in $(TILE) $(TOP); do \
	  mkdir -p $(HANDOFF)/$$level-1.1; \
	  rm -rf $(HANDOFF)/$$level-1.1/power; \
	  cp -r $(HANDOFF_WORK)/power_1.1_out/$$level/power $(HANDOFF)/$$level-1.1/power; \
	done
	touch $@

# Release 1.2's views, written and named as release 1.1's are: build/handoff/cem_tile-1.2/cem_tile-1.2.gds and so on, with
# each level's list of spare cells beside them.
HANDOFF_1P2_STAGE := $(HANDOFF_WORK)/release_1.2
HANDOFF_1P2_KEY = $(call key,$(HANDOFF_SCRIPTS) flow/tile/settings.tcl flow/top/settings.tcl flow/tile/release_1p2.tcl \
  flow/top/release_1p2.tcl $(wildcard constraints/*.sdc) $(wildcard $(TILE_1P2_BUILD)/final/$(TILE).def $(TOP_1P2_BUILD)/final/$(TOP).def))
HANDOFF_1P2_POWER_KEY = $(call key,scripts/handoff_power.sh scripts/check_power.sh scripts/check_power.tcl scripts/check_common.sh \
  tools/activity.sh tests/power_window.sv $(wildcard $(TILE_1P2_BUILD)/final/$(TILE).def $(TOP_1P2_BUILD)/final/$(TOP).def),$(ECO1_SRC_KEY))
handoff: handoff-1p2

.PHONY: handoff-1p2 handoff-1p2-views handoff-1p2-power
handoff-1p2: | $(ECO1_SRC_STAMP)
	$(release_1p2) tile-views top-final
	$(MAKE) handoff-1p2-views handoff-1p2-power

handoff-1p2-views: $(HANDOFF)/stamps/handoff_1p2.$(HANDOFF_1P2_KEY)
handoff-1p2-power: $(HANDOFF)/stamps/power_1p2.$(HANDOFF_1P2_POWER_KEY)

$(HANDOFF)/stamps/handoff_1p2.%:
	$(call begin,$(HANDOFF),handoff_1p2)
	rm -rf $(HANDOFF_1P2_STAGE) $(HANDOFF)/$(TILE)-1.2 $(HANDOFF)/$(TOP)-1.2
	for level in $(TILE) $(TOP); do \
	  for corner in slow typical fast; do \
	    BUILD=build/$${level}_1p2 TILE_BUILD=$(TILE_1P2_BUILD) HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_1P2_STAGE)/$$level \
	      $(call layout,flow/common/handoff.tcl) 2>&1 | tee $(HANDOFF)/logs/$$level-1.2.$$corner.log; \
	  done; \
	  for mode in func shift; do \
	    BUILD=build/$${level}_1p2 TILE_BUILD=$(TILE_1P2_BUILD) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_1P2_STAGE)/$$level \
	      HANDOFF_WORK=$(HANDOFF_WORK)/sdc_1.2 $(call layout,flow/common/handoff_sdc.tcl) 2>&1 | tee $(HANDOFF)/logs/$$level-1.2.$$mode.sdc.log; \
	  done; \
	  cp build/$${level}_1p2/final/$$level.gds build/$${level}_1p2/final/$$level.v $(HANDOFF_1P2_STAGE)/$$level/; \
	  cp build/$${level}_1p2/final/spare_cells.txt $(HANDOFF_1P2_STAGE)/$$level/$${level}_spare_cells.txt; \
	done
	LAYOUT='$(call layout,)' HANDOFF_DIR=$(HANDOFF_1P2_STAGE) HANDOFF_WORK=$(HANDOFF_WORK)/sdc_1.2 \
	  HANDOFF_TILE_BUILD=$(TILE_1P2_BUILD) HANDOFF_TOP_BUILD=$(TOP_1P2_BUILD) TILE_BUILD=$(TILE_1P2_BUILD) \
	  scripts/handoff_sdc_test.sh 2>&1 | tee $(HANDOFF)/logs/sdc_test-1.2.log
	for level in $(TILE) $(TOP); do \
	  mkdir -p $(HANDOFF)/$$level-1.2; \
	  for file in $(HANDOFF_1P2_STAGE)/$$level/$$level[._]*; do \
	    name=$$(basename $$file); \
	    target=$(HANDOFF)/$$level-1.2/$$level-1.2$${name#$$level}; \
	    case $$name in \
	      *.lib) sed -E "s/^library \($${level}_([a-z]+)\)/library ($${level}_1_2_\1)/" $$file > $$target ;; \
	      *) cp $$file $$target ;; \
	    esac; \
	  done; \
	done
	ls -l $(HANDOFF)/$(TILE)-1.2 $(HANDOFF)/$(TOP)-1.2
	touch $@

# Power and activity of the three workloads on release 1.2, with the parasitics of its sign-off runs where those were made.
$(HANDOFF)/stamps/power_1p2.%: | $(ECO1_SRC_STAMP)
	$(call begin,$(HANDOFF),power_1p2)
	rm -rf $(HANDOFF_WORK)/power_1.2_out
	$(check_design_environment) CHECK_TILE_NETLIST=$(TILE_1P2_BUILD)/final/$(TILE).v CHECK_TOP_NETLIST=$(TOP_1P2_BUILD)/final/$(TOP).v \
	  CHECK_TILE_RUN=build/signoff/cem_tile_1p2 CHECK_TOP_RUN=build/signoff/cem_top_1p2 CHECK_SOURCE=$(ECO1_SRC) TILE_BUILD=$(TILE_1P2_BUILD) \
	  CHECK_SCRATCH=$(HANDOFF_WORK)/power_1.2 HANDOFF_DIR=$(HANDOFF_WORK)/power_1.2_out scripts/handoff_power.sh 2>&1 | tee $(HANDOFF)/logs/power-1.2.log
	for level in $(TILE) $(TOP); do \
	  mkdir -p $(HANDOFF)/$$level-1.2; \
	  rm -rf $(HANDOFF)/$$level-1.2/power; \
	  cp -r $(HANDOFF_WORK)/power_1.2_out/$$level/power $(HANDOFF)/$$level-1.2/power; \
	done
	touch $@

# Release 1.3's views, named as release 1.2's are: the tile's are release 1.2's, renamed, and the top's are written from the
# ECO's final database, with the spare list that marks each cell used or free.
HANDOFF_1P3_STAGE := $(HANDOFF_WORK)/release_1.3
HANDOFF_1P3_KEY = $(call key,$(HANDOFF_SCRIPTS) flow/top/settings.tcl flow/top/release_1p2.tcl $(wildcard constraints/*.sdc) \
  $(wildcard $(TILE_1P2_BUILD)/final/$(TILE).def $(TOP_1P3_BUILD)/final/$(TOP).def $(TOP_1P3_BUILD)/final/spare_cells.txt))
HANDOFF_1P3_POWER_KEY = $(call key,scripts/handoff_power.sh scripts/check_power.sh scripts/check_power.tcl scripts/check_common.sh \
  tools/activity.sh tests/power_window.sv $(wildcard $(TILE_1P2_BUILD)/final/$(TILE).def $(TOP_1P3_BUILD)/final/$(TOP).def),$(ECO2_SRC_KEY))
handoff: handoff-1p3

.PHONY: handoff-1p3 handoff-1p3-views handoff-1p3-power
handoff-1p3: | $(ECO2_SRC_STAMP)
	$(MAKE) build-1.3
	$(MAKE) handoff-1p3-power

handoff-1p3-views: $(HANDOFF)/stamps/handoff_1p3.$(HANDOFF_1P3_KEY)
handoff-1p3-power: $(HANDOFF)/stamps/power_1p3.$(HANDOFF_1P3_POWER_KEY)

$(HANDOFF)/stamps/handoff_1p3.%:
	$(call begin,$(HANDOFF),handoff_1p3)
	rm -rf $(HANDOFF_1P3_STAGE) $(HANDOFF)/$(TILE)-1.3 $(HANDOFF)/$(TOP)-1.3
	mkdir -p $(HANDOFF_1P3_STAGE)
	cp -r $(HANDOFF_1P2_STAGE)/$(TILE) $(HANDOFF_1P3_STAGE)/$(TILE)
	for corner in slow typical fast; do \
	  FLOW_RELEASE=1p2 BUILD=$(TOP_1P3_BUILD) TILE_BUILD=$(TILE_1P2_BUILD) HANDOFF_LEVEL=$(TOP) HANDOFF_CORNER=$$corner \
	    HANDOFF_DIR=$(HANDOFF_1P3_STAGE)/$(TOP) $(call layout,flow/common/handoff.tcl) 2>&1 | tee $(HANDOFF)/logs/$(TOP)-1.3.$$corner.log; \
	done
	for mode in func shift; do \
	  FLOW_RELEASE=1p2 BUILD=$(TILE_1P2_BUILD) HANDOFF_LEVEL=$(TILE) HANDOFF_MODE=$$mode \
	    HANDOFF_DIR=$(HANDOFF_1P3_STAGE)/$(TILE) HANDOFF_WORK=$(HANDOFF_WORK)/sdc_1.3 \
	    $(call layout,flow/common/handoff_sdc.tcl) 2>&1 | tee $(HANDOFF)/logs/$(TILE)-1.3.$$mode.sdc.log; \
	  FLOW_RELEASE=1p2 BUILD=$(TOP_1P3_BUILD) TILE_BUILD=$(TILE_1P2_BUILD) HANDOFF_LEVEL=$(TOP) HANDOFF_MODE=$$mode \
	    HANDOFF_DIR=$(HANDOFF_1P3_STAGE)/$(TOP) HANDOFF_WORK=$(HANDOFF_WORK)/sdc_1.3 \
	    $(call layout,flow/common/handoff_sdc.tcl) 2>&1 | tee $(HANDOFF)/logs/$(TOP)-1.3.$$mode.sdc.log; \
	done
	cp $(TOP_1P3_BUILD)/final/$(TOP).gds $(TOP_1P3_BUILD)/final/$(TOP).v $(HANDOFF_1P3_STAGE)/$(TOP)/
	cp $(TOP_1P3_BUILD)/final/spare_cells.txt $(HANDOFF_1P3_STAGE)/$(TOP)/$(TOP)_spare_cells.txt
	LAYOUT='$(call layout,)' HANDOFF_DIR=$(HANDOFF_1P3_STAGE) HANDOFF_WORK=$(HANDOFF_WORK)/sdc_1.3 \
	  HANDOFF_TILE_BUILD=$(TILE_1P2_BUILD) HANDOFF_TOP_BUILD=$(TOP_1P3_BUILD) TILE_BUILD=$(TILE_1P2_BUILD) \
	  scripts/handoff_sdc_test.sh 2>&1 | tee $(HANDOFF)/logs/sdc_test-1.3.log
	for level in $(TILE) $(TOP); do \
	  mkdir -p $(HANDOFF)/$$level-1.3; \
	  for file in $(HANDOFF_1P3_STAGE)/$$level/$$level[._]*; do \
	    name=$$(basename $$file); \
	    target=$(HANDOFF)/$$level-1.3/$$level-1.3$${name#$$level}; \
	    case $$name in \
	      *.lib) sed -E "s/^library \($${level}_([a-z]+)\)/library ($${level}_1_3_\1)/" $$file > $$target ;; \
	      *) cp $$file $$target ;; \
	    esac; \
	  done; \
	done
	ls -l $(HANDOFF)/$(TILE)-1.3 $(HANDOFF)/$(TOP)-1.3
	touch $@

# Power and activity of the three workloads on release 1.3, with the parasitics of its sign-off runs where those were made.
$(HANDOFF)/stamps/power_1p3.%: | $(ECO2_SRC_STAMP)
	$(call begin,$(HANDOFF),power_1p3)
	rm -rf $(HANDOFF_WORK)/power_1.3_out
	$(check_design_environment) CHECK_TILE_NETLIST=$(TILE_1P2_BUILD)/final/$(TILE).v CHECK_TOP_NETLIST=$(TOP_1P3_BUILD)/final/$(TOP).v \
	  CHECK_TILE_RUN=build/signoff/cem_tile_1p3 CHECK_TOP_RUN=build/signoff/cem_top_1p3 CHECK_SOURCE=$(ECO2_SRC) TILE_BUILD=$(TILE_1P2_BUILD) \
	  CHECK_SCRATCH=$(HANDOFF_WORK)/power_1.3 HANDOFF_DIR=$(HANDOFF_WORK)/power_1.3_out scripts/handoff_power.sh 2>&1 | tee $(HANDOFF)/logs/power-1.3.log
	for level in $(TILE) $(TOP); do \
	  mkdir -p $(HANDOFF)/$$level-1.3; \
	  rm -rf $(HANDOFF)/$$level-1.3/power; \
	  cp -r $(HANDOFF_WORK)/power_1.3_out/$$level/power $(HANDOFF)/$$level-1.3/power; \
	done
	touch $@

# Measure the integration guide's figures on the final layouts and rewrite its tables, naming the runs in HANDOFF_RUNS.
handoff-figures: | $(HANDOFF_STAMP) $(HANDOFF_POWER_STAMP)
	LAYOUT='$(call layout,)' HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)/figures HANDOFF_RUNS='$(HANDOFF_RUNS)' \
	  scripts/handoff_figures.sh 2>&1 | tee $(HANDOFF)/logs/figures.log

# Rebuild every release to GDS and sign each off, with the project's own checks: release 1.0; release 1.1's ECO with the test of
# its patch; release 1.2; and release 1.3's ECO with the test of its patch. scripts/signoff_all.sh builds the first two beside the
# last two, runs each release's sign-off once it and what it reads are built, four cores a run, and writes each part's time
# to build/signoff_all/times.tsv. make signoff-1.3 rebuilds and signs off the newest release alone.
.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3
signoff:
	scripts/signoff_all.sh

signoff-1.0 signoff-1.1 signoff-1.3: signoff-%:
	$(MAKE) build-$*
	$(MAKE) signoff-runs-$*
	$(MAKE) checks-$*

# Release 1.2's sign-off starts from release 1.1's final layouts.
signoff-1.2:
	$(MAKE) build-1.2
	$(MAKE) top-eco1
	$(MAKE) signoff-runs-1.2
	$(MAKE) checks-1.2

# builds, up to the views that the hand-off and the sign-off read
.PHONY: build-1.0 build-1.1 build-1.2 build-1.3
build-1.0: $(HANDOFF_STAMP)

build-1.1: $(HANDOFF_ECO1_STAMP)

# Each hand-off stage is keyed by the final layouts that it reads, so it is made once they are built.
build-1.2: | $(ECO1_SRC_STAMP)
	$(release_1p2) tile-views top-final
	$(MAKE) handoff-1p2-views

build-1.3: | $(ECO2_SRC_STAMP)
	$(MAKE) build-1.2
	$(MAKE) top-1p3 tile-1p3 top-1p3-image
	$(MAKE) handoff-1p3-views

# sign-off runs, the tile ahead of the top, whose levels check reads the tile's report, then the power views that read their
# parasitics
.PHONY: signoff-runs-1.0 signoff-runs-1.1 signoff-runs-1.2 signoff-runs-1.3
.PHONY: signoff-tile-1.0 signoff-tile-1.1 signoff-tile-1.2 signoff-tile-1.3
.PHONY: signoff-top-1.0 signoff-top-1.1 signoff-top-1.2 signoff-top-1.3
signoff-runs-1.0 signoff-runs-1.1 signoff-runs-1.2 signoff-runs-1.3: signoff-runs-%:
	$(MAKE) signoff-tile-$*
	$(MAKE) signoff-top-$*

signoff-tile-1.0:
	signoff run signoff/$(TILE).toml -j 4

signoff-top-1.0:
	signoff run signoff/$(TOP).toml -j 4
	$(MAKE) handoff-power

signoff-tile-1.1:
	signoff run signoff/$(TILE_ECO1).toml -j 4

signoff-top-1.1:
	signoff run signoff/$(TOP_ECO1).toml -j 4
	$(MAKE) handoff-eco1-power

signoff-tile-1.2:
	signoff run signoff/cem_tile_1p2.toml -j 4

signoff-top-1.2:
	signoff run signoff/cem_top_1p2.toml -j 4
	$(MAKE) handoff-1p2-power

signoff-tile-1.3:
	signoff run signoff/cem_tile_1p3.toml -j 4

signoff-top-1.3:
	signoff run signoff/cem_top_1p3.toml -j 4
	$(MAKE) handoff-1p3-power

# each release's own checks
.PHONY: checks-1.0 checks-1.1 checks-1.2 checks-1.3
checks-1.0:
	$(MAKE) -k checks

checks-1.1:
	$(MAKE) -k checks-eco1
	$(MAKE) eco1-patch-test

checks-1.2:
	$(MAKE) -k checks-1p2

checks-1.3:
	$(MAKE) -k checks-1p3
	$(MAKE) eco2-patch-test
