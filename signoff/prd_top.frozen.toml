# Exceptions to the frozen layout of release 1.0, written by scripts/frozen_except.py from the cell list
# of the ECO's patch step (make eco-frozen). The sign-off run compares this file with a fresh one.
[frozen]
except = [
  "spare_*",
  "u_regs.ro_mask[0]$_DFFE_PP1P_",
  "u_regs.ro_mask[1]$_DFFE_PP1P_",
  "u_regs.ro_mask[2]$_DFFE_PP1P_",
  "u_regs.ro_mask[3]$_DFFE_PP1P_",
  "u_timer.run_mask[0]$_DFFE_PP1P_",
  "u_timer.run_mask[1]$_DFFE_PP1P_",
  "u_timer.run_mask[2]$_DFFE_PP1P_",
  "u_timer.run_mask[3]$_DFFE_PP1P_",
  "eco_clock_leaf_1",
  "eco_clock_leaf_2",
  "_08204_",
  "_08207_",
  "_08208_",
  "_08209_",
  "_08210_",
  "_08211_",
  "_08212_",
  "_08213_",
  "_08214_",
  "_08215_",
  "_09088_",
  "_09089_",
  "_09090_",
  "_09091_",
  "_09092_",
  "_09093_",
  "_09094_",
  "_09095_",
  "_09096_",
  "_09099_",
  "_09100_",
  "_09101_",
  "_09102_",
  "_09272_",
  "_09279_",
  "_09280_",
  "_09290_",
  "_09291_",
  "_09303_",
  "_09304_",
  "_09312_",
  "_09318_",
  "_09319_",
  "_09336_",
  "_09344_",
  "_09346_",
  "_09347_",
  "_09349_",
  "_09373_",
  "_09376_",
  "_09377_",
  "_09378_",
  "_09382_",
  "_09383_",
  "_09387_",
  "_09389_",
  "_09390_",
  "_09391_",
  "_09392_",
  "_09394_",
  "_09395_",
  "_09397_",
  "_09399_",
  "_09400_",
  "_09401_",
  "_09403_",
  "_09404_",
  "_09405_",
  "_09406_",
  "_09408_",
  "_09409_",
  "_09410_",
  "_09414_",
  "_09416_",
  "_09417_",
  "_09418_",
  "_09419_",
  "_09420_",
  "_09421_",
  "_09422_",
  "_09426_",
  "_09427_",
  "_09428_",
  "_09429_",
  "_09430_",
  "_09431_",
  "_09433_",
  "_09435_",
  "_09436_",
  "_09440_",
  "_09442_",
  "_09443_",
  "_09444_",
  "_09445_",
  "_09446_",
  "_09447_",
  "_10068_",
  "_10074_",
  "_10075_",
  "_10078_",
  "_10079_",
  "rebuffer2857",
  "rebuffer2858",
  "rebuffer2860",
  "rebuffer2893",
  "rebuffer2894",
  "rebuffer2895",
  "rebuffer2904",
  "rebuffer3387",
  "rebuffer3413",
  "rebuffer4504",
  "rebuffer4512",
  "rebuffer4550",
  "rebuffer4654",
  "remap4599",
  "remap4600",
  "remap4616",
]
reason = "The spare flops join the clock tree as sinks with their clock tied low. The new registers of the readout mask are new sinks on existing clock leaves, and any new leaf buffer sits beside a full leaf on its parent net. The removed cells are the gates and diodes of the old cones that the changed registers no longer read, swept as dead logic."
