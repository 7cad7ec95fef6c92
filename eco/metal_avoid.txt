spare_g22_*    metal round 1: the router left 3 end-of-line spacing violations on M2 between the two input stubs of spare_g22_and2_1 (a trial with spare_g22_and2_4 left 3 between a buffer input and the tie), so the group is not used
