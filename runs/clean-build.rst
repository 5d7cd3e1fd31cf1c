Clean build and CI rehearsal
============================

Two runs checked that the committed files alone rebuild what was signed off.

clean-1: a fresh clone of commit 860495e, with an empty ``build/`` folder, ran ``make LEVEL=vfu final``. It built the
tile from synthesis to GDS with 4 threads, its abstract, then the top from synthesis to GDS with 8 threads, in
7 min 37 s. The final DEF of each level was byte for byte the one of the signed-off runs tile-r3 and top-t7, and
``strmcmp`` found the two GDS files of each level equal. The sign-off runs themselves were not repeated on this
build.

ci-4: a fresh clone of commit 76fbf21 ran ``.ci/run`` with an empty ``HOME`` and exited 0 in 11 min 22 s: model
tests (342 passed), the sign-off command's function checks of both levels (lock, design, bench, mutants, coverage),
the tile through global placement with its checks, layout check and equivalence proof, the early sign-off of both
levels, and the top through placement with its checks and layout check. Two earlier rehearsals had failed: the first
on the top's early check, which had synthesized the tile because the design file's name leaked into the sub-make,
and the third on the top's CI checks (a timer note counted as an unconstrained endpoint, and halos checked before
legalisation). Both were fixed before ci-4. The lock check found no locked copy
beside that clone to compare, and was not applicable there.
