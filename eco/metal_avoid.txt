spare_g22_*    metal round 1: the router left 3 end-of-line spacing violations on M2 between the two input stubs of spare_g22_and2_1 (a trial with spare_g22_and2_4 left 3 between a buffer input and the tie), so the group is not used
u_playback.cpl_stray\[22\]*    metal round on layout b47: the router left a short on M2 at the data pin of the register, between its old and new data nets (3 calls), so the clear goes in front of an input of its data gate
spare_g25_nand2_0    metal round on layout b47: the router left a short on M2 and M3 at its output pin, between its output and a chain net to a neighbouring spare of the group (3 calls)
u_playback.cpl_stray\[15\]*    metal round on layout b47 with the changed nets routed from M2: the AND2 at the data input stood 48 um off, on the count's own path, which missed setup by 19.0 ps at SS, so the clear goes in front of an AND term of its data gate
