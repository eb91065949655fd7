# Jaconet-TNR top level, square outline

# The square outline keeps every setting and script of the standard top but
# the spine's width. The partitions' outline comes from their views.
include $(dir $(lastword $(MAKEFILE_LIST)))../tnr_top/config.mk

export DESIGN_NICKNAME = tnr_top_square

# Spine width
# The partitions are 855.84 x 1,156.68 um, so the die is 2 x (20.16 +
# 1,156.68) + 39.90 = 2,393.58 um high and its rows run 629 x 3.78 =
# 2,377.62 um. The SRAMs, their halos and pin keep-outs block the same
# 228,527 um2 of rows as in the standard spine, so
#   R(S) = 2377.62 S - 228,527 um2
# and Release 4.0's placed cells with the spares, A = 559,955 um2, fill 56%
# at
#   S = (559,955 / 0.56 + 228,527) / 2377.62 = 516.7 um, or 1,077 sites
# The die is then 2 x (20.16 + 855.84 + 20.16) + 516.96 = 2,309.28 um wide.
export SPINE_WIDTH = 516.96
