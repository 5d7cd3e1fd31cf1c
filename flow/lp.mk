# release 1.5, the respin of both levels for power: release 1.4's sources at metal revision 1 (the patches of eco/eco1
# and eco/eco2), then the respin's own rtl patches in eco/lp, go into one copy that both levels read

LP_BUILD := build/vfu_lp
LP_SOURCE := $(LP_BUILD)/source
LP_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/lp/*.patch))
LP_COPIED := rtl model tb tests designs models
LP_VIEW_DIRS := $(VIEWS_DIR)/vfu_tile_lp $(VIEWS_DIR)/vfu_lp

.PHONY: lp-source build-lp lp-views commit-lp-views lp-function lp-breakdown

# the patched copy; rsync -c rewrites only files whose content changed. The committed design description of the top
# must be the one that the copy gives
lp-source:
	rm -rf $(LP_BUILD)/source.new
	mkdir -p $(LP_BUILD)/source.new
	cp -r $(LP_COPIED) $(LP_BUILD)/source.new/
	for patch in $(LP_PATCHES); do patch -p1 -s -N -d $(LP_BUILD)/source.new < $$patch || exit 1; done
	! find $(LP_BUILD)/source.new -name '*.rej' -o -name '*.orig' | grep .
	mkdir -p $(LP_SOURCE)
	rsync -rc --delete $(LP_BUILD)/source.new/ $(LP_SOURCE)/
	rm -rf $(LP_BUILD)/source.new
	python3 flow/eco_design.py --design $(LP_SOURCE)/designs/vfu.json --root $(LP_SOURCE) --out $(LP_BUILD)/vfu_lp.json
	cmp $(LP_BUILD)/vfu_lp.json designs/vfu_lp.json || { echo "designs/vfu_lp.json differs from the patched copy's"; exit 1; }

$(LP_SOURCE)/%:
	$(MAKE) --no-print-directory lp-source

# both levels to GDS, then their views
build-lp:
	$(MAKE) lp-source
	$(MAKE) LEVEL=vfu_tile VARIANT=lp final abstract
	$(MAKE) LEVEL=vfu VARIANT=lp final
	$(MAKE) lp-views

lp-views:
	$(MAKE) --no-print-directory LEVEL=vfu_tile VARIANT=lp VIEWS_DIR=$(VIEWS_DIR)/vfu_tile_lp level-views
	$(MAKE) --no-print-directory LEVEL=vfu VARIANT=lp VIEWS_DIR=$(VIEWS_DIR)/vfu_lp level-views

# the respin's LEFs must equal 1.1's, so only its timing views are kept in views/
commit-lp-views: lp-views
	@mkdir -p views/vfu_tile_lp views/vfu_lp
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vfu_tile_lp/vfu_tile/vfu_tile_$(corner).lib) views/vfu_tile_lp/
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vfu_lp/vfu/vfu_$(corner).lib) views/vfu_lp/

# the sign-off command's function checks of both levels on the patched copy, side by side
LP_FUNCTION_JOBS ?= 4
lp-function: lp-source
	signoff run signoff/vfu_tile_lp.toml --only lock,design,bench -j $(LP_FUNCTION_JOBS) --out build/ci/vfu_tile_lp_function \
	  > build/ci-lp-tile-function.log 2>&1 & tile=$$!; \
	  signoff run signoff/vfu_lp.toml --only lock,design,bench -j $(LP_FUNCTION_JOBS) --out build/ci/vfu_lp_function \
	  > build/ci-lp-top-function.log 2>&1; top=$$?; wait $$tile; tile=$$?; \
	  cat build/ci-lp-tile-function.log build/ci-lp-top-function.log; test $$tile = 0 -a $$top = 0

# power by group at the workload, from the sign-off runs of a tile and its top (both levels' power checks), for example
#   make lp-breakdown BREAKDOWN_TILE=build/signoff/vfu_tile_spare BREAKDOWN_TOP=build/signoff/vfu_spare BREAKDOWN_NAME=spare
BREAKDOWN_NAME ?= lp
BREAKDOWN_TILE ?= build/signoff/vfu_tile_$(BREAKDOWN_NAME)
BREAKDOWN_TOP ?= build/signoff/vfu_$(BREAKDOWN_NAME)
BREAKDOWN_TILE_CONFIG ?= signoff/vfu_tile_$(BREAKDOWN_NAME).toml
BREAKDOWN_TOP_CONFIG ?= signoff/vfu_$(BREAKDOWN_NAME).toml
BREAKDOWN_TIMER ?= openroad -no_init -no_splash -exit
lp-breakdown:
	python3 scripts/power_breakdown.py --level vfu_tile --run $(BREAKDOWN_TILE) --config $(BREAKDOWN_TILE_CONFIG) \
	  --timer "$(BREAKDOWN_TIMER)" --label $(BREAKDOWN_NAME) --out $(CHECKS_DIR)/breakdown/$(BREAKDOWN_NAME)_tile
	python3 scripts/power_breakdown.py --level vfu --run $(BREAKDOWN_TOP) --tile-run $(BREAKDOWN_TILE) \
	  --config $(BREAKDOWN_TOP_CONFIG) --timer "$(BREAKDOWN_TIMER)" --label $(BREAKDOWN_NAME) \
	  --out $(CHECKS_DIR)/breakdown/$(BREAKDOWN_NAME)_top
