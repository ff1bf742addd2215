# Power of the base's die, which the 120 MHz grade shares, on the sustained workload's window. The chip's grid
# can only join the engine at its ring, since TopMetal2 is the highest layer, so each rail is fed where its
# TopMetal2 straps end on the ring's west and east sides (the floorplan document gives the ring and the 108 um
# strap pitch). make check-feed-points holds these points to the layouts.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [
  ["TopMetal2", 13.32, 65.58], ["TopMetal2", 13.32, 173.58], ["TopMetal2", 13.32, 281.58], ["TopMetal2", 13.32, 389.58],
  ["TopMetal2", 13.32, 497.58], ["TopMetal2", 13.32, 605.58], ["TopMetal2", 13.32, 713.58], ["TopMetal2", 13.32, 821.58],
  ["TopMetal2", 13.32, 929.58], ["TopMetal2", 13.32, 1037.58], ["TopMetal2", 13.32, 1145.58], ["TopMetal2", 13.32, 1253.58],
  ["TopMetal2", 13.32, 1361.58], ["TopMetal2", 13.32, 1469.58], ["TopMetal2", 13.32, 1577.58], ["TopMetal2", 13.32, 1685.58],
  ["TopMetal2", 4305.24, 65.58], ["TopMetal2", 4305.24, 173.58], ["TopMetal2", 4305.24, 281.58], ["TopMetal2", 4305.24, 389.58],
  ["TopMetal2", 4305.24, 497.58], ["TopMetal2", 4305.24, 605.58], ["TopMetal2", 4305.24, 713.58], ["TopMetal2", 4305.24, 821.58],
  ["TopMetal2", 4305.24, 929.58], ["TopMetal2", 4305.24, 1037.58], ["TopMetal2", 4305.24, 1145.58], ["TopMetal2", 4305.24, 1253.58],
  ["TopMetal2", 4305.24, 1361.58], ["TopMetal2", 4305.24, 1469.58], ["TopMetal2", 4305.24, 1577.58], ["TopMetal2", 4305.24, 1685.58]
]
sources.VSS = [
  ["TopMetal2", 29.32, 51.58], ["TopMetal2", 29.32, 159.58], ["TopMetal2", 29.32, 267.58], ["TopMetal2", 29.32, 375.58],
  ["TopMetal2", 29.32, 483.58], ["TopMetal2", 29.32, 591.58], ["TopMetal2", 29.32, 699.58], ["TopMetal2", 29.32, 807.58],
  ["TopMetal2", 29.32, 915.58], ["TopMetal2", 29.32, 1023.58], ["TopMetal2", 29.32, 1131.58], ["TopMetal2", 29.32, 1239.58],
  ["TopMetal2", 29.32, 1347.58], ["TopMetal2", 29.32, 1455.58], ["TopMetal2", 29.32, 1563.58], ["TopMetal2", 29.32, 1671.58],
  ["TopMetal2", 4289.24, 51.58], ["TopMetal2", 4289.24, 159.58], ["TopMetal2", 4289.24, 267.58], ["TopMetal2", 4289.24, 375.58],
  ["TopMetal2", 4289.24, 483.58], ["TopMetal2", 4289.24, 591.58], ["TopMetal2", 4289.24, 699.58], ["TopMetal2", 4289.24, 807.58],
  ["TopMetal2", 4289.24, 915.58], ["TopMetal2", 4289.24, 1023.58], ["TopMetal2", 4289.24, 1131.58], ["TopMetal2", 4289.24, 1239.58],
  ["TopMetal2", 4289.24, 1347.58], ["TopMetal2", 4289.24, 1455.58], ["TopMetal2", 4289.24, 1563.58], ["TopMetal2", 4289.24, 1671.58]
]
