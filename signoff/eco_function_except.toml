# Written by make eco_function_except from the function ECO's change list; edit the stage, not this file.
# Removed fillers and added cells stand in the stage's report. The frozen check flags neither
# with placement and clock_tree kept, and it rejects a name that matches no change.

[frozen]
reason = "the function ECO added 44 cells for the new fan-in cones of the BIST status registers, and these 21 gates of the old cones then drove nothing and were removed"
except = [
  "_52503_",
  "_52504_",
  "_52505_",
  "_52506_",
  "_52509_",
  "_52513_",
  "_52515_",
  "_52517_",
  "_52519_",
  "_52521_",
  "_52523_",
  "_52525_",
  "_52527_",
  "_52529_",
  "_52530_",
  "_52531_",
  "_52533_",
  "_53094_",
  "fanout4182",
  "rebuffer1459",
  "rebuffer1460",
]
