# ------------------------------------------------------------------
# outline.mk   slice outline figures shared by both levels
# ------------------------------------------------------------------

# The slice is a 5:1 rectangle: four banks in a row with 10 um gaps,
# a 20 um north spine above them and a 30 um south spine below. The
# ingress, the four request queues, the configuration decoder and the
# response generator hold about 6,600 flops in the north spine. With a
# 10 um spine the placer put the ingress in the south spine, 130 um from
# its pins. The bank's width follows from these figures and its area.
export SLICE_RATIO       = 5
export SLICE_BANK_GAP_UM = 10
export SLICE_NORTH_UM    = 20
export SLICE_SOUTH_UM    = 30
export CORE_MARGIN       = 1.08
