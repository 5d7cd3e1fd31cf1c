# spare cells of the base with spares against their plan, on the placed and the final layout of both levels

CHECKS_DIR ?= build/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SPARE_CHECKS := spares-tile-place spares-tile-final spares-top-place spares-top-final
spare_level_tile := vfu_tile
spare_level_top := vfu
spare_level = $(spare_level_$(word 1,$(subst -, ,$*)))
spare_stage = $(word 2,$(subst -, ,$*))
spare_lefs = $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
spares_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: check-spares $(SPARE_CHECKS)

# every layout is checked, whatever an earlier one gave
check-spares:
	@failed=""; \
	for check in $(SPARE_CHECKS); do \
	  $(spares_make) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-spares: failed:$$failed"; exit 1; fi; \
	echo "check-spares: all passed"

# spares-LEVEL-STAGE, LEVEL tile or top and STAGE place or final
# the respin for power (SPARE_VARIANT=lp) keeps the spare base's plan, with its own settings after the base's; the
# derivative (SPARE_VARIANT=wide) lays that plan out again with its settings after the respin's, on the respin's tile
SPARE_VARIANT ?= spare
spare_settings_lp := lp
spare_settings_wide := lp wide
spare_tile_variant_wide := lp
spare_settings_fix := lp wide fix
spare_tile_variant_fix := lp
spare_variant = $(if $(filter vfu_tile,$(spare_level)),$(or $(spare_tile_variant_$(SPARE_VARIANT)),$(SPARE_VARIANT)),$(SPARE_VARIANT))
$(SPARE_CHECKS): spares-%:
	python3 scripts/check_spares.py --level $(spare_level) --def build/$(spare_level)_$(spare_variant)/$(spare_stage).def \
	  --settings flow/$(spare_level)/settings.tcl --settings flow/$(spare_level)/settings_spare.tcl \
	  $(foreach base,$(spare_settings_$(spare_variant)),$(addprefix --settings ,$(wildcard flow/$(spare_level)/settings_$(base).tcl))) \
	  $(spare_lefs) --out $(CHECKS_DIR)/spares/$(spare_level)_$(spare_stage).txt

# where the spares stand in each level's final layout, for the run record
.PHONY: spare-pictures
spare-pictures:
	python3 flow/common/spare_picture.py --def build/vfu_tile_spare/final.def --scale 5 --out build/vfu_tile_spare/spare_cells.png
	python3 flow/common/spare_picture.py --def build/vfu_spare/final.def --scale 1.5 --out build/vfu_spare/spare_cells.png
