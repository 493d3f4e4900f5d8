# Hold cells for round 3 of cluster_a2 at 850 ps, read by flow/eco/hold_eco.py.
# Each line: partition input pin, HB1xp67 cells in series before it.
# The pins are those behind every boundary hold endpoint of the flat judge
# below +10 ps at fast in either mode: two cells
# (about 30 ps at fast) where the slack is negative, one where it lies
# between 0 and +10 ps. They are the uncore reset into slice 3, the hub and
# core 1, and slice 0's and slice 2's response data into cores 0 and 2.
u_slice3/rst_ni 2
u_core0/rsp_data_i[49] 2
u_core0/rsp_data_i[46] 2
u_core0/rsp_data_i[20] 2
u_core0/rsp_data_i[12] 2
u_hub/rst_ni 2
u_core0/rsp_data_i[62] 2
u_core0/rsp_data_i[10] 2
u_core0/rsp_data_i[95] 2
u_core0/rsp_data_i[53] 2
u_core0/rsp_data_i[80] 2
u_core0/rsp_data_i[19] 2
u_core0/rsp_data_i[16] 2
u_core0/rsp_data_i[45] 2
u_core0/rsp_data_i[51] 2
u_core0/rsp_data_i[47] 2
u_core0/rsp_data_i[31] 2
u_core0/rsp_data_i[30] 1
u_core0/rsp_data_i[40] 1
u_core0/rsp_data_i[44] 1
u_core0/rsp_data_i[68] 1
u_core0/rsp_data_i[5] 1
u_core0/rsp_data_i[73] 1
u_core0/rsp_data_i[48] 1
u_core0/rsp_data_i[11] 1
u_core0/rsp_data_i[7] 1
u_core0/rsp_data_i[82] 1
u_core0/rsp_data_i[24] 1
u_core0/rsp_data_i[93] 1
u_core0/rsp_data_i[22] 1
u_core0/rsp_data_i[21] 1
u_core0/rsp_data_i[26] 1
u_core0/rsp_data_i[57] 1
u_core0/rsp_data_i[42] 1
u_core0/rsp_data_i[56] 1
u_core0/rsp_data_i[29] 1
u_core2/rsp_data_i[20] 1
u_core0/rsp_data_i[86] 1
u_core0/rsp_data_i[65] 1
u_core0/rsp_data_i[1] 1
u_core0/rsp_data_i[67] 1
u_core0/rsp_data_i[15] 1
u_core0/rsp_data_i[94] 1
u_core1/uc_rst_ni 1
u_core0/rsp_data_i[52] 1
u_core0/rsp_data_i[74] 1
u_core0/rsp_data_i[58] 1
u_core0/rsp_data_i[23] 1
