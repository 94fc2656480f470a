# The top's spine is sized for its wiring and holds about four times the area of
# its cells, so placement and repair may spend area on speed. Where some ends
# cannot meet, repair goes on to close the others.
set_opt_config -area_per_period 20 -close_reachable 1
