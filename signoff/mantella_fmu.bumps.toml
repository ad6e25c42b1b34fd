# ============================================================================
# mantella_fmu.bumps.toml
# IR feed points, written by flow/bump_sources.py
# ============================================================================

# Generated from the routed DEF; run flow/bump_sources.py again after a change
# of the outline or the M9 straps. Bumps on a 40 um checkerboard,
# 16 um pads, 3 points on the joined strap for each bump.
[power.sources]
VDD = [["M9", 25.280, 41.795], ["M9", 25.280, 49.795], ["M9", 25.280, 57.795], ["M9", 25.280, 121.795], ["M9", 25.280, 129.795], ["M9", 25.280, 137.795], ["M9", 59.840, 1.795], ["M9", 59.840, 9.795], ["M9", 59.840, 17.795], ["M9", 59.840, 81.795], ["M9", 59.840, 89.795], ["M9", 59.840, 97.795], ["M9", 94.400, 41.795], ["M9", 94.400, 49.795], ["M9", 94.400, 57.795], ["M9", 94.400, 121.795], ["M9", 94.400, 129.795], ["M9", 94.400, 137.795], ["M9", 146.240, 1.795], ["M9", 146.240, 9.795], ["M9", 146.240, 17.795], ["M9", 146.240, 81.795], ["M9", 146.240, 89.795], ["M9", 146.240, 97.795], ["M9", 180.800, 41.795], ["M9", 180.800, 49.795], ["M9", 180.800, 57.795], ["M9", 180.800, 121.795], ["M9", 180.800, 129.795], ["M9", 180.800, 137.795], ["M9", 215.360, 1.795], ["M9", 215.360, 9.795], ["M9", 215.360, 17.795], ["M9", 215.360, 81.795], ["M9", 215.360, 89.795], ["M9", 215.360, 97.795], ["M9", 267.200, 41.795], ["M9", 267.200, 49.795], ["M9", 267.200, 57.795], ["M9", 267.200, 121.795], ["M9", 267.200, 129.795], ["M9", 267.200, 137.795]]
VSS = [["M9", 22.680, 1.795], ["M9", 22.680, 9.795], ["M9", 22.680, 17.795], ["M9", 22.680, 81.795], ["M9", 22.680, 89.795], ["M9", 22.680, 97.795], ["M9", 57.240, 41.795], ["M9", 57.240, 49.795], ["M9", 57.240, 57.795], ["M9", 57.240, 121.795], ["M9", 57.240, 129.795], ["M9", 57.240, 137.795], ["M9", 91.800, 1.795], ["M9", 91.800, 9.795], ["M9", 91.800, 17.795], ["M9", 91.800, 81.795], ["M9", 91.800, 89.795], ["M9", 91.800, 97.795], ["M9", 143.640, 41.795], ["M9", 143.640, 49.795], ["M9", 143.640, 57.795], ["M9", 143.640, 121.795], ["M9", 143.640, 129.795], ["M9", 143.640, 137.795], ["M9", 178.200, 1.795], ["M9", 178.200, 9.795], ["M9", 178.200, 17.795], ["M9", 178.200, 81.795], ["M9", 178.200, 89.795], ["M9", 178.200, 97.795], ["M9", 212.760, 41.795], ["M9", 212.760, 49.795], ["M9", 212.760, 57.795], ["M9", 212.760, 121.795], ["M9", 212.760, 129.795], ["M9", 212.760, 137.795], ["M9", 264.600, 1.795], ["M9", 264.600, 9.795], ["M9", 264.600, 17.795], ["M9", 264.600, 81.795], ["M9", 264.600, 89.795], ["M9", 264.600, 97.795]]
