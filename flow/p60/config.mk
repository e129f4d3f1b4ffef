# Layout settings of the 1080p60 grade, read after flow/config.mk. The grade shares the outline, pins, grid, taps,
# floorplan and clock-tree scripts; only the settings below differ.
