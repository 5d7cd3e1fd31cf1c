# release 1.7 (VARIANT=fix): the derivative's top with four faults of its own logic mended. Release 1.5's patched
# sources, then the mends and their bench runs in eco/fix, go into one copy; the top is laid out again from it with
# the derivative's settings and stage scripts on the respin's signed-off tile

FIX_BUILD := build/vfu_fix
FIX_SOURCE := $(FIX_BUILD)/source
FIX_PATCHES := $(LP_PATCHES) $(sort $(wildcard eco/fix/*.patch))
FIX_COPIED := rtl model tb tests designs models
FIX_DESIGN := designs/vfu_fix.json
FIX_VIEWS := $(VIEWS_DIR)/vfu_fix
FIX_LAYOUT = LEVEL=vfu VARIANT=fix

.PHONY: fix-source build-fix fix-views commit-fix-views fix-function fix-bench fix-unmended

# the patched copy; rsync -c rewrites only files whose content changed. The committed design description must be the
# one that the copy gives
fix-source:
	rm -rf $(FIX_BUILD)/source.new
	mkdir -p $(FIX_BUILD)/source.new
	cp -r $(FIX_COPIED) $(FIX_BUILD)/source.new/
	for patch in $(FIX_PATCHES); do patch -p1 -s -N -d $(FIX_BUILD)/source.new < $$patch || exit 1; done
	! find $(FIX_BUILD)/source.new -name '*.rej' -o -name '*.orig' | grep .
	mkdir -p $(FIX_SOURCE)
	rsync -rc --delete $(FIX_BUILD)/source.new/ $(FIX_SOURCE)/
	rm -rf $(FIX_BUILD)/source.new
	python3 flow/eco_design.py --design $(FIX_SOURCE)/designs/vfu.json --root $(FIX_SOURCE) --out $(FIX_BUILD)/vfu_fix.json
	cmp $(FIX_BUILD)/vfu_fix.json $(FIX_DESIGN) || { echo "$(FIX_DESIGN) differs from the patched copy's"; exit 1; }

$(FIX_SOURCE)/%:
	$(MAKE) --no-print-directory fix-source

# the respin's tile, then the top to GDS and its views
build-fix:
	$(MAKE) lp-source
	$(MAKE) fix-source
	$(MAKE) LEVEL=vfu_tile VARIANT=lp final abstract
	$(MAKE) $(FIX_LAYOUT) final
	$(MAKE) fix-views

fix-views:
	$(MAKE) --no-print-directory $(FIX_LAYOUT) VIEWS_DIR=$(FIX_VIEWS) level-views

# the release hands over its own LEF and timing views
commit-fix-views: fix-views
	@mkdir -p views/vfu_fix
	cp $(FIX_VIEWS)/vfu/vfu.lef $(foreach corner,$(VIEW_CORNERS),$(FIX_VIEWS)/vfu/vfu_$(corner).lib) views/vfu_fix/

# the sign-off command's function checks on the patched copy
fix-function: fix-source
	signoff run signoff/vfu_fix.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/ci/vfu_fix_function

# the top testbench in the simulator's two-state build on the patched copy
fix-bench: fix-source
	$(MAKE) --no-print-directory -C $(FIX_SOURCE) -I $(CURDIR) -f tests/bench_top.mk \
	  BENCH_TOP_BUILD=$(CURDIR)/$(FIX_BUILD)/bench_top bench-top

# each mend's bench runs against the design without that mend: a copy with every patch but one rtl patch of
# eco/fix, on which the top testbench must fail in the runs named for it
fix_rtl_patches := $(sort $(wildcard eco/fix/*-rtl-*.patch))
fix_unmended_runs_01 := stall_drain
fix_unmended_runs_02 := sample_order
fix_unmended_runs_03 := rate_short rate_long sample_order ring reset_core stall_drain
fix_unmended_runs_04 := reset_core
fix-unmended:
	@status=0; \
	for left in $(fix_rtl_patches); do \
	  number=$$(basename $$left | cut -c1-2); \
	  folder=$(FIX_BUILD)/unmended_$$number; \
	  rm -rf $$folder; mkdir -p $$folder/source; \
	  cp -r $(FIX_COPIED) $$folder/source/; \
	  for patch in $(FIX_PATCHES); do \
	    [ $$patch = $$left ] || patch -p1 -s -N -d $$folder/source < $$patch || exit 1; \
	  done; \
	  $(MAKE) --no-print-directory -C $$folder/source -I $(CURDIR) -f tests/bench_top.mk \
	    BENCH_TOP_BUILD=$(CURDIR)/$$folder/bench_top bench-top > $$folder/bench.log 2>&1; \
	  failed=$$(awk '$$2 == "FAIL" { print $$1 }' $$folder/bench.log | tr '\n' ' ' | sed 's/ $$//'); \
	  case $$number in \
	    01) expected="$(fix_unmended_runs_01)" ;; 02) expected="$(fix_unmended_runs_02)" ;; \
	    03) expected="$(fix_unmended_runs_03)" ;; 04) expected="$(fix_unmended_runs_04)" ;; *) expected="?" ;; \
	  esac; \
	  echo "without $$(basename $$left): failed: $${failed:-none}"; \
	  [ "$$failed" = "$$expected" ] || { echo "  expected to fail: $$expected"; status=1; }; \
	done; \
	exit $$status
