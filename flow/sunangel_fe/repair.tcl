# The stock timing repair after placement sets no cells aside, so the thin cells and the hold buffers that
# DONT_USE_CELLS bars would come back here.
set_dont_use $::env(DONT_USE_CELLS)
