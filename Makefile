LEVEL ?= vfu_tile
# a variant of the macro builds into a folder and a design description of its own: a speed grade (GRADE=1200) at its
# own period, the base with spare cells (VARIANT=spare), or the respin for power on that base (VARIANT=lp)
GRADE ?=
VARIANT ?=
ifneq ($(GRADE),)
VARIANT := $(GRADE)
endif
NAME := $(LEVEL)$(if $(VARIANT),_$(VARIANT))
BUILD := build/$(NAME)
# a derivative of the top reuses a signed-off tile: the one with a wider outline (VARIANT=wide) and its release with
# mended ports (VARIANT=fix) take the respin's
tile_variant_wide := lp
tile_variant_fix := lp
TILE_VARIANT := $(if $(VARIANT),$(or $(tile_variant_$(VARIANT)),$(VARIANT)))
TILE_BUILD := build/vfu_tile$(if $(TILE_VARIANT),_$(TILE_VARIANT))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_JSON := designs/$(NAME).json
ABSTRACT_FROM ?= final

grade_period_1200 := 833
ifneq ($(GRADE),)
VFU_CLOCK_PERIOD_PS := $(or $(grade_period_$(GRADE)),$(error no period for grade $(GRADE)))
export VFU_CLOCK_PERIOD_PS GRADE
endif

# the output hold budget at the ports on clk of the respin and of the derivative (doc/plan.rst); other builds, and the
# respin's tile when its top makes it, keep the constraints' default of 0
output_hold_lp := 50
output_hold_wide := 50
output_hold_fix := 50
ifneq ($(and $(filter vfu,$(LEVEL)),$(output_hold_$(VARIANT))),)
VFU_OUTPUT_HOLD_PS := $(output_hold_$(VARIANT))
export VFU_OUTPUT_HOLD_PS
else
VFU_OUTPUT_HOLD_PS :=
unexport VFU_OUTPUT_HOLD_PS
endif

include tools/tools.mk

export LEVEL BUILD THREADS PLATFORM_DIR DESIGN_JSON ABSTRACT_FROM TILE_BUILD VARIANT

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

