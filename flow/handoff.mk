# views take the final databases as they stand and never start a layout run, so the signoff target builds the
# layouts first

VIEW_LEVELS := vfu_tile vfu
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEWS_DIR := build/views

.PHONY: views level-views commit-views check-views

views:
	$(MAKE) --no-print-directory LEVEL=vfu_tile level-views
	$(MAKE) --no-print-directory LEVEL=vfu level-views

# the rules below serve the level that LEVEL names
view_dir := $(VIEWS_DIR)/$(LEVEL)
view_files := $(view_dir)/$(LEVEL).gds $(view_dir)/$(LEVEL).lef $(view_dir)/$(LEVEL).v $(view_dir)/$(LEVEL)_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$(view_dir)/$(LEVEL)_$(corner).lib $(view_dir)/$(LEVEL)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(view_dir)/$(LEVEL)_$(mode).sdc)

level-views: $(view_files)

# view inputs, hashed rather than made, so that no layout stage is started from here
view_scripts = tools/tools.mk flow/handoff.mk flow/common/handoff.tcl flow/common/setup.tcl \
  $(wildcard flow/$(LEVEL)/settings.tcl flow/$(LEVEL)/views.tcl)
view_macro_libs_vfu = $(TILE_BUILD)/abstract/vfu_tile_$(1).lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
view_corner_inputs = $(BUILD)/final.odb $(view_scripts) constraints/$(LEVEL)_func.sdc $(call view_macro_libs_$(LEVEL),$(1))
view_inputs_gds = $(BUILD)/final.gds
view_inputs_layout = $(BUILD)/final.odb $(view_scripts)
view_inputs_sdc = $(foreach mode,$(VIEW_MODES),constraints/$(LEVEL)_$(mode).sdc)
view_inputs_slow = $(call view_corner_inputs,slow)
view_inputs_typical = $(call view_corner_inputs,typical)
view_inputs_fast = $(call view_corner_inputs,fast)

$(view_dir)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(view_inputs_$*) || exit 1; echo "THREADS=$(THREADS)$(if $(GRADE), PERIOD=$(VFU_CLOCK_PERIOD_PS))$(if $(VFU_OUTPUT_HOLD_PS), OUTPUT_HOLD=$(VFU_OUTPUT_HOLD_PS))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(view_dir)/$(LEVEL).gds: $(view_dir)/stamps/gds.sha
	cp $(BUILD)/final.gds $@.new
	mv $@.new $@

$(view_dir)/$(LEVEL).lef $(view_dir)/$(LEVEL).v $(view_dir)/$(LEVEL)_physical.v &: $(view_dir)/stamps/layout.sha
	@mkdir -p $(view_dir)/logs
	VIEW=layout VIEW_DIR=$(view_dir) $(call place_and_route,flow/common/handoff.tcl,$(view_dir)/logs/layout.log)

# the respin's views take their parasitics from OpenROAD's extraction of the final DEF, as sign-off does; other
# builds keep the layout tool's
view_extraction_lp := openroad
view_extraction_wide := openroad
view_extraction_fix := openroad
VIEW_EXTRACTION ?= $(view_extraction_$(VARIANT))
view_spef := $(view_dir)/work/extracted.spef
extract_macro_lefs_vfu = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_BUILD)/abstract/vfu_tile.lef

$(view_spef): $(view_dir)/stamps/layout.sha flow/common/extract.tcl
	@mkdir -p $(@D) $(view_dir)/logs
	EXTRACT_DEF=$(BUILD)/final.def EXTRACT_SPEF=$@.new EXTRACT_MACRO_LEFS="$(extract_macro_lefs_$(LEVEL))" \
	  openroad -no_init -no_splash -exit \
	  flow/common/extract.tcl > $(view_dir)/logs/extract.log 2>&1 || { tail -n 20 $(view_dir)/logs/extract.log; exit 1; }
	mv $@.new $@

