# the project's own checks of the targets that sign-off does not measure; they read the levels' databases and logs
# and write only under build/checks

ifndef simulate_threads
include tools/tools.mk
endif

CHECKS_DIR := build/checks
TILE_SIGNOFF ?= build/signoff/vfu_tile
TOP_SIGNOFF ?= build/signoff/vfu
CHECKS_ICG_MODEL ?= tb/models/ICGx1_ASAP7_75t_L.v
FLAT_JOBS ?= $(THREADS)
checks_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# the latest of the given stages that exists, else the first, so that a missing database is named
latest = $(or $(firstword $(wildcard $(1))),$(firstword $(1)))
TILE_NETLIST = $(call latest,build/vfu_tile/final.v build/vfu_tile/place.v build/vfu_tile/gplace.v)
TOP_NETLIST = $(call latest,build/vfu/final.v build/vfu/place.v)
TILE_STAGE = $(basename $(notdir $(call latest,build/vfu_tile/final.def build/vfu_tile/place.def)))
TOP_STAGE = $(basename $(notdir $(call latest,build/vfu/final.def build/vfu/place.def)))

OWN_CHECKS := scan-shift-tile scan-shift-top four-state-tile four-state-top floorplan-targets bench-figures \
  flat-timing-tile flat-timing-top clock-skew check-views

.PHONY: own-checks scan-shift four-state flat-timing $(OWN_CHECKS)

# every check runs, whatever an earlier one gave
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(checks_make) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# scan shift through every chain of the stitched netlists, scan_en high and the clocks at 100 MHz
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	python3 scripts/scan_shift.py prepare --level vfu_tile --out $(CHECKS_DIR)/scan_vfu_tile --top vfu_tile \
	  --netlist $(TILE_NETLIST) --report build/vfu_tile/reports/scan_chains.txt --icg-model $(CHECKS_ICG_MODEL)
	$(call simulate_threads,$(CHECKS_DIR)/scan_vfu_tile/sources.f,scan_shift_tb,$(CHECKS_DIR)/scan_vfu_tile/simulation.log)
	python3 scripts/scan_shift.py judge --level vfu_tile --out $(CHECKS_DIR)/scan_vfu_tile --log $(CHECKS_DIR)/scan_vfu_tile/simulation.log

scan-shift-top:
	python3 scripts/scan_shift.py prepare --level vfu --out $(CHECKS_DIR)/scan_vfu --top vfu \
	  --netlist $(TILE_NETLIST) --netlist $(TOP_NETLIST) --report build/vfu/reports/scan_chains.txt \
	  --block vfu_tile=build/vfu_tile/reports/scan_chains.txt --model models/fakeram_256x128.v --icg-model $(CHECKS_ICG_MODEL)
	$(call simulate_threads,$(CHECKS_DIR)/scan_vfu/sources.f,scan_shift_tb,$(CHECKS_DIR)/scan_vfu/simulation.log)
	python3 scripts/scan_shift.py judge --level vfu --out $(CHECKS_DIR)/scan_vfu --log $(CHECKS_DIR)/scan_vfu/simulation.log

# four-state simulation of each level's RTL: no control output unknown once reset has acted
four-state: four-state-tile four-state-top

four-state-tile four-state-top: four-state-%:
	python3 scripts/four_state.py prepare --level $(level_$*) --out $(CHECKS_DIR)/four_state_$(level_$*) \
	  --design designs/$(level_$*).json --icg-model $(CHECKS_ICG_MODEL)
	$(call simulate_threads,$(CHECKS_DIR)/four_state_$(level_$*)/sources.f,four_state_tb,$(CHECKS_DIR)/four_state_$(level_$*)/simulation.log)
	python3 scripts/four_state.py judge --level $(level_$*) --out $(CHECKS_DIR)/four_state_$(level_$*) \
	  --log $(CHECKS_DIR)/four_state_$(level_$*)/simulation.log

