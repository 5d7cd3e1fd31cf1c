# the eco's layout stage: the 1.1 top's final database patched to the resynthesized netlist, routed and streamed

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
include tools/tools.mk
export LEVEL BUILD THREADS PLATFORM_DIR

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

inputs = build/vfu/final.odb build/vfu/final.v $(BUILD)/synth.v flow/vfu/eco1.tcl flow/common/functional_patch.py \
  flow/common/eco.tcl flow/common/stream.py tools/tools.mk flow/eco1_layout.mk \
  $(addprefix flow/common/,setup.tcl report.tcl) $(addprefix flow/vfu/,settings.tcl views.tcl) \
  $(wildcard constraints/vfu_*.sdc) build/vfu_tile/final.gds build/vfu_tile/abstract/vfu_tile.lef

$(BUILD)/final.odb: $(BUILD)/stamps/eco1.sha
	@mkdir -p $(BUILD)/logs
	$(call place_and_route,flow/vfu/eco1.tcl,$(BUILD)/logs/eco1.log)

$(BUILD)/stamps/eco1.sha: $(inputs) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "THREADS=$(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
