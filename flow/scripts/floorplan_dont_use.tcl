# the floorplan's timing repair sets no dont-use list of its own
set_dont_use $::env(DONT_USE_CELLS)
