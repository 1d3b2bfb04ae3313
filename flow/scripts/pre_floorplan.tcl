# Floorplan set-up

# Bar cells ahead of the floorplan's timing repair
# The stock floorplan step repairs timing before any later step bars cells, and its Vt swaps would
# otherwise turn most LVT flops into RVT ones.
set_dont_use $::env(DONT_USE_CELLS)