# each corner's timing view and parasitics in a session of its own, which writes the spef last
$(view_dir)/$(LEVEL)_%.lib: $(view_dir)/stamps/%.sha $(if $(VIEW_EXTRACTION),$(view_spef))
	@mkdir -p $(view_dir)/logs
	VIEW=$* VIEW_DIR=$(view_dir) $(if $(VIEW_EXTRACTION),VIEW_SPEF=$(view_spef)) \
	  $(call place_and_route,flow/common/handoff.tcl,$(view_dir)/logs/$*.log)

$(view_dir)/$(LEVEL)_%.spef: $(view_dir)/$(LEVEL)_%.lib
	@test -s $@ || { echo "$@ is missing: remove $< to write both again"; exit 1; }

# the constraints of each mode as delivered; a grade's functional constraints carry its own period
delivered_period = $(or $(VFU_CLOCK_PERIOD_PS),943)
delivered_output_hold = $(or $(VFU_OUTPUT_HOLD_PS),0)
$(view_dir)/$(LEVEL)_%.sdc: $(view_dir)/stamps/sdc.sha
	sed -e 's/^set core_period 943$$/set core_period $(delivered_period)/' \
	  -e 's/^set output_hold 0$$/set output_hold $(delivered_output_hold)/' constraints/$(LEVEL)_$*.sdc > $@.new
	if [ $* = func ]; then grep -qx 'set core_period $(delivered_period)' $@.new; fi
	if [ $* = func -a $(LEVEL) = vfu ]; then grep -qx 'set output_hold $(delivered_output_hold)' $@.new; fi
	mv $@.new $@

# the abstracts kept in views/, which sign-off holds equal to the ones just built ([[rebuilt]])
committed_views := $(foreach level,$(VIEW_LEVELS),$(VIEWS_DIR)/$(level)/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(level)/$(level)_$(corner).lib))

# the 1.2 GHz grade's views, each level in a folder of its own; its LEFs must equal 1.1's, so only its timing views
# are kept in views/
GRADE_VIEW_DIRS := $(VIEWS_DIR)/vfu_tile_1200 $(VIEWS_DIR)/vfu_1200
.PHONY: grade-views commit-grade-views

grade-views:
	$(MAKE) --no-print-directory LEVEL=vfu_tile GRADE=1200 VIEWS_DIR=$(VIEWS_DIR)/vfu_tile_1200 level-views
	$(MAKE) --no-print-directory LEVEL=vfu GRADE=1200 VIEWS_DIR=$(VIEWS_DIR)/vfu_1200 level-views

commit-grade-views: grade-views
	@mkdir -p views/vfu_tile_1200 views/vfu_1200
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vfu_tile_1200/vfu_tile/vfu_tile_$(corner).lib) views/vfu_tile_1200/
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vfu_1200/vfu/vfu_$(corner).lib) views/vfu_1200/

# the spare base's views, each level in a folder of its own; its LEFs must equal 1.1's, so only its timing views are
# kept in views/
.PHONY: spare-views commit-spare-views

spare-views:
	$(MAKE) --no-print-directory LEVEL=vfu_tile VARIANT=spare VIEWS_DIR=$(VIEWS_DIR)/vfu_tile_spare level-views
	$(MAKE) --no-print-directory LEVEL=vfu VARIANT=spare VIEWS_DIR=$(VIEWS_DIR)/vfu_spare level-views

commit-spare-views: spare-views
	@mkdir -p views/vfu_tile_spare views/vfu_spare
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vfu_tile_spare/vfu_tile/vfu_tile_$(corner).lib) views/vfu_tile_spare/
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vfu_spare/vfu/vfu_$(corner).lib) views/vfu_spare/

commit-views: views
	@mkdir -p views
	cp $(committed_views) views/

# the top's timing views in a wrapper of soc registers at each port, beside the sign-off run of the same layout
check-views:
	python3 scripts/check_views.py --views $(VIEWS_DIR) --constraints constraints/vfu_func.sdc --signoff $(TOP_SIGNOFF) \
	  --layout build/vfu/final.def --timer "$(STA)" --out $(CHECKS_DIR)/views
