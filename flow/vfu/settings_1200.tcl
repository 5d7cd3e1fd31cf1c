# timing repair, in ps
# the port paths need about 35 ps at sign-off for the timing views to meet the port budgets, since the views time
# the soc from the latest register, 30 to 34 ps after the mean arrival that sign-off counts from
set setup_margin 40
# hold repair over-padded the input ports (41 to 62 ps of hold slack on res_ready at FF against the 18 ps aimed for)
# and took their setup slack, so it keeps every setup path above the margin
set hold_setup_floor 40
