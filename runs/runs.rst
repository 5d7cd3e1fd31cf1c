Runs
====

One row for each run that decided something. Times in ps at SS for setup and at FF for hold, with ideal clocks
before the clock tree; area is standard-cell area in um2 after the stage reached. Overflow and DRC are given once
the run reached global and detailed routing. The commit is the one whose files the run used; runs before a commit
used the working tree that the commit then recorded, and say so.

==========  ======  =========  =======  ========  =======  =========  =====  ======  ===========================
run         level   stage      WNS      TNS       hold     overflow   DRC    area    commit and record
==========  ======  =========  =======  ========  =======  =========  =====  ======  ===========================
tile-syn    tile    synthesis  --       --        --       --         --     --      before 8a30e60, ``tile-entries.rst``
tile-p1     tile    place      -23.7    -248.0    -1.4     --         --     2802.5  before fcfa2b9, ``tile-place.rst``
tile-p2     tile    place      -35.2    -421.1    -1.5     --         --     2807.5  before fcfa2b9, ``tile-place.rst``
tile-p3     tile    place      -19.6    -180.7    -1.5     --         --     2805.9  before fcfa2b9, ``tile-place.rst``
tile-p4     tile    place      -37.0    -706.0    -1.4     --         --     2779.7  before fcfa2b9, ``tile-place.rst``
tile-p5     tile    place      +13.7    0.0       -1.4     --         --     2788.0  before fcfa2b9, ``tile-place.rst``
tile-p6     tile    place      +52.8    0.0       -1.5     --         --     3148.8  fcfa2b9, ``tile-place.rst``
tile-r1     tile    GDS        +48.1    0.0       +8.0     0          0      3425.4  before 83eb5a9, ``tile-route.rst``
tile-r2     tile    GDS        +48.1    0.0       +8.0     0          0      3425.4  83eb5a9, ``tile-route.rst``
tile-r3     tile    sign-off   +48.1    0.0       +8.0     0          0      3425.4  83eb5a9, SIGNOFF PASS, recorded
top-p1      top     place      -68.9    -4524.4   -11.8    --         --     3565.2  before 6d6e7a3, ``top-place.rst``
top-p2      top     place      +78.6    0.0       -13.4    --         --     3567.6  before 6d6e7a3, ``top-place.rst``
top-p4      top     place      +77.1    0.0       -14.2    --         --     3570.2  before 6d6e7a3, ``top-place.rst``
top-p5      top     place      +62.2    0.0       -14.2    --         --     3487.1  before 6d6e7a3, ``top-place.rst``
top-p6      top     place      +62.2    0.0       -14.2    --         --     3487.1  392bc58, ``top-place.rst``
top-t4      top     route      --       --        --       0          --     --      before 5f69178, ``top-route.rst``
top-t5      top     GDS        +98.3    0.0       +9.5     0          0      --      before 5f69178, ``top-route.rst``
top-t6      top     GDS        +70.3    0.0       +7.6     0          0      --      before 5f69178, ``top-route.rst``
top-t7      top     GDS        +101.4   0.0       +9.2     0          0      3907.2  5f69178, ``top-route.rst``
top-t7s     top     sign-off   +101.4   0.0       +9.2     0          0      3907.2  5f69178, SIGNOFF PASS, recorded
clean-1     both    GDS        --       --        --       --         --     --      860495e, ``clean-build.rst``
ci-4        both    CI         --       --        --       --         --     --      76fbf21, ``clean-build.rst``
shared-1    both    GDS        --       --        --       --         --     --      before 3bb226c, ``shared-flow.rst``
eco-1       tile    eco        +42.9    0.0       +8.8     --         --     --      before d22e05e, ``eco.rst``
eco-1       top     eco        +95.5    0.0       +8.4     --         --     --      before d22e05e, ``eco.rst``
eco-2       tile    eco        +17.3    0.0       +10.0    --         0      --      before d22e05e, ``eco.rst``
eco-3       top     eco        --       --        +13.8    --         0      --      before d22e05e, ``eco.rst``
clk-1       top     timing     +74.4    0.0       +7.8     --         --     --      before 8012eac, ``flat-hold.rst``
rel-1       both    sign-off   +41.8    0.0       +7.9     0          0      4111.6  24f36cc, top FAIL (goals), ``release-1.rst``
rel-2       both    sign-off   +37.8    0.0       +8.3     0          0      4135.5  ad143bc, top FAIL (rebuilt), recorded
clk-2       top     route      +88.8    0.0       +8.2     0          --     --      d477a96 less the tile buffers, ``flat-hold.rst``
rel-3       both    --         --       --        --       --         --     --      be08db2, stopped, ``release-1.rst``
rel-4       both    sign-off   +37.8    0.0       +8.3     0          0      4135.5  d477a96, ``release-1.rst``
clk-2b      top     timing     +85.9    0.0       +8.6     0          --     --      f6c8839 less the tile buffers, ``flat-hold.rst``
clk-2h      top     timing     +35.2    0.0       +14.8    0          --     --      as clk-2b, hold margin 18, ``flat-hold.rst``
clk-3       top     timing     +85.3    0.0       +7.7     0          --     --      7c6711c, ``flat-hold.rst``
rel-5       both    sign-off   +85.3    0.0       +7.7     0          0      4136.0  450f297, SIGNOFF PASS, recorded
rel-6       both    sign-off   +85.3    0.0       +7.7     0          0      4136.0  c147dea, SIGNOFF PASS under --release
rel-7       both    sign-off   +85.3    0.0       +7.7     0          0      4136.0  3ccb540, SIGNOFF PASS, ``release-1.rst``
views-1     top     views      --       --        --       --         --     --      rel-6's build, check as committed with ``views-flat.rst``
eco1-1      top     ECO        +84.4    0.0       +7.6     --         0      --      before 0488615, wide fill window, ``eco1.rst``
eco1-2      top     ECO        +84.4    0.0       +7.6     --         0      --      0488615, ``eco1.rst``
eco1-s1     top     sign-off   --       --        --       --         --     --      0488615, frozen error, ``eco1.rst``
eco1-s2     top     sign-off   --       --        --       --         --     --      821dc50, bench FAIL (17 runs), ``eco1.rst``
eco1-s3     top     sign-off   +85.4    0.0       +7.7     0          0      4136.0  6d4194a, goals lacked bench figures, ``eco1.rst``
eco1-s4     top     sign-off   --       --        --       --         --     --      7d80912, function checks pass, ``eco1.rst``
eco1-s5     top     sign-off   +85.4    0.0       +7.7     0          0      4136.0  7d80912, all but levels pass, recorded
rel-8       all     sign-off   +85.4    0.0       +7.7     0          0      4136.0  e0a9de1, SIGNOFF PASS on all three under --release
rel-9       all     sign-off   +85.4    0.0       +7.7     0          0      4136.0  08c2030, SIGNOFF PASS on all three, ``release-1.rst``
grade-c1    both    classes    --       --        --       --         --     --      before 1ab07ac, ``grade-trial.rst``
grade-t1    tile    route      +36.1    0.0       +6.2     0          0      3432.8  before 1f50db6, ``grade-trial.rst``
grade-t1    top     route      +8.2     0.0       +4.8     0          0      4454.9  before 1f50db6, ``grade-trial.rst``
grade-s1    top     sign-off   +12.1    --        --       --         --     --      1f50db6's layout, slack only, ``grade-closure.rst``
grade-r1    top     route      +32.3    0.0       +6.9     0          0      4435.9  before 0d8b472, ``grade-closure.rst``
grade-s2    top     sign-off   +35.2    --        +6.8     --         --     --      before 0d8b472, slack only, ``grade-closure.rst``
rel8-b      all     GDS        --       --        --       --         --     --      e0a9de1 rebuilt, DEFs equal rel-8's, ``release-1.rst``
grade-s3    tile    sign-off   +41.8    0.0       +6.5     0          0      3410.5  0d8b472's flow, SIGNOFF PASS, recorded in ab8f8bb
grade-s4    top     sign-off   +35.2    0.0       +6.8     0          0      4103.8  0d8b472's flow, SIGNOFF PASS, recorded in ab8f8bb
grade-o1    both    own        +41.9    0.0       +3.9     --         --     --      grade-s3/s4's build, every own check passes, ``own-checks.rst``
rel-10      all     sign-off   +35.2    0.0       +6.5     0          0      --      ab8f8bb, SIGNOFF PASS on all five under --release
views-2     top     views      --       --        --       --         --     --      grade-s4's build, working tree of 3fb6acf, FAIL (1 output), ``views-flat.rst``
views-3     top     views      --       --        --       --         --     --      rel-10's build of 1.1 and 1.2, working tree of 3fb6acf, FAIL (24 and 22 outputs), ``views-flat.rst``
spare-a     top     gplace     --       --        --       --         --     --      before 3c32386, FAIL: 73 clusters against the plan's 40, ``spare-base.rst``
spare-b     top     place      --       --        --       --         --     --      before 3c32386, FAIL: DPL-0033, spares on the tiles, ``spare-base.rst``
spare-c     top     GDS        --       --        --       0          0      --      before 3c32386, FAIL: spare check, 56 registers beyond 30 um, ``spare-base.rst``
spare-d     top     GDS        --       --        --       0          0      --      before 3c32386, FAIL: spare check, 3 registers beyond, ``spare-base.rst``
spare-e     tile    GDS        +42.5    0.0       +8.6     0          0      --      3c32386, every spare check passes, ``spare-base.rst``
spare-e     top     GDS        +65.4    0.0       +7.4     0          0      --      3c32386, every spare check passes, ``spare-base.rst``
spare-s1    tile    sign-off   +47.5    0.0       +5.8     0          0      3475.5  3c32386's flow, SIGNOFF PASS, recorded
spare-s2    top     sign-off   +75.5    0.0       +7.7     0          0      4241.1  3c32386's flow, FAIL: levels and record only, ``spare-base.rst``
spare-s3    top     sign-off   +75.5    0.0       +7.7     0          0      4241.1  3c32386's flow, with --record, ``spare-base.rst``
spare-o1    both    own        +47.5    0.0       +7.7     --         --     --      spare-s1/s2's build, every own check and spare check passes, ``own-checks.rst``
eco2-1      top     eco        --       --        --       --         1235   --      before 1f4724f, FAIL: router limited to M5 rerouted 6,009 nets, ``eco2.rst``
eco2-2      top     eco        +65.4    0.0       +7.4     0          0      --      before 1f4724f, FAIL: 4 slew misses on the ~pause wire, ``eco2.rst``
eco2-3      top     GDS        +65.4    0.0       +7.4     0          0      --      1f4724f, 14 spares rewired, 34 nets rerouted, ``eco2.rst``
eco2-s1     top     sign-off   +75.5    0.0       +7.7     0          0      4241.1  1f4724f's flow, FAIL: levels and record only, ``eco2.rst``
eco2-s2     top     sign-off   +75.5    0.0       +7.7     0          0      4241.1  1f4724f's flow, with --record, ``eco2.rst``
eco2-o1     both    own        +47.5    0.0       +7.7     --         --     --      eco2-s1's build, every own check passes, ``own-checks.rst``
views-4     top     views      --       --        --       --         --     --      spare-s2's and eco2-s1's builds, FAIL (36 outputs each), ``views-flat.rst``
rel-11      all     sign-off   --       --        --       --         --     --      677c07f, stopped: vfu_1200's run killed for want of memory, ``release-1.rst``
rel-12      all     sign-off   +35.2    0.0       +5.8     0          0      --      5375711, SIGNOFF PASS on all eight under --release
base-bd     both    power      --       --        --       --         --     --      before 95a31b5, breakdown of spare-s1/s3's layouts, ``power-respin.rst``
lp-a        tile    GDS        +51.0    0.0       +9.0     0          0      --      before 8eefb93, clock leaves of 40, 9.338 mW, ``power-respin.rst``
lp-b        tile    GDS        +30.3    0.0       +8.4     0          0      3468.3  before 8eefb93, load isolation, 8.514 mW, ``power-respin.rst``
lp-d        tile    gplace     --       --        --       --         --     --      before 8eefb93, density 0.72, stopped: 21 spare clusters, ``power-respin.rst``
lp-a        top     GDS        +31.3    0.0       +7.6     0          0      --      before 8eefb93, SRAM clock gates, ``power-respin.rst``
lp-b        top     GDS        --       --        --       0          0      --      before 89b63a9, views short of hold at FF, ``power-respin.rst``
lp-c        top     sign-off   +37.7    0.0       +7.7     0          0      4300.8  before be95e1b, FAIL: electrical and levels, ``power-respin.rst``
lp-s1       tile    sign-off   +34.6    0.0       +8.2     0          0      3468.3  before be95e1b, SIGNOFF PASS, ``power-respin.rst``
lp-d        top     GDS        +86.5    0.0       +7.6     0          0      --      be95e1b, ``power-respin.rst``
lp-s2       tile    sign-off   +34.6    0.0       +8.2     0          0      3468.3  be95e1b's flow, SIGNOFF PASS, with --record
lp-se       top     sign-off   +86.3    0.0       +8.0     --         --     --      be95e1b's flow, --only slack,electrical, both passed
lp-s3       top     sign-off   +86.3    0.0       +8.0     0          0      4274.8  be95e1b's flow, SIGNOFF PASS, with --record, 98.58 mW
lp-o1       both    own        +34.6    0.0       +8.0     --         --     --      lp-s2/s3's builds, FAIL: spare distance at the top only, ``power-respin.rst``
views-5     top     views      --       --        --       --         --     --      lp-s3's build, every synchronous port within 1 ps, ``power-respin.rst``
lp-e        top     place      --       --        --       --         --     --      working tree after fe2ed7b, spare choice by distance, worse, taken back
rel-13      all     GDS        --       --        --       --         --     --      fe2ed7b, stopped after the builds: all ten final DEFs as recorded
lp-f        top     GDS        +78.6    0.0       +9.7     0          0      --      6370929, spare grid clusters placed again, spare check passes, ``power-respin.rst``
lp-s5       tile    sign-off   +34.6    0.0       +8.2     0          0      3468.3  39b4302's build, SIGNOFF PASS, with --record, 8.514 mW
lp-s4       top     sign-off   +76.2    0.0       +10.2    0          0      4273.0  b822551, SIGNOFF PASS, with --record, 98.35 mW, ``power-respin.rst``
lp-o2       both    own        +34.6    0.0       +8.2     --         --     --      552f879, lp-s5/s4's builds, every own check and spare check passes
views-6     top     views      --       --        --       --         --     --      552f879, lp-s4's build, every synchronous port within 1 ps, ``power-respin.rst``
lp-bd       both    power      --       --        --       --         --     --      552f879, breakdown of lp-s5/s4, 8.514 and 98.349 mW, ``power-respin.rst``
rel-14      all     sign-off   +34.6    0.0       +5.8     0          0      --      552f879, SIGNOFF PASS on all ten under --release, tag v1.5, ``release-1.rst``
wide-p1     top     place      +65.5    --        --       2397       --     --      before 46326de, first cut, ``wide.rst``
wide-p2     top     place      +65.5    --        --       2365       --     --      before 46326de, SRAM gap 24 um, bus channels at 0.2, ``wide.rst``
wide-p3     top     gplace     --       --        --       --         --     --      before 46326de, bus channels clear: stopped, no room for a spare cluster
wide-p4     top     place      +68.7    --        --       1          --     --      before 46326de, placement density 0.35, ``wide.rst``
wide-f1     top     GDS        +60.6    0.0       +9.3     --         0      --      before 46326de, spare check fails (69.28 um), ``wide.rst``
wide-s1     top     sign-off   +63.6    0.0       +9.0     --         0      4457.4  before 46326de, wide-f1, SIGNOFF FAIL: levels, record, ``wide.rst``
wide-f2     top     GDS        --       --        --       --         --     --      before 46326de, reset control cluster, spare check fails (65.42 um)
wide-f3     top     GDS        +81.3    0.0       +7.6     --         0      --      before 46326de, core reset cluster, spare check passes, tile not as signed off
wide-s2     top     sign-off   --       --        --       --         --     --      before 46326de, wide-f3, stopped: the tile was not the signed-off one
lp-s6       tile    sign-off   +34.6    0.0       +8.2     0          0      3468.3  before 46326de, the tile rebuilt to 995fab3ba300937f, SIGNOFF PASS
wide-f4     top     GDS        +58.9    0.0       +8.6     --         0      --      before 46326de, release 1.5's tile, spare check fails (40.58 um)
wide-g1     top     GDS        +78.7    0.0       +6.8     --         0      --      before 46326de, spare grid 33 x 45 um, spare check passes
wide-g2     top     GDS        +92.5    0.0       +5.8     --         0      --      before 46326de, spare grid 30 x 50 um, spare check passes
wide-g3     top     place      +86.1    --        --       --         --     --      before 46326de, spare grid 33 x 40 um, spare check fails (44.23 um)
wide-f5     top     GDS        +92.5    0.0       +5.8     5          0      --      46326de, as wide-g2, ``wide.rst``
wide-s3     top     sign-off   +98.8    0.0       +5.4     --         0      4410.4  cbe887d, wide-f5, SIGNOFF PASS, with --record, 98.72 mW, ``wide.rst``
wide-o1     both    own        +34.6    0.0       +5.4     --         --     --      cbe887d, wide-s3 and lp-s6, every own check and spare check passes
views-7     top     views      --       --        --       --         --     --      cbe887d, wide-s3's build, every synchronous port within 1 ps, ``wide.rst``
wide-bd     top     power      --       --        --       --         --     --      cbe887d, breakdown of wide-s3, 98.723 mW, ``wide.rst``
rel-15      all     sign-off   +34.6    0.0       +5.4     0          0      --      e56f120, SIGNOFF PASS on all eleven under --release, tag v1.6, ``release-1.rst``
fix-u1      top     bench      --       --        --       --         --     --      before 786f1b0, each mend left out in turn: the runs named for it fail, ``fix.rst``
fix-f1      top     gplace     --       --        --       --         --     --      before 786f1b0, the plan's 54 spare clusters: stopped, 56 placed
fix-f2      top     GDS        +89.9    0.0       +9.0     --         0      --      before 786f1b0, first cut of the lag hold, superseded, ``fix.rst``
fix-f3      top     gplace     --       --        --       --         --     --      before 786f1b0, exact lag hold: stopped, 61 spare clusters placed against 56
fix-f4      top     GDS        +70.6    0.0       +8.5     13 to 17   0      --      before 71d5eab, 61 clusters, final DEF 26ba446cd5f31b07, ``fix.rst``
fix-s1      top     sign-off   +77.1    0.0       +9.5     --         0      4588.9  before 89a05f7, fix-f4, SIGNOFF FAIL: levels (tile run without views), record
lp-s7       tile    sign-off   +34.6    0.0       +8.2     0          0      3468.3  71d5eab, the tile's run again with its views, SIGNOFF PASS
fix-s2      top     sign-off   +77.1    0.0       +9.5     --         0      4588.9  89a05f7, fix-f4, SIGNOFF PASS, with --record, 99.10 mW, ``fix.rst``
fix-o1      both    own        +34.6    0.0       +8.2     --         --     --      89a05f7, fix-s2 and lp-s7, every own check, spare check and views-flat passes
rel-16      all     sign-off   +34.6    0.0       +5.4     --         0      --      89a05f7, twelve built as recorded, 1.5 to 1.7 SIGNOFF PASS under --release, tag v1.7, ``release-1.rst``
==========  ======  =========  =======  ========  =======  =========  =====  ======  ===========================
