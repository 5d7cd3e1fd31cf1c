# release 1.2 as a functional eco on the release 1.1 top: the patches of eco/eco1 go into a copy of the sources,
# that copy is synthesized as the top, and the eco script patches the 1.1 top's final database to it

ECO1 := vfu_eco1
ECO1_BUILD := build/$(ECO1)
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_DESIGN := $(ECO1_BUILD)/$(ECO1).json
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := rtl model tb tests designs models
ECO1_VIEWS := build/views/$(ECO1)

.PHONY: eco1-source eco1-synth eco1 eco1-views eco1-bench eco1-commit-views eco1-picture

# the patched copy; rsync -c rewrites only files whose content changed
eco1-source:
	rm -rf $(ECO1_BUILD)/source.new
	mkdir -p $(ECO1_BUILD)/source.new
	cp -r $(ECO1_COPIED) $(ECO1_BUILD)/source.new/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -N -d $(ECO1_BUILD)/source.new < $$patch || exit 1; done
	! find $(ECO1_BUILD)/source.new -name '*.rej' -o -name '*.orig' | grep .
	mkdir -p $(ECO1_SOURCE)
	rsync -rc --delete $(ECO1_BUILD)/source.new/ $(ECO1_SOURCE)/
	rm -rf $(ECO1_BUILD)/source.new
	python3 flow/eco_design.py --design $(ECO1_SOURCE)/designs/vfu.json --root $(ECO1_SOURCE) --out $(ECO1_DESIGN)

# the 1.2 GHz grade's top reads the 1.2 sources from the patched copy
$(ECO1_SOURCE)/%:
	$(MAKE) --no-print-directory eco1-source

eco1-synth: eco1-source
	$(MAKE) --no-print-directory LEVEL=vfu BUILD=$(ECO1_BUILD) DESIGN_JSON=$(ECO1_DESIGN) synth

# the 1.1 top as make rebuilds it, then the patch on its final database, in a make of its own so that the eco
# build gets none of the stage rules
eco1: eco1-synth
	$(MAKE) --no-print-directory LEVEL=vfu final
	$(MAKE) --no-print-directory -f flow/eco1_layout.mk LEVEL=vfu BUILD=$(ECO1_BUILD)

eco1-views: eco1
	$(MAKE) --no-print-directory LEVEL=vfu BUILD=$(ECO1_BUILD) VIEWS_DIR=$(ECO1_VIEWS) level-views

# the top testbench on the patched rtl, with the patched cases
eco1-bench: eco1-source
	$(MAKE) --no-print-directory -C $(ECO1_SOURCE) -I $(CURDIR) -f tests/bench_top.mk \
	  BENCH_TOP_BUILD=$(CURDIR)/$(ECO1_BUILD)/bench_top bench-top

# the eco's timing views kept in views/, which its sign-off holds equal to the ones just built; its LEF is held
# equal to 1.1's
eco1-commit-views: eco1-views
	@mkdir -p views/$(ECO1)
	cp $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/vfu/vfu_$(corner).lib) views/$(ECO1)/

# picture of the changed area for the run record
eco1-picture: eco1
	python3 flow/common/eco_picture.py --def $(ECO1_BUILD)/final.def --start-def build/vfu/final.def \
	  --changes $(ECO1_BUILD)/reports/eco1_changes.txt --margin 3 --out $(ECO1_BUILD)/eco1_area.png \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
