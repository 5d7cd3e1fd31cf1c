# the respin for power keeps the spare base's plan
source flow/vfu/settings_spare.tcl

# the spare base gives a cluster to each grid cell that holds registers at the first placement, 27 of them, and the
# respin's first placement leaves a few registers in more cells; the respin keeps the base's 27 grid clusters, in the
# cells that hold the most registers, so that the count is the base's 35
set spare_grid_clusters 27
# the cluster of the grid cell that holds the spine's first stage stood at the mean of the cell's registers, among the
# ring node's, and the last timing-driven placement then moved four of the stage's coefficient registers 33 um south,
# 38.7 um from it and beyond the 35 um bound (lp-o1). Each grid cluster therefore stands at the centre of the
# rectangle around its cell's registers, which leaves none of them further than the cell's half-diagonal, 30 um, and
# is placed there again after the last timing-driven placement, as the single registers' clusters are
set spare_grid_centre extent
set spare_grid_reseat 1

# sign-off read 345.6 ps of slew on scan_en's wires into the fourth spine stage where the flow left every pin 10.5 ps,
# against the limit of 320 ps, so the eco keeps 15% of each slew limit in hand
set eco_slew_margin 15

# timing repair, in ps: the views time an soc that launches into the macro up to 41 ps later than sign-off's
# reference register (res_ready at SS, lp-c), so the port paths aim at 50 ps, and hold repair keeps every setup path
# above that, as the grade's does
set setup_margin 50
set hold_setup_floor 50
