# release 1.4's metal revision of the spare top: the patches of eco/eco1 and then those of eco/eco2 go into a copy of
# the sources, and that copy is synthesized as the top that the rewired database is proved against

ECO2 := vfu_eco2
ECO2_BUILD := build/$(ECO2)
ECO2_SOURCE := $(ECO2_BUILD)/source
ECO2_DESIGN := $(ECO2_BUILD)/$(ECO2).json
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_COPIED := rtl model tb tests designs models
ECO2_VIEWS := build/views/$(ECO2)
# the clusters whose spares the eco takes, beside the ring node and beside op_ready
ECO2_RING_SPARES ?= spare_2[589]_*
ECO2_OP_SPARES ?= spare_34_*

.PHONY: eco2-source eco2-synth eco2 eco2-views eco2-commit-views eco2-picture eco2-bench eco2-function

# the patched copy; rsync -c rewrites only files whose content changed
eco2-source:
	rm -rf $(ECO2_BUILD)/source.new
	mkdir -p $(ECO2_BUILD)/source.new
	cp -r $(ECO2_COPIED) $(ECO2_BUILD)/source.new/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -N -d $(ECO2_BUILD)/source.new < $$patch || exit 1; done
	! find $(ECO2_BUILD)/source.new -name '*.rej' -o -name '*.orig' | grep .
	mkdir -p $(ECO2_SOURCE)
	rsync -rc --delete $(ECO2_BUILD)/source.new/ $(ECO2_SOURCE)/
	rm -rf $(ECO2_BUILD)/source.new
	python3 flow/eco_design.py --design $(ECO2_SOURCE)/designs/vfu.json --root $(ECO2_SOURCE) --out $(ECO2_DESIGN)

# the top maps the spare base's tile, as the spare top does
eco2-synth: eco2-source
	$(MAKE) --no-print-directory LEVEL=vfu VARIANT=spare BUILD=$(ECO2_BUILD) DESIGN_JSON=$(ECO2_DESIGN) synth

# the spare top as make rebuilds it, then the rewiring on its final database, in a make of its own so that the eco
# build gets none of the stage rules
eco2: eco2-synth
	$(MAKE) --no-print-directory LEVEL=vfu VARIANT=spare final
	$(MAKE) --no-print-directory -f flow/eco2_layout.mk LEVEL=vfu BUILD=$(ECO2_BUILD)

eco2-views: eco2
	$(MAKE) --no-print-directory LEVEL=vfu VARIANT=spare BUILD=$(ECO2_BUILD) VIEWS_DIR=$(ECO2_VIEWS) level-views

# the eco's timing views kept in views/, which its sign-off holds equal to the ones just built; its LEF is held
# equal to 1.1's
eco2-commit-views: eco2-views
	@mkdir -p views/$(ECO2)
	cp $(foreach corner,$(VIEW_CORNERS),$(ECO2_VIEWS)/vfu/vfu_$(corner).lib) views/$(ECO2)/

# pictures of the two changed areas for the run record: the ring node's and the op buffer's spares
eco2_picture = python3 flow/common/eco_picture.py --def $(ECO2_BUILD)/final.def --start-def build/vfu_spare/final.def \
  --changes $(ECO2_BUILD)/reports/eco2_changes.txt --highlight $(ECO2_BUILD)/reports/eco2_spares.txt --margin 3 \
  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
eco2-picture: eco2
	$(eco2_picture) --group '$(ECO2_RING_SPARES)' --out $(ECO2_BUILD)/eco2_ring.png
	$(eco2_picture) --group '$(ECO2_OP_SPARES)' --out $(ECO2_BUILD)/eco2_op.png

# the top testbench on the patched rtl, with the patched cases
eco2-bench: eco2-source
	$(MAKE) --no-print-directory -C $(ECO2_SOURCE) -I $(CURDIR) -f tests/bench_top.mk \
	  BENCH_TOP_BUILD=$(CURDIR)/$(ECO2_BUILD)/bench_top bench-top

# the sign-off command's function checks on the patched copy
eco2-function: eco2-source
	signoff run signoff/vfu_eco2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/ci/vfu_eco2_function
