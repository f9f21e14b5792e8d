# dac_backend layout settings with a core 100 um narrower than the floorplan's

export CORE_AREA = 8.64 1.08 481.04 166.86