level_tile := vfu_tile
level_top := vfu

# utilisation, outline, channels, register file (the layout scripts), then SLVT share and gated share
floorplan-targets:
	@status=0; \
	$(checks_make) check-layout CHECK_STAGE=$(TILE_STAGE) || status=1; \
	$(checks_make) check-top-layout CHECK_STAGE=$(TOP_STAGE) || status=1; \
	python3 scripts/check_cells.py --tile $(TILE_NETLIST) --top $(TOP_NETLIST) --settings flow/vfu_tile/settings.tcl || status=1; \
	exit $$status

# latency and rate from the workload runs of both testbenches, which run first so that a clean build has their logs
bench-figures: bench-tile bench-top
	python3 scripts/check_figures.py --figures vfu=build/bench_top/workload.log --figures vfu_tile=build/bench_tile/workload.log

# setup and hold with every level's netlist and parasitics from its sign-off run, at SS and FF in both modes
flat-timing: flat-timing-tile flat-timing-top

flat-timing-tile flat-timing-top: flat-timing-%:
	python3 scripts/flat_timing.py --level $(level_$*) --tile-out $(TILE_SIGNOFF) --top-out $(TOP_SIGNOFF) \
	  --timer "$(STA)" --out $(CHECKS_DIR)/flat_$(level_$*) --jobs $(FLAT_JOBS)

# clock latency at the routed top's registers, sram clock pins and tile clock pins
clock-skew:
	python3 scripts/clock_skew.py --top-out $(TOP_SIGNOFF) --tile-report $(TILE_SIGNOFF)/report.json \
	  --tile-views build/vfu_tile/abstract --timer "$(STA)" --out $(CHECKS_DIR)/clock_skew

# the same checks on the release 1.2 eco of the top: its patched netlist and rtl, its layout and its sign-off run;
# the tile and the scan chains are 1.1's
ECO1_TOP_SIGNOFF ?= build/signoff/vfu_eco1
ECO1_NETLIST := build/vfu_eco1/final.v
ECO1_OWN_CHECKS := scan-shift-eco1 four-state-eco1 floorplan-targets-eco1 flat-timing-eco1-tile flat-timing-eco1-top \
  clock-skew-eco1 check-views-eco1

.PHONY: own-checks-eco1 check-views-eco1 $(ECO1_OWN_CHECKS)

