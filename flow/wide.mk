# release 1.6, the derivative with a wider outline (VARIANT=wide): release 1.5's patched sources and signed-off
# tile, the top laid out again in a rectangle of about 2:3

WIDE_BUILD := build/vfu_wide
WIDE_VIEWS := $(VIEWS_DIR)/vfu_wide

.PHONY: build-wide wide-channels wide-channels-map wide-views commit-wide-views

# the respin's copy and tile come first; the derivative's design description is the respin's
build-wide:
	$(MAKE) lp-source
	cmp designs/vfu_wide.json designs/vfu_lp.json
	$(MAKE) LEVEL=vfu_tile VARIANT=lp final abstract
	$(MAKE) LEVEL=vfu VARIANT=wide final
	$(MAKE) wide-views

# the channels of a placed stage of the derivative, routed globally, for example
#   make wide-channels CHANNELS_STAGE=place
# and of the routed layout by the route stage's own guides: make wide-channels CHANNELS_STAGE=route
CHANNELS_STAGE ?= place
wide-channels:
	mkdir -p $(WIDE_BUILD)/logs
	QT_QPA_PLATFORM=offscreen LEVEL=vfu VARIANT=wide BUILD=$(WIDE_BUILD) STAGE=$(CHANNELS_STAGE) \
	  $(if $(filter route,$(CHANNELS_STAGE)),CHANNELS_GUIDE=$(WIDE_BUILD)/route.guide) \
	  CHANNELS_OUT=$(WIDE_BUILD)/channels_$(CHANNELS_STAGE) TILE_BUILD=build/vfu_tile_lp \
	  $(PNR) flow/vfu/channels_wide.tcl < /dev/null > $(WIDE_BUILD)/logs/channels_$(CHANNELS_STAGE).log 2>&1 \
	  || { tail -n 20 $(WIDE_BUILD)/logs/channels_$(CHANNELS_STAGE).log; exit 1; }
	test -s $(WIDE_BUILD)/channels_$(CHANNELS_STAGE)/regions.txt
	cat $(WIDE_BUILD)/channels_$(CHANNELS_STAGE)/regions.txt

wide-views:
	$(MAKE) --no-print-directory LEVEL=vfu VARIANT=wide VIEWS_DIR=$(WIDE_VIEWS) level-views

# the derivative hands over its own LEF and timing views
commit-wide-views: wide-views
	@mkdir -p views/vfu_wide
	cp $(WIDE_VIEWS)/vfu/vfu.lef $(foreach corner,$(VIEW_CORNERS),$(WIDE_VIEWS)/vfu/vfu_$(corner).lib) views/vfu_wide/

# the same in OpenROAD, which also draws the congestion map (channels_STAGE_map/congestion.png)
wide-channels-map:
	mkdir -p $(WIDE_BUILD)/logs
	QT_QPA_PLATFORM=offscreen LEVEL=vfu VARIANT=wide BUILD=$(WIDE_BUILD) STAGE=$(CHANNELS_STAGE) THREADS=$(THREADS) \
	  CHANNELS_OUT=$(WIDE_BUILD)/channels_$(CHANNELS_STAGE)_map CHANNELS_FROM_DEF=1 TILE_BUILD=build/vfu_tile_lp \
	  openroad -no_init -no_splash -threads $(THREADS) flow/vfu/channels_wide.tcl < /dev/null \
	  > $(WIDE_BUILD)/logs/channels_$(CHANNELS_STAGE)_map.log 2>&1 || { tail -n 20 $(WIDE_BUILD)/logs/channels_$(CHANNELS_STAGE)_map.log; exit 1; }
	test -s $(WIDE_BUILD)/channels_$(CHANNELS_STAGE)_map/congestion.png

# the worst paths of the derivative's path classes on a stage (PATHS_STAGE place, or eco for the routed database)
PATHS_STAGE ?= place
.PHONY: wide-paths
wide-paths:
	LEVEL=vfu VARIANT=wide BUILD=$(WIDE_BUILD) STAGE=$(PATHS_STAGE) PATHS_OUT=$(WIDE_BUILD)/reports/paths_$(PATHS_STAGE).txt \
	  TILE_BUILD=build/vfu_tile_lp $(PNR) -exit flow/vfu/paths_wide.tcl > $(WIDE_BUILD)/logs/paths_$(PATHS_STAGE).log 2>&1 \
	  || { tail -n 20 $(WIDE_BUILD)/logs/paths_$(PATHS_STAGE).log; exit 1; }
	cat $(WIDE_BUILD)/reports/paths_$(PATHS_STAGE).txt
