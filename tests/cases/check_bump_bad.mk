# The top's die made 10 um wider, while check_bump_bad.def keeps the straps of the real die.
export DIE_AREA             = 0 0 274.44 255.96
export CORE_AREA            = 0 0 274.44 255.96
