# Excluded cells

# Bar the excluded cells
# The open flow's timing repairs at the floorplan and after placement do not
# read the list themselves, so without this they size cells into the excluded
# low-drive masters.
set_dont_use $::env(DONT_USE_CELLS)
