# ------------------------------------------------------------------
# outline.mk   slice outline figures shared by both levels
# ------------------------------------------------------------------

# The slice is a 5:1 rectangle: four banks in a row with 10 um gaps,
# a 10 um north spine above them and a 30 um south spine below. The
# bank's width follows from these and its own area.
export SLICE_RATIO       = 5
export SLICE_BANK_GAP_UM = 10
export SLICE_NORTH_UM    = 10
export SLICE_SOUTH_UM    = 30
export CORE_MARGIN       = 1.08
