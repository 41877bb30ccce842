# Antenna repair runs after global routing and again in detailed routing.
# The technology LEF of this kit states no antenna rules, so both passes are
# expected to find nothing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