STAGES := floorplan pdn scan gplace place cts route eco final
.DEFAULT_GOAL := place
CORNERS := slow typical fast
.PHONY: FORCE synth $(STAGES) abstract ci-flow prove-tile equivalence check-layout clean-level

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
stage_common = tools/tools.mk $(addprefix flow/common/,setup.tcl report.tcl scan.tcl spare.tcl place.tcl) \
  $(wildcard flow/$(LEVEL)/settings.tcl flow/$(LEVEL)/views.tcl flow/$(LEVEL)/*_procs.tcl) \
  $(foreach base,$(variant_bases_$(VARIANT)),$(wildcard flow/$(LEVEL)/settings_$(base).tcl)) \
  $(if $(VARIANT),$(wildcard flow/$(LEVEL)/settings_$(VARIANT).tcl)) \
  $(wildcard constraints/$(LEVEL)_*.sdc) $(variant_inputs_$(VARIANT))

# settings that a variant's own settings file sources first
variant_bases_lp := spare
variant_bases_wide := spare lp
variant_bases_fix := spare lp wide
# scripts that a variant's own stage scripts source
variant_inputs_wide := flow/vfu/columns_wide.tcl
variant_inputs_fix := $(variant_inputs_wide)

# a variant may lay out a stage with a script of its own, flow/LEVEL/STAGE_VARIANT.tcl, such as the derivative's
# floorplan, or with that of a variant it builds on (stage_bases)
stage_bases_fix := wide
stage_script = $(or $(firstword $(wildcard $(foreach variant,$(VARIANT) $(stage_bases_$(VARIANT)),flow/$(LEVEL)/$(1)_$(variant).tcl))),flow/$(LEVEL)/$(1).tcl)

# the top maps the tile and the SRAM by their slow views
blackboxes_vfu := vfu_tile
macro_libs_vfu = $(TILE_BUILD)/abstract/vfu_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
BLACKBOXES = $(blackboxes_$(LEVEL))
MACRO_LIBS = $(macro_libs_$(LEVEL))
export BLACKBOXES MACRO_LIBS

# stage inputs: a stage reruns when the content of one of these changes
inputs_synth = tools/synth.tcl tools/tools.mk $(DESIGN_JSON) $(design_files) constraints/$(LEVEL)_func.sdc $(MACRO_LIBS)
inputs_floorplan = $(BUILD)/synth.v $(call stage_script,floorplan) $(stage_common) $(needs_floorplan_$(LEVEL))
inputs_pdn = $(BUILD)/floorplan.odb $(call stage_script,pdn) $(stage_common)
inputs_scan = $(BUILD)/pdn.odb $(call stage_script,scan) $(stage_common)
inputs_gplace = $(BUILD)/scan.odb $(call stage_script,gplace) $(stage_common)
inputs_place = $(BUILD)/gplace.odb $(call stage_script,place) $(stage_common)
inputs_cts = $(BUILD)/place.odb $(call stage_script,cts) $(stage_common)
inputs_route = $(BUILD)/cts.odb $(call stage_script,route) $(stage_common)
inputs_eco = $(BUILD)/route.odb $(call stage_script,eco) flow/common/eco.tcl $(stage_common)
inputs_final = $(BUILD)/eco.odb $(call stage_script,final) flow/common/stream.py $(stage_common) $(needs_final_$(LEVEL))
inputs_abstract = $(BUILD)/$(ABSTRACT_FROM).odb flow/$(LEVEL)/abstract.tcl flow/common/abstract.tcl $(stage_common)
settings_synth = BLACKBOXES=$(BLACKBOXES)
settings_abstract = ABSTRACT_FROM=$(ABSTRACT_FROM)

# the top places the tile by its abstract
tile_views := $(TILE_BUILD)/abstract/vfu_tile.lef $(foreach corner,$(CORNERS),$(TILE_BUILD)/abstract/vfu_tile_$(corner).lib)
needs_floorplan_vfu := $(tile_views)
# the top's GDS merges the tile's
needs_final_vfu := $(TILE_BUILD)/final.gds

stamps := $(foreach stage,synth $(STAGES) abstract,$(BUILD)/stamps/$(stage).sha)
$(stamps): $(BUILD)/stamps/%.sha: $$(inputs_%) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "THREADS=$(THREADS) $(settings_$*)$(if $(GRADE), PERIOD=$(VFU_CLOCK_PERIOD_PS))$(if $(VFU_OUTPUT_HOLD_PS), OUTPUT_HOLD=$(VFU_OUTPUT_HOLD_PS))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stages
synth: $(BUILD)/synth.v
$(STAGES): %: $(BUILD)/%.odb

$(BUILD)/synth.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/logs
	$(synthesize)

$(STAGES:%=$(BUILD)/%.odb): $(BUILD)/%.odb: $(BUILD)/stamps/%.sha
	@mkdir -p $(BUILD)/logs
	$(call place_and_route,$(call stage_script,$*),$(BUILD)/logs/$*.log)

# abstract: the LEF, and each corner's timing view in a session of its own
abstract: $(BUILD)/abstract/$(LEVEL).lef $(foreach corner,$(CORNERS),$(BUILD)/abstract/$(LEVEL)_$(corner).lib)

$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/stamps/abstract.sha
	@mkdir -p $(@D) $(BUILD)/logs
	VIEW=lef $(call place_and_route,flow/$(LEVEL)/abstract.tcl,$(BUILD)/logs/abstract_lef.log)

# the respin's tile times its abstract on OpenROAD's extraction of the final DEF, as sign-off and its views do
abstract_extraction_lp := openroad
abstract_spef := $(BUILD)/abstract/extracted.spef
$(abstract_spef): $(BUILD)/stamps/abstract.sha flow/common/extract.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	EXTRACT_DEF=$(BUILD)/$(ABSTRACT_FROM).def EXTRACT_SPEF=$@.new EXTRACT_MACRO_LEFS= openroad -no_init -no_splash -exit \
	  flow/common/extract.tcl > $(BUILD)/logs/abstract_extract.log 2>&1 || { tail -n 20 $(BUILD)/logs/abstract_extract.log; exit 1; }
	mv $@.new $@

$(BUILD)/abstract/$(LEVEL)_%.lib: $(BUILD)/stamps/abstract.sha $(if $(abstract_extraction_$(VARIANT)),$(abstract_spef))
	@mkdir -p $(@D) $(BUILD)/logs
	VIEW=$* $(if $(abstract_extraction_$(VARIANT)),VIEW_SPEF=$(abstract_spef)) \
	  $(call place_and_route,flow/$(LEVEL)/abstract.tcl,$(BUILD)/logs/abstract_$*.log)

ifneq ($(LEVEL),vfu_tile)
$(tile_views) $(TILE_BUILD)/final.gds: tile-abstract ;
.PHONY: tile-abstract
tile-abstract:
	$(MAKE) LEVEL=vfu_tile VARIANT=$(TILE_VARIANT) BUILD=$(TILE_BUILD) DESIGN_JSON=designs/$(notdir $(TILE_BUILD)).json final abstract
endif

# layout checks on the tile's placed database
check-layout:
	python3 scripts/check_layout.py --settings flow/vfu_tile/settings.tcl --floorplan build/vfu_tile/floorplan.def --placed build/vfu_tile/$(or $(CHECK_STAGE),place).def

# continuous integration: the tile through global placement, then its own checks
ci-flow:
	$(MAKE) LEVEL=vfu_tile gplace
	LEVEL=vfu_tile BUILD=build/vfu_tile STAGE=gplace $(call place_and_route,flow/common/ci_checks.tcl,build/vfu_tile/logs/ci_checks.log)
	$(MAKE) LEVEL=vfu_tile check-layout CHECK_STAGE=gplace

# equivalence of the netlist after global placement with the RTL, scan outputs left out and scan_en held low
eq_dir = $(realpath $(BUILD))/equivalence
EQ_LIBS = $(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

prove-tile:
	$(MAKE) LEVEL=vfu_tile gplace equivalence

equivalence: $(BUILD)/gplace.odb
	test -d "$(realpath $(BUILD))"
	rm -rf $(eq_dir)
	mkdir -p $(eq_dir)/in/lib
	$(call equivalence_reference,$(LEVEL),$(eq_dir)/in/ref.v,scan_out,$(design_files))
	python3 tools/drop_ports.py scan_out < $(BUILD)/gplace.v > $(eq_dir)/in/net.v
	cp -r $(BUILD)/synth_stages $(eq_dir)/in/stages
	for lib in $(EQ_LIBS); do zcat -f $$lib > $(eq_dir)/in/lib/$$(basename $$lib .gz); done
	cp tools/equivalence_$(LEVEL).yaml $(eq_dir)/job.yaml
	$(call prove_equal,$(eq_dir),job.yaml)

clean-level:
	rm -rf $(BUILD)

# test, bench, signoff and ci
include tests/bench.mk
include tests/bench_top.mk
include scripts/checks.mk
include flow/handoff.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/lp.mk
include flow/wide.mk
include flow/fix.mk
include scripts/spares.mk

.PHONY: test check-top-layout signoff-function eco1-function early ci signoff

SIGNOFF_JOBS ?= 8
# for example --release, or --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

# model, tile bench and top bench, each run in the simulator's two-state build
test: model-test bench-tile bench-top

check-top-layout:
	python3 scripts/check_top_floorplan.py --settings flow/vfu/settings.tcl --floorplan build/vfu/floorplan.def \
	  --placed build/vfu/$(or $(CHECK_STAGE),place).def --tile-lef build/vfu_tile/abstract/vfu_tile.lef

# the sign-off command's function checks of both levels, each into a folder of its own; the mutant check runs
# alone, since its first bench once failed to start ('Text file busy') while the coverage check built beside it
signoff-function:
	signoff run signoff/vfu_tile.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/ci/vfu_tile_function
	signoff run signoff/vfu_tile.toml --only mutants -j $(SIGNOFF_JOBS) --out build/ci/vfu_tile_mutants
	signoff run signoff/vfu.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/ci/vfu_function
	signoff run signoff/vfu.toml --only mutants -j $(SIGNOFF_JOBS) --out build/ci/vfu_mutants

# the release 1.2 eco's design description and bench on its patched copy
eco1-function: eco1-source
	signoff run signoff/vfu_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/ci/vfu_eco1_function

# constraints and taps of every level before routing: the tile on its placed DEF, the top on its netlist
early:
	$(MAKE) LEVEL=vfu_tile gplace
	signoff run signoff/vfu_tile.toml --early build/vfu_tile/gplace.def -j $(SIGNOFF_JOBS) --out build/ci/vfu_tile_early
	$(MAKE) LEVEL=vfu synth
	signoff run signoff/vfu.toml --early build/vfu/synth.v -j $(SIGNOFF_JOBS) --out build/ci/vfu_early

# the top through global placement on the tile's abstract, with the same checks; its own layout check needs the
# legal placement, since cells still overlap the macros' halos after global placement
ci-top-flow:
	$(MAKE) LEVEL=vfu gplace
	LEVEL=vfu BUILD=build/vfu STAGE=gplace $(call place_and_route,flow/common/ci_checks.tcl,build/vfu/logs/ci_checks.log)
	$(MAKE) LEVEL=vfu place
	$(MAKE) LEVEL=vfu check-top-layout CHECK_STAGE=place

# the 1.2 GHz grade's tile through global placement, with the same checks and sign-off's early check on its DEF
ci-grade-flow:
	$(MAKE) LEVEL=vfu_tile GRADE=1200 gplace ci-gplace-checks
	signoff run signoff/vfu_tile_1200.toml --early build/vfu_tile_1200/gplace.def -j $(SIGNOFF_JOBS) --out build/ci/vfu_tile_1200_early

.PHONY: ci-grade-flow ci-gplace-checks
ci-gplace-checks:
	STAGE=gplace $(call place_and_route,flow/common/ci_checks.tcl,$(BUILD)/logs/ci_checks.log)
	python3 scripts/check_layout.py --settings flow/vfu_tile/settings.tcl $(if $(GRADE),--settings flow/vfu_tile/settings_$(GRADE).tcl) \
	  --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/gplace.def

ci: model-test signoff-function eco1-function eco2-function lp-function fix-function ci-flow prove-tile early ci-top-flow \
  ci-grade-flow

# layout picture of a saved stage, drawn by OpenROAD without a display
picture:
	QT_QPA_PLATFORM=offscreen STAGE=$(or $(STAGE),place) openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/picture.log; exit 1; }

# global-route congestion of the routed database, as a heat map
congestion:
	rm -f $(BUILD)/route_congestion.png $(BUILD)/reports/route_congestion.csv
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) flow/common/congestion.tcl < /dev/null > $(BUILD)/logs/congestion.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/congestion.log; exit 1; }
	test -s $(BUILD)/route_congestion.png && test -s $(BUILD)/reports/route_congestion.csv

# path classes of the 1.1 layouts and of the grade's trial placements (runs/grade-trial.rst); the top's 1.1 parasitics
# come from a sign-off run of its parasitics check alone. The grade's placements are still those of its trial, since
# no change after the trial reached the place stage's result
TRIAL_TILE ?= build/vfu_tile_1200
TRIAL_TOP ?= build/vfu_1200
CLASSES_OUT := build/trial_classes
ESTIMATOR = openroad -no_init -no_splash -threads $(THREADS) -exit
.PHONY: trial-classes
trial-classes:
	signoff run signoff/vfu.toml --only parasitics -j $(SIGNOFF_JOBS) --out build/signoff/trial_vfu_parasitics
	python3 scripts/path_classes.py --level vfu_tile --netlist build/vfu_tile/final.v --spef build/signoff/vfu_tile/parasitics/SS.spef \
	  --period 943 --clocks propagated --tighten 110 --timer "$(STA)" --platform $(PLATFORM_DIR) --out $(CLASSES_OUT)/vfu_tile_1.1
	python3 scripts/path_classes.py --level vfu --netlist build/vfu/final.v --spef build/signoff/trial_vfu_parasitics/parasitics/SS.spef \
	  --library build/vfu_tile/abstract/vfu_tile_slow.lib --period 943 --clocks propagated --tighten 110 --timer "$(STA)" \
	  --platform $(PLATFORM_DIR) --out $(CLASSES_OUT)/vfu_1.1
	python3 scripts/path_classes.py --level vfu_tile --netlist $(TRIAL_TILE)/place.v --placed $(TRIAL_TILE)/place.def \
	  --estimator "$(ESTIMATOR)" --period 833 --clocks ideal --timer "$(STA)" --platform $(PLATFORM_DIR) --out $(CLASSES_OUT)/vfu_tile_1200_place
	python3 scripts/path_classes.py --level vfu --netlist $(TRIAL_TOP)/place.v --placed $(TRIAL_TOP)/place.def \
	  --lef $(TRIAL_TILE)/abstract/vfu_tile.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --library $(TRIAL_TILE)/abstract/vfu_tile_slow.lib --estimator "$(ESTIMATOR)" --period 833 --clocks ideal \
	  --timer "$(STA)" --platform $(PLATFORM_DIR) --out $(CLASSES_OUT)/vfu_1200_place

# worst setup and hold paths of both levels from the whole sign-off runs, as a run record
worst-paths:
	python3 scripts/worst_paths.py --run vfu_tile=build/signoff/vfu_tile --run vfu=build/signoff/vfu \
	  --label "$(or $(RUN),$$(git rev-parse --short HEAD))" --out runs/worst-paths.rst

# the same for the 1.2 GHz grade, from its whole sign-off runs
worst-paths-1200:
	python3 scripts/worst_paths.py --run vfu_tile_1200=build/signoff/vfu_tile_1200 --run vfu_1200=build/signoff/vfu_1200 \
	  --label "$(or $(RUN),$$(git rev-parse --short HEAD))" --out runs/worst-paths-1200.rst

# every level to GDS from a clean checkout: releases 1.1 and 1.2 (the 1.2 eco on the 1.1 top's final database), the
# 1.2 GHz grade, release 1.4 (the spare base and the metal-only eco on its top's final database), release 1.5 (the
# respin for power, from its own patched copy), release 1.6 (the derivative with a wider outline on the respin's
# tile, after it) and release 1.7 (the derivative's top with mended ports, after that). The four chains build side
# by side (4 threads for a tile, 8 for a top), and then each signs off its levels, tiles first, and runs its own
# checks; the patched 1.2 sources come first, since the other chains read them
.PHONY: signoff-builds build-releases build-grade build-spare signoff-releases signoff-grade signoff-spare signoff-lp
build-releases:
	$(MAKE) LEVEL=vfu_tile final abstract
	$(MAKE) LEVEL=vfu final
	$(MAKE) views
	$(MAKE) eco1-views
build-grade:
	$(MAKE) LEVEL=vfu_tile GRADE=1200 final abstract
	$(MAKE) LEVEL=vfu GRADE=1200 final
	$(MAKE) grade-views
build-spare:
	$(MAKE) LEVEL=vfu_tile VARIANT=spare final abstract
	$(MAKE) LEVEL=vfu VARIANT=spare final
	$(MAKE) spare-views
	$(MAKE) eco2-views
signoff-builds:
	mkdir -p build
	$(MAKE) eco1-source
	$(MAKE) build-releases > build/logs-build-releases.log 2>&1 & releases=$$!; \
	  $(MAKE) build-grade > build/logs-build-grade.log 2>&1 & grade=$$!; \
	  { $(MAKE) build-lp > build/logs-build-lp.log 2>&1 && $(MAKE) build-wide > build/logs-build-wide.log 2>&1 \
	    && $(MAKE) build-fix > build/logs-build-fix.log 2>&1; } & lp=$$!; \
	  $(MAKE) build-spare > build/logs-build-spare.log 2>&1; spare=$$?; \
	  wait $$releases; releases=$$?; wait $$grade; grade=$$?; wait $$lp; lp=$$?; \
	  tail -n 5 build/logs-build-releases.log build/logs-build-grade.log build/logs-build-spare.log build/logs-build-lp.log \
	    build/logs-build-wide.log build/logs-build-fix.log; \
	  test $$releases = 0 -a $$grade = 0 -a $$spare = 0 -a $$lp = 0

# each chain's sign-off runs and own checks all run, whatever an earlier one gave; 4 jobs a tile run keeps the four
# chains within the machine's cores. A top's run holds up to about 18 GB: two side by side reached 36 GB of the
# machine's 47, and with three the kernel stopped one for want of memory (rel-11), so the tops take turns on one
# lock, at 8 jobs, while tile runs and own checks go on beside them
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_TOP_LOCK = build/.signoff-top.lock
signoff_lane = status=0; \
  for name in $(1); do \
    case $$name in \
      vfu_tile*) signoff run signoff/$$name.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$name ;; \
      *) flock $(SIGNOFF_TOP_LOCK) signoff run signoff/$$name.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) \
           --out build/signoff/$$name ;; \
    esac || status=1; \
  done; \
  for checks in $(2); do \
    $(MAKE) $$checks || status=1; \
  done; \
  exit $$status
signoff-releases:
	$(call signoff_lane,vfu_tile vfu vfu_eco1,own-checks own-checks-eco1)
signoff-grade:
	$(call signoff_lane,vfu_tile_1200 vfu_1200,own-checks-1200)
signoff-spare:
	$(call signoff_lane,vfu_tile_spare vfu_spare vfu_eco2,own-checks-spare own-checks-eco2)
signoff-lp:
	$(call signoff_lane,vfu_tile_lp vfu_lp vfu_wide vfu_fix,own-checks-lp own-checks-wide own-checks-fix)

signoff: signoff-builds
	$(MAKE) signoff-releases > build/logs-signoff-releases.log 2>&1 & releases=$$!; \
	  $(MAKE) signoff-grade > build/logs-signoff-grade.log 2>&1 & grade=$$!; \
	  $(MAKE) signoff-lp > build/logs-signoff-lp.log 2>&1 & lp=$$!; \
	  $(MAKE) signoff-spare > build/logs-signoff-spare.log 2>&1; spare=$$?; \
	  wait $$releases; releases=$$?; wait $$grade; grade=$$?; wait $$lp; lp=$$?; \
	  grep -h "^SIGNOFF \|all passed\|: failed:" build/logs-signoff-releases.log build/logs-signoff-grade.log \
	    build/logs-signoff-spare.log build/logs-signoff-lp.log; \
	  test $$releases = 0 -a $$grade = 0 -a $$spare = 0 -a $$lp = 0
