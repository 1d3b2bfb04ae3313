# Lane count sweep

LANES_SWEEP_DIR ?= build/lanes

.PHONY: lanes

# Workload and quad rate at every LANES from 3 to 6, in the simulator, outside CI
lanes:
	bash tools/lanes_sweep.sh $(LANES_SWEEP_DIR)