own-checks-eco1:
	@failed=""; \
	for check in $(ECO1_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(checks_make) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-eco1: failed:$$failed"; exit 1; fi; \
	echo "own-checks-eco1: all passed"

scan-shift-eco1:
	python3 scripts/scan_shift.py prepare --level vfu --out $(CHECKS_DIR)/scan_vfu_eco1 --top vfu \
	  --netlist $(TILE_NETLIST) --netlist $(ECO1_NETLIST) --report build/vfu/reports/scan_chains.txt \
	  --block vfu_tile=build/vfu_tile/reports/scan_chains.txt --model models/fakeram_256x128.v --icg-model $(CHECKS_ICG_MODEL)
	$(call simulate_threads,$(CHECKS_DIR)/scan_vfu_eco1/sources.f,scan_shift_tb,$(CHECKS_DIR)/scan_vfu_eco1/simulation.log)
	python3 scripts/scan_shift.py judge --level vfu --out $(CHECKS_DIR)/scan_vfu_eco1 --log $(CHECKS_DIR)/scan_vfu_eco1/simulation.log

four-state-eco1:
	python3 scripts/four_state.py prepare --level vfu --out $(CHECKS_DIR)/four_state_vfu_eco1 \
	  --design build/vfu_eco1/vfu_eco1.json --icg-model $(CHECKS_ICG_MODEL)
	$(call simulate_threads,$(CHECKS_DIR)/four_state_vfu_eco1/sources.f,four_state_tb,$(CHECKS_DIR)/four_state_vfu_eco1/simulation.log)
	python3 scripts/four_state.py judge --level vfu --out $(CHECKS_DIR)/four_state_vfu_eco1 \
	  --log $(CHECKS_DIR)/four_state_vfu_eco1/simulation.log

floorplan-targets-eco1:
	@status=0; \
	python3 scripts/check_top_floorplan.py --settings flow/vfu/settings.tcl --floorplan build/vfu/floorplan.def \
	  --placed build/vfu_eco1/final.def --tile-lef build/vfu_tile/abstract/vfu_tile.lef || status=1; \
	python3 scripts/check_cells.py --tile $(TILE_NETLIST) --top $(ECO1_NETLIST) --settings flow/vfu_tile/settings.tcl || status=1; \
	exit $$status

flat-timing-eco1-tile flat-timing-eco1-top: flat-timing-eco1-%:
	python3 scripts/flat_timing.py --level $(level_$*) --tile-out $(TILE_SIGNOFF) --top-out $(ECO1_TOP_SIGNOFF) \
	  --timer "$(STA)" --out $(CHECKS_DIR)/flat_eco1_$(level_$*) --jobs $(FLAT_JOBS)

clock-skew-eco1:
	python3 scripts/clock_skew.py --top-out $(ECO1_TOP_SIGNOFF) --tile-report $(TILE_SIGNOFF)/report.json \
	  --tile-views build/vfu_tile/abstract --timer "$(STA)" --out $(CHECKS_DIR)/clock_skew_eco1

# the eco's timing views in the same wrapper, beside its sign-off run; the tile's views are 1.1's
check-views-eco1:
	ln -sfn ../vfu_tile $(VIEWS_DIR)/vfu_eco1/vfu_tile
	python3 scripts/check_views.py --views $(VIEWS_DIR)/vfu_eco1 --constraints constraints/vfu_func.sdc \
	  --signoff $(ECO1_TOP_SIGNOFF) --layout build/vfu_eco1/final.def --timer "$(STA)" --out $(CHECKS_DIR)/views_eco1

# the same checks on the 1.2 GHz grade, both levels rebuilt from rtl at the grade's period, on its own databases,
# sign-off runs and views; the tile's rtl is 1.1's and the top's is 1.2's
GRADE_PERIOD ?= $(grade_period_1200)
GRADE_TILE_BUILD ?= build/vfu_tile_1200
GRADE_TOP_BUILD ?= build/vfu_1200
GRADE_TILE_DESIGN ?= designs/vfu_tile_1200.json
GRADE_TOP_DESIGN ?= designs/vfu_1200.json
GRADE_TILE_SIGNOFF ?= build/signoff/vfu_tile_1200
GRADE_TOP_SIGNOFF ?= build/signoff/vfu_1200
GRADE_VIEWS ?= $(VIEWS_DIR)/vfu_1200
GRADE_TILE_VIEWS ?= $(VIEWS_DIR)/vfu_tile_1200/vfu_tile
GRADE_TILE_NETLIST = $(call latest,$(GRADE_TILE_BUILD)/final.v $(GRADE_TILE_BUILD)/place.v)
GRADE_TOP_NETLIST = $(call latest,$(GRADE_TOP_BUILD)/final.v $(GRADE_TOP_BUILD)/place.v)
GRADE_TILE_LAYOUT = $(call latest,$(GRADE_TILE_BUILD)/final.def $(GRADE_TILE_BUILD)/place.def)
GRADE_TOP_LAYOUT = $(call latest,$(GRADE_TOP_BUILD)/final.def $(GRADE_TOP_BUILD)/place.def)
grade_design_tile = $(GRADE_TILE_DESIGN)
grade_design_top = $(GRADE_TOP_DESIGN)
GRADE_SETTINGS ?= 1200
GRADE_TOP_FLOORPLAN ?= $(GRADE_TOP_BUILD)/floorplan.def
GRADE_TOP_CHAINS ?= $(GRADE_TOP_BUILD)/reports/scan_chains.txt
GRADE_CHECKS_NAME ?= own-checks-1200
# a level's settings, then its grade's or variant's; GRADE_SETTINGS_vfu_tile names the tile's where it differs
grade_settings = --settings flow/$(1)/settings.tcl \
  $(addprefix --settings ,$(wildcard flow/$(1)/settings_$(or $(GRADE_SETTINGS_$(1)),$(GRADE_SETTINGS)).tcl))

# the functional constraints fall back to 943 ps without the grade's period in the environment, so every check that
# reads them gets it
grade_environment = VFU_CLOCK_PERIOD_PS=$(or $(GRADE_PERIOD),$(error no period for the 1.2 GHz grade)) \
  $(if $(GRADE_OUTPUT_HOLD),VFU_OUTPUT_HOLD_PS=$(GRADE_OUTPUT_HOLD))

GRADE_OWN_CHECKS := scan-shift-1200-tile scan-shift-1200-top four-state-1200-tile four-state-1200-top \
  floorplan-targets-1200 flat-timing-1200-tile flat-timing-1200-top clock-skew-1200 check-views-1200

.PHONY: own-checks-1200 $(GRADE_OWN_CHECKS)

own-checks-1200:
	@failed=""; \
	for check in $(GRADE_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(checks_make) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(GRADE_CHECKS_NAME): failed:$$failed"; exit 1; fi; \
	echo "$(GRADE_CHECKS_NAME): all passed"

scan-shift-1200-tile:
	python3 scripts/scan_shift.py prepare --level vfu_tile --out $(CHECKS_DIR)/scan_vfu_tile_1200 --top vfu_tile \
	  --netlist $(GRADE_TILE_NETLIST) --report $(GRADE_TILE_BUILD)/reports/scan_chains.txt --icg-model $(CHECKS_ICG_MODEL)
	$(call simulate_threads,$(CHECKS_DIR)/scan_vfu_tile_1200/sources.f,scan_shift_tb,$(CHECKS_DIR)/scan_vfu_tile_1200/simulation.log)
	python3 scripts/scan_shift.py judge --level vfu_tile --out $(CHECKS_DIR)/scan_vfu_tile_1200 \
	  --log $(CHECKS_DIR)/scan_vfu_tile_1200/simulation.log

scan-shift-1200-top:
	python3 scripts/scan_shift.py prepare --level vfu --out $(CHECKS_DIR)/scan_vfu_1200 --top vfu \
	  --netlist $(GRADE_TILE_NETLIST) --netlist $(GRADE_TOP_NETLIST) --report $(GRADE_TOP_CHAINS) \
	  --block vfu_tile=$(GRADE_TILE_BUILD)/reports/scan_chains.txt --model models/fakeram_256x128.v --icg-model $(CHECKS_ICG_MODEL)
	$(call simulate_threads,$(CHECKS_DIR)/scan_vfu_1200/sources.f,scan_shift_tb,$(CHECKS_DIR)/scan_vfu_1200/simulation.log)
	python3 scripts/scan_shift.py judge --level vfu --out $(CHECKS_DIR)/scan_vfu_1200 --log $(CHECKS_DIR)/scan_vfu_1200/simulation.log

# the rtl that each level's design description lists
four-state-1200-tile four-state-1200-top: four-state-1200-%:
	python3 scripts/four_state.py prepare --level $(level_$*) --out $(CHECKS_DIR)/four_state_$(level_$*)_1200 \
	  --design $(grade_design_$*) --icg-model $(CHECKS_ICG_MODEL)
	$(call simulate_threads,$(CHECKS_DIR)/four_state_$(level_$*)_1200/sources.f,four_state_tb,$(CHECKS_DIR)/four_state_$(level_$*)_1200/simulation.log)
	python3 scripts/four_state.py judge --level $(level_$*) --out $(CHECKS_DIR)/four_state_$(level_$*)_1200 \
	  --log $(CHECKS_DIR)/four_state_$(level_$*)_1200/simulation.log

floorplan-targets-1200:
	@status=0; \
	python3 scripts/check_layout.py $(call grade_settings,vfu_tile) --floorplan $(GRADE_TILE_BUILD)/floorplan.def \
	  --placed $(GRADE_TILE_LAYOUT) || status=1; \
	python3 scripts/check_top_floorplan.py $(call grade_settings,vfu) --floorplan $(GRADE_TOP_FLOORPLAN) \
	  --placed $(GRADE_TOP_LAYOUT) --tile-lef $(GRADE_TILE_BUILD)/abstract/vfu_tile.lef || status=1; \
	python3 scripts/check_cells.py --tile $(GRADE_TILE_NETLIST) --top $(GRADE_TOP_NETLIST) $(call grade_settings,vfu_tile) || status=1; \
	exit $$status

flat-timing-1200-tile flat-timing-1200-top: flat-timing-1200-%:
	$(grade_environment) python3 scripts/flat_timing.py --level $(level_$*) --tile-out $(GRADE_TILE_SIGNOFF) \
	  --top-out $(GRADE_TOP_SIGNOFF) --clock-period $(GRADE_PERIOD) --timer "$(STA)" --out $(CHECKS_DIR)/flat_$(level_$*)_1200 \
	  --jobs $(FLAT_JOBS)

clock-skew-1200:
	$(grade_environment) python3 scripts/clock_skew.py --top-out $(GRADE_TOP_SIGNOFF) --tile-report $(GRADE_TILE_SIGNOFF)/report.json \
	  --tile-views $(GRADE_TILE_BUILD)/abstract --timer "$(STA)" --out $(CHECKS_DIR)/clock_skew_1200

# the grade's timing views of the top and the tile, beside the top's sign-off run
check-views-1200:
	$(grade_environment) python3 scripts/check_views.py --views $(GRADE_VIEWS) --tile-views $(GRADE_TILE_VIEWS) \
	  --constraints constraints/vfu_func.sdc --clock-period $(GRADE_PERIOD) --signoff $(GRADE_TOP_SIGNOFF) \
	  --layout $(GRADE_TOP_BUILD)/final.def $(if $(GRADE_VIEW_DERATE),--delay-derate $(GRADE_VIEW_DERATE)) \
	  --timer "$(STA)" --out $(CHECKS_DIR)/views_1200

# the top's timing views against flat timing on sign-off's own parasitics, for any configuration with views and a
# sign-off run of the same layout, for example
#   make views-flat VIEWS_FLAT_NAME=vfu_1200 VIEWS_FLAT_VIEWS=build/views/vfu_1200 \
#     VIEWS_FLAT_TILE_VIEWS=build/views/vfu_tile_1200/vfu_tile VIEWS_FLAT_PERIOD=833
VIEWS_FLAT_NAME ?= vfu
VIEWS_FLAT_VIEWS ?= $(VIEWS_DIR)
VIEWS_FLAT_TILE_VIEWS ?= $(VIEWS_FLAT_VIEWS)/vfu_tile
VIEWS_FLAT_SIGNOFF ?= build/signoff/$(VIEWS_FLAT_NAME)
VIEWS_FLAT_LAYOUT ?= build/$(VIEWS_FLAT_NAME)/final.def
VIEWS_FLAT_PERIOD ?=
VIEWS_FLAT_JOBS ?= 4

.PHONY: views-flat

VIEWS_FLAT_OUTPUT_HOLD ?=
VIEWS_FLAT_DERATE ?=
VIEWS_FLAT_TOLERANCE ?=

views-flat:
	$(if $(VIEWS_FLAT_PERIOD),VFU_CLOCK_PERIOD_PS=$(VIEWS_FLAT_PERIOD)) \
	  $(if $(VIEWS_FLAT_OUTPUT_HOLD),VFU_OUTPUT_HOLD_PS=$(VIEWS_FLAT_OUTPUT_HOLD)) python3 scripts/check_views_signoff.py \
	  --views $(VIEWS_FLAT_VIEWS) --tile-views $(VIEWS_FLAT_TILE_VIEWS) --constraints constraints/vfu_func.sdc \
	  --signoff $(VIEWS_FLAT_SIGNOFF) --layout $(VIEWS_FLAT_LAYOUT) $(if $(VIEWS_FLAT_PERIOD),--clock-period $(VIEWS_FLAT_PERIOD)) \
	  $(if $(VIEWS_FLAT_DERATE),--delay-derate $(VIEWS_FLAT_DERATE)) $(if $(VIEWS_FLAT_TOLERANCE),--arc-tolerance $(VIEWS_FLAT_TOLERANCE)) \
	  --timer "$(STA)" --jobs $(VIEWS_FLAT_JOBS) --out $(CHECKS_DIR)/views_flat/$(VIEWS_FLAT_NAME)

# the release 1.1 checks on the base with spare cells, and then on its metal revision, with the same scripts as the
# grade's on their own databases, sign-off runs and views at 943 ps, each into a folder of its own; the metal revision
# keeps the spare top's floorplan, chains and tile
spare_checks = GRADE_PERIOD=943 GRADE_SETTINGS=none GRADE_TILE_BUILD=build/vfu_tile_spare \
  GRADE_TILE_DESIGN=designs/vfu_tile_spare.json GRADE_TILE_SIGNOFF=build/signoff/vfu_tile_spare \
  GRADE_TILE_VIEWS=$(VIEWS_DIR)/vfu_tile_spare/vfu_tile
.PHONY: own-checks-spare own-checks-eco2

own-checks-spare:
	@status=0; \
	$(checks_make) own-checks-1200 $(spare_checks) CHECKS_DIR=$(CHECKS_DIR)/spare GRADE_CHECKS_NAME=own-checks-spare \
	  GRADE_TOP_BUILD=build/vfu_spare GRADE_TOP_DESIGN=designs/vfu_spare.json GRADE_TOP_SIGNOFF=build/signoff/vfu_spare \
	  GRADE_VIEWS=$(VIEWS_DIR)/vfu_spare || status=1; \
	$(checks_make) check-spares CHECKS_DIR=$(CHECKS_DIR)/spare || status=1; \
	exit $$status

own-checks-eco2:
	$(checks_make) own-checks-1200 $(spare_checks) CHECKS_DIR=$(CHECKS_DIR)/eco2 GRADE_CHECKS_NAME=own-checks-eco2 \
	  GRADE_TOP_BUILD=build/vfu_eco2 GRADE_TOP_DESIGN=build/vfu_eco2/vfu_eco2.json GRADE_TOP_SIGNOFF=build/signoff/vfu_eco2 \
	  GRADE_TOP_FLOORPLAN=build/vfu_spare/floorplan.def GRADE_TOP_CHAINS=build/vfu_spare/reports/scan_chains.txt \
	  GRADE_VIEWS=$(VIEWS_DIR)/vfu_eco2

# the release 1.1 checks and the spare check on the respin for power, with the same scripts on its own databases,
# sign-off runs and views at 943 ps and its output hold budget; from this release on the view check derates the
# macro's delay arcs by 5% as an soc does, and the views must agree with flat timing on sign-off's parasitics within
# 1 ps at every synchronous port
lp_checks = GRADE_PERIOD=943 GRADE_SETTINGS=lp GRADE_OUTPUT_HOLD=$(output_hold_lp) GRADE_VIEW_DERATE=5 \
  GRADE_TILE_BUILD=build/vfu_tile_lp GRADE_TILE_DESIGN=designs/vfu_tile_lp.json GRADE_TILE_SIGNOFF=build/signoff/vfu_tile_lp \
  GRADE_TILE_VIEWS=$(VIEWS_DIR)/vfu_tile_lp/vfu_tile GRADE_TOP_BUILD=build/vfu_lp GRADE_TOP_DESIGN=designs/vfu_lp.json \
  GRADE_TOP_SIGNOFF=build/signoff/vfu_lp GRADE_VIEWS=$(VIEWS_DIR)/vfu_lp
.PHONY: own-checks-lp views-flat-lp

own-checks-lp:
	@status=0; \
	$(checks_make) own-checks-1200 $(lp_checks) CHECKS_DIR=$(CHECKS_DIR)/lp GRADE_CHECKS_NAME=own-checks-lp || status=1; \
	$(checks_make) check-spares CHECKS_DIR=$(CHECKS_DIR)/lp SPARE_VARIANT=lp || status=1; \
	$(checks_make) views-flat-lp CHECKS_DIR=$(CHECKS_DIR)/lp || status=1; \
	exit $$status

views-flat-lp:
	$(checks_make) views-flat VIEWS_FLAT_NAME=vfu_lp VIEWS_FLAT_VIEWS=$(VIEWS_DIR)/vfu_lp \
	  VIEWS_FLAT_TILE_VIEWS=$(VIEWS_DIR)/vfu_tile_lp/vfu_tile VIEWS_FLAT_OUTPUT_HOLD=$(output_hold_lp) \
	  VIEWS_FLAT_DERATE=5 VIEWS_FLAT_TOLERANCE=1

# the release 1.1 checks and the spare check on the derivative with a wider outline (wide) and on its release with
# mended ports (fix), as on the respin, with each top's own databases, sign-off run, views and output hold budget, and
# the respin's tile; the floorplan check holds both tops to the derivative's own targets (two tile columns, aspect,
# die area, channels), whose layout settings release 1.7 takes, and the spare check each to its own plan
derivative_checks = GRADE_PERIOD=943 GRADE_SETTINGS=wide GRADE_SETTINGS_vfu_tile=lp GRADE_OUTPUT_HOLD=$(output_hold_$(1)) \
  GRADE_VIEW_DERATE=5 GRADE_TILE_BUILD=build/vfu_tile_lp GRADE_TILE_DESIGN=designs/vfu_tile_lp.json \
  GRADE_TILE_SIGNOFF=build/signoff/vfu_tile_lp GRADE_TILE_VIEWS=$(VIEWS_DIR)/vfu_tile_lp/vfu_tile \
  GRADE_TOP_BUILD=build/vfu_$(1) GRADE_TOP_DESIGN=designs/vfu_$(1).json GRADE_TOP_SIGNOFF=build/signoff/vfu_$(1) \
  GRADE_VIEWS=$(VIEWS_DIR)/vfu_$(1)
.PHONY: own-checks-wide views-flat-wide own-checks-fix views-flat-fix

own-checks-wide own-checks-fix: own-checks-%:
	@status=0; \
	$(checks_make) own-checks-1200 $(call derivative_checks,$*) CHECKS_DIR=$(CHECKS_DIR)/$* GRADE_CHECKS_NAME=own-checks-$* \
	  || status=1; \
	$(checks_make) check-spares CHECKS_DIR=$(CHECKS_DIR)/$* SPARE_VARIANT=$* || status=1; \
	$(checks_make) views-flat-$* CHECKS_DIR=$(CHECKS_DIR)/$* || status=1; \
	exit $$status

views-flat-wide views-flat-fix: views-flat-%:
	$(checks_make) views-flat VIEWS_FLAT_NAME=vfu_$* VIEWS_FLAT_VIEWS=$(VIEWS_DIR)/vfu_$* \
	  VIEWS_FLAT_TILE_VIEWS=$(VIEWS_DIR)/vfu_tile_lp/vfu_tile VIEWS_FLAT_OUTPUT_HOLD=$(output_hold_$*) \
	  VIEWS_FLAT_DERATE=5 VIEWS_FLAT_TOLERANCE=1
