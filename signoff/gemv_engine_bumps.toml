# ============================================================================
# gemv_engine_bumps.toml : bump feed points of the top's IR analysis
# ============================================================================

# Bumps lie on a 50 um grid from the die's lower-left corner, VDD where
# the column and row numbers add up to an even number and VSS elsewhere.
# Each 16 x 16 um pad feeds the M9 strap of its net that runs under it, at
# points that cover the strap's length under the pad (clipped to the die).
# The three VDD bumps of the west column have no VDD strap under them.
# Regenerate the points whenever the M9 straps move.
[power.sources]
VDD = [
  ["M9", 46, 44.5], ["M9", 46, 48.167], ["M9", 46, 51.833], ["M9", 46, 55.5],  # bump (50, 50)
  ["M9", 46, 144.5], ["M9", 46, 148.167], ["M9", 46, 151.833], ["M9", 46, 155.5],  # bump (50, 150)
  ["M9", 46, 244.5], ["M9", 46, 248.167], ["M9", 46, 251.833], ["M9", 46, 255.5],  # bump (50, 250)
  ["M9", 96, 4.651], ["M9", 96, 5.5],  # bump (100, 0)
  ["M9", 96, 94.5], ["M9", 96, 98.167], ["M9", 96, 101.833], ["M9", 96, 105.5],  # bump (100, 100)
  ["M9", 96, 194.5], ["M9", 96, 198.167], ["M9", 96, 201.833], ["M9", 96, 205.5],  # bump (100, 200)
  ["M9", 146, 44.5], ["M9", 146, 48.167], ["M9", 146, 51.833], ["M9", 146, 55.5],  # bump (150, 50)
  ["M9", 146, 144.5], ["M9", 146, 148.167], ["M9", 146, 151.833], ["M9", 146, 155.5],  # bump (150, 150)
  ["M9", 146, 244.5], ["M9", 146, 248.167], ["M9", 146, 251.833], ["M9", 146, 255.5],  # bump (150, 250)
  ["M9", 196, 4.651], ["M9", 196, 5.5],  # bump (200, 0)
  ["M9", 196, 94.5], ["M9", 196, 98.167], ["M9", 196, 101.833], ["M9", 196, 105.5],  # bump (200, 100)
  ["M9", 196, 194.5], ["M9", 196, 198.167], ["M9", 196, 201.833], ["M9", 196, 205.5],  # bump (200, 200)
  ["M9", 246, 44.5], ["M9", 246, 48.167], ["M9", 246, 51.833], ["M9", 246, 55.5],  # bump (250, 50)
  ["M9", 246, 144.5], ["M9", 246, 148.167], ["M9", 246, 151.833], ["M9", 246, 155.5],  # bump (250, 150)
  ["M9", 246, 244.5], ["M9", 246, 248.167], ["M9", 246, 251.833], ["M9", 246, 255.5],  # bump (250, 250)
  ["M9", 296, 4.651], ["M9", 296, 5.5],  # bump (300, 0)
  ["M9", 296, 94.5], ["M9", 296, 98.167], ["M9", 296, 101.833], ["M9", 296, 105.5],  # bump (300, 100)
  ["M9", 296, 194.5], ["M9", 296, 198.167], ["M9", 296, 201.833], ["M9", 296, 205.5],  # bump (300, 200)
  ["M9", 346, 44.5], ["M9", 346, 48.167], ["M9", 346, 51.833], ["M9", 346, 55.5],  # bump (350, 50)
  ["M9", 346, 144.5], ["M9", 346, 148.167], ["M9", 346, 151.833], ["M9", 346, 155.5],  # bump (350, 150)
  ["M9", 346, 244.5], ["M9", 346, 248.167], ["M9", 346, 251.833], ["M9", 346, 255.5],  # bump (350, 250)
]
VSS = [
  ["M9", 4, 44.5], ["M9", 4, 48.167], ["M9", 4, 51.833], ["M9", 4, 55.5],  # bump (0, 50)
  ["M9", 4, 144.5], ["M9", 4, 148.167], ["M9", 4, 151.833], ["M9", 4, 155.5],  # bump (0, 150)
  ["M9", 4, 244.5], ["M9", 4, 248.167], ["M9", 4, 251.833], ["M9", 4, 255.5],  # bump (0, 250)
  ["M9", 54, 4.651], ["M9", 54, 5.5],  # bump (50, 0)
  ["M9", 54, 94.5], ["M9", 54, 98.167], ["M9", 54, 101.833], ["M9", 54, 105.5],  # bump (50, 100)
  ["M9", 54, 194.5], ["M9", 54, 198.167], ["M9", 54, 201.833], ["M9", 54, 205.5],  # bump (50, 200)
  ["M9", 104, 44.5], ["M9", 104, 48.167], ["M9", 104, 51.833], ["M9", 104, 55.5],  # bump (100, 50)
  ["M9", 104, 144.5], ["M9", 104, 148.167], ["M9", 104, 151.833], ["M9", 104, 155.5],  # bump (100, 150)
  ["M9", 104, 244.5], ["M9", 104, 248.167], ["M9", 104, 251.833], ["M9", 104, 255.5],  # bump (100, 250)
  ["M9", 154, 4.651], ["M9", 154, 5.5],  # bump (150, 0)
  ["M9", 154, 94.5], ["M9", 154, 98.167], ["M9", 154, 101.833], ["M9", 154, 105.5],  # bump (150, 100)
  ["M9", 154, 194.5], ["M9", 154, 198.167], ["M9", 154, 201.833], ["M9", 154, 205.5],  # bump (150, 200)
  ["M9", 204, 44.5], ["M9", 204, 48.167], ["M9", 204, 51.833], ["M9", 204, 55.5],  # bump (200, 50)
  ["M9", 204, 144.5], ["M9", 204, 148.167], ["M9", 204, 151.833], ["M9", 204, 155.5],  # bump (200, 150)
  ["M9", 204, 244.5], ["M9", 204, 248.167], ["M9", 204, 251.833], ["M9", 204, 255.5],  # bump (200, 250)
  ["M9", 254, 4.651], ["M9", 254, 5.5],  # bump (250, 0)
  ["M9", 254, 94.5], ["M9", 254, 98.167], ["M9", 254, 101.833], ["M9", 254, 105.5],  # bump (250, 100)
  ["M9", 254, 194.5], ["M9", 254, 198.167], ["M9", 254, 201.833], ["M9", 254, 205.5],  # bump (250, 200)
  ["M9", 304, 44.5], ["M9", 304, 48.167], ["M9", 304, 51.833], ["M9", 304, 55.5],  # bump (300, 50)
  ["M9", 304, 144.5], ["M9", 304, 148.167], ["M9", 304, 151.833], ["M9", 304, 155.5],  # bump (300, 150)
  ["M9", 304, 244.5], ["M9", 304, 248.167], ["M9", 304, 251.833], ["M9", 304, 255.5],  # bump (300, 250)
  ["M9", 354, 4.651], ["M9", 354, 5.5],  # bump (350, 0)
  ["M9", 354, 94.5], ["M9", 354, 98.167], ["M9", 354, 101.833], ["M9", 354, 105.5],  # bump (350, 100)
  ["M9", 354, 194.5], ["M9", 354, 198.167], ["M9", 354, 201.833], ["M9", 354, 205.5],  # bump (350, 200)
]
