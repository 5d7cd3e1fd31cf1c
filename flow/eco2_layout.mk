# the metal-only eco's layout stage: the spare top's final database rewired through its spare cells, routed and streamed

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
include tools/tools.mk
ECO_START := build/vfu_spare
TILE_BUILD := build/vfu_tile_spare
export LEVEL BUILD THREADS PLATFORM_DIR ECO_START TILE_BUILD

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

inputs = $(ECO_START)/final.odb flow/vfu/eco2.tcl flow/common/eco.tcl flow/common/stream.py tools/tools.mk \
  flow/eco2_layout.mk $(addprefix flow/common/,setup.tcl report.tcl scan.tcl) $(addprefix flow/vfu/,settings.tcl views.tcl) \
  $(wildcard constraints/vfu_*.sdc) $(TILE_BUILD)/final.gds $(TILE_BUILD)/abstract/vfu_tile.lef

$(BUILD)/final.odb: $(BUILD)/stamps/eco2.sha
	@mkdir -p $(BUILD)/logs
	$(call place_and_route,flow/vfu/eco2.tcl,$(BUILD)/logs/eco2.log)

$(BUILD)/stamps/eco2.sha: $(inputs) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "THREADS=$(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
