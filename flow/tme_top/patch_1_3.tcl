# Release 1.3 patch on the spares of the routed 1.2 top (specification,
# release 1.3). Each line connects an instance pin to a net: a new net of
# the patch, or the net that a pin of the 1.2 database is on. Every source
# is resolved on the 1.2 database before the first edit. An input that the
# function leaves unused is joined to its neighbour of the same gate (A2 to
# A1, B2 to B1), since a tie between two signal pins of a small cell left
# the router no access. Where a whole AND pair is unused (the B pairs of
# the AOI22s on the length and of the ring's AOI221) it keeps its tie to
# logic 0, which leaves a NAND2 or an AOI21.

# Length bits 0, 4, 6, 7, 8, 11, 12, 14, 16, 17, 19, 20, 21, 22, 25: nonzero in groups of one to three (c06)
patch_connect spare_c06_nand2xp5_sl0 A {pin {u_host_in.u_buffer.port_data_q[95]$_DFF_P_} QN}
patch_connect spare_c06_nand2xp5_sl0 B {pin {u_host_in.u_buffer.port_data_q[99]$_DFF_P_} QN}
patch_connect spare_c06_nand2xp5_sl0 Y {net eco_1_3_c06_nonzero_0_4}
patch_connect spare_c06_nand2xp5_r0 A {pin {u_host_in.u_buffer.port_data_q[101]$_DFF_P_} QN}
patch_connect spare_c06_nand2xp5_r0 B {pin {u_host_in.u_buffer.port_data_q[102]$_DFF_P_} QN}
patch_connect spare_c06_nand2xp5_r0 Y {net eco_1_3_c06_nonzero_6_7}
patch_connect spare_c06_aoi22xp5_r0 A1 {pin {u_host_in.u_buffer.port_data_q[103]$_DFF_P_} QN}
patch_connect spare_c06_aoi22xp5_r0 A2 {pin {u_host_in.u_buffer.port_data_q[106]$_DFF_P_} QN}
patch_connect spare_c06_aoi22xp5_r0 Y {net eco_1_3_c06_nonzero_8_11}
patch_connect spare_c06_aoi22xp5_sl0 A1 {pin {u_host_in.u_buffer.port_data_q[107]$_DFF_P_} QN}
patch_connect spare_c06_aoi22xp5_sl0 A2 {pin {u_host_in.u_buffer.port_data_q[109]$_DFF_P_} QN}
patch_connect spare_c06_aoi22xp5_sl0 Y {net eco_1_3_c06_nonzero_12_14}
patch_connect spare_c06_oai221xp5_r0 A1 {pin {u_host_in.u_buffer.port_data_q[111]$_DFF_P_} QN}
patch_connect spare_c06_oai221xp5_r0 A2 {pin {u_host_in.u_buffer.port_data_q[111]$_DFF_P_} QN}
patch_connect spare_c06_oai221xp5_r0 B1 {pin {u_host_in.u_buffer.port_data_q[112]$_DFF_P_} QN}
patch_connect spare_c06_oai221xp5_r0 B2 {pin {u_host_in.u_buffer.port_data_q[112]$_DFF_P_} QN}
patch_connect spare_c06_oai221xp5_r0 C {pin {u_host_in.u_buffer.port_data_q[114]$_DFF_P_} QN}
patch_connect spare_c06_oai221xp5_r0 Y {net eco_1_3_c06_nonzero_16_17_19}
patch_connect spare_c06_oai21xp5_r0 A1 {pin {u_host_in.u_buffer.port_data_q[115]$_DFF_P_} QN}
patch_connect spare_c06_oai21xp5_r0 A2 {pin {u_host_in.u_buffer.port_data_q[115]$_DFF_P_} QN}
patch_connect spare_c06_oai21xp5_r0 B {pin {u_host_in.u_buffer.port_data_q[116]$_DFF_P_} QN}
patch_connect spare_c06_oai21xp5_r0 Y {net eco_1_3_c06_nonzero_20_21}
patch_connect spare_c06_oai22xp5_r0 A1 {pin {u_host_in.u_buffer.port_data_q[117]$_DFF_P_} QN}
patch_connect spare_c06_oai22xp5_r0 A2 {pin {u_host_in.u_buffer.port_data_q[117]$_DFF_P_} QN}
patch_connect spare_c06_oai22xp5_r0 B1 {pin {u_host_in.u_buffer.port_data_q[120]$_DFF_P_} QN}
patch_connect spare_c06_oai22xp5_r0 B2 {pin {u_host_in.u_buffer.port_data_q[120]$_DFF_P_} QN}
patch_connect spare_c06_oai22xp5_r0 Y {net eco_1_3_c06_nonzero_22_25}
# Zero of the groups, then nonzero of the 15 bits, driven to c17 (c06)
patch_connect spare_c06_aoi221xp5_r0 A1 {net eco_1_3_c06_nonzero_0_4}
patch_connect spare_c06_aoi221xp5_r0 A2 {net eco_1_3_c06_nonzero_0_4}
patch_connect spare_c06_aoi221xp5_r0 B1 {net eco_1_3_c06_nonzero_6_7}
patch_connect spare_c06_aoi221xp5_r0 B2 {net eco_1_3_c06_nonzero_6_7}
patch_connect spare_c06_aoi221xp5_r0 C {net eco_1_3_c06_nonzero_8_11}
patch_connect spare_c06_aoi221xp5_r0 Y {net eco_1_3_c06_zero_0}
patch_connect spare_c06_nor2xp67_r0 A {net eco_1_3_c06_nonzero_12_14}
patch_connect spare_c06_nor2xp67_r0 B {net eco_1_3_c06_nonzero_16_17_19}
patch_connect spare_c06_nor2xp67_r0 Y {net eco_1_3_c06_zero_1}
patch_connect spare_c06_aoi21xp5_r0 A1 {net eco_1_3_c06_nonzero_20_21}
patch_connect spare_c06_aoi21xp5_r0 A2 {net eco_1_3_c06_nonzero_20_21}
patch_connect spare_c06_aoi21xp5_r0 B {net eco_1_3_c06_nonzero_22_25}
patch_connect spare_c06_aoi21xp5_r0 Y {net eco_1_3_c06_zero_2}
patch_connect spare_c06_oai221xp5_sl0 A1 {net eco_1_3_c06_zero_0}
patch_connect spare_c06_oai221xp5_sl0 A2 {net eco_1_3_c06_zero_0}
patch_connect spare_c06_oai221xp5_sl0 B1 {net eco_1_3_c06_zero_1}
patch_connect spare_c06_oai221xp5_sl0 B2 {net eco_1_3_c06_zero_1}
patch_connect spare_c06_oai221xp5_sl0 C {net eco_1_3_c06_zero_2}
patch_connect spare_c06_oai221xp5_sl0 Y {net eco_1_3_c06_nonzero}
patch_connect spare_c06_bufx4_r0 A {net eco_1_3_c06_nonzero}
patch_connect spare_c06_bufx4_r0 Y {net eco_1_3_c06_nonzero_driven}

# Length bits 9, 10, 15, 18, 23, 24, 26, 27, 28, 29, 30, 31: nonzero in groups of one to three (c13)
patch_connect spare_c13_nand2xp5_sl0 A {pin {u_host_in.u_buffer.port_data_q[104]$_DFF_P_} QN}
patch_connect spare_c13_nand2xp5_sl0 B {pin {u_host_in.u_buffer.port_data_q[105]$_DFF_P_} QN}
patch_connect spare_c13_nand2xp5_sl0 Y {net eco_1_3_c13_nonzero_9_10}
patch_connect spare_c13_nand2xp5_r0 A {pin {u_host_in.u_buffer.port_data_q[110]$_DFF_P_} QN}
patch_connect spare_c13_nand2xp5_r0 B {pin {u_host_in.u_buffer.port_data_q[113]$_DFF_P_} QN}
patch_connect spare_c13_nand2xp5_r0 Y {net eco_1_3_c13_nonzero_15_18}
patch_connect spare_c13_aoi22xp5_r0 A1 {pin {u_host_in.u_buffer.port_data_q[118]$_DFF_P_} QN}
patch_connect spare_c13_aoi22xp5_r0 A2 {pin {u_host_in.u_buffer.port_data_q[119]$_DFF_P_} QN}
patch_connect spare_c13_aoi22xp5_r0 Y {net eco_1_3_c13_nonzero_23_24}
patch_connect spare_c13_aoi22xp5_sl0 A1 {pin {u_host_in.u_buffer.port_data_q[121]$_DFF_P_} QN}
patch_connect spare_c13_aoi22xp5_sl0 A2 {pin {u_host_in.u_buffer.port_data_q[122]$_DFF_P_} QN}
patch_connect spare_c13_aoi22xp5_sl0 Y {net eco_1_3_c13_nonzero_26_27}
patch_connect spare_c13_oai21xp5_r0 A1 {pin {u_host_in.u_buffer.port_data_q[123]$_DFF_P_} QN}
patch_connect spare_c13_oai21xp5_r0 A2 {pin {u_host_in.u_buffer.port_data_q[123]$_DFF_P_} QN}
patch_connect spare_c13_oai21xp5_r0 B {pin {u_host_in.u_buffer.port_data_q[124]$_DFF_P_} QN}
patch_connect spare_c13_oai21xp5_r0 Y {net eco_1_3_c13_nonzero_28_29}
patch_connect spare_c13_oai22xp5_r0 A1 {pin {u_host_in.u_buffer.port_data_q[125]$_DFF_P_} QN}
patch_connect spare_c13_oai22xp5_r0 A2 {pin {u_host_in.u_buffer.port_data_q[125]$_DFF_P_} QN}
patch_connect spare_c13_oai22xp5_r0 B1 {pin {u_host_in.u_buffer.port_data_q[126]$_DFF_P_} QN}
patch_connect spare_c13_oai22xp5_r0 B2 {pin {u_host_in.u_buffer.port_data_q[126]$_DFF_P_} QN}
patch_connect spare_c13_oai22xp5_r0 Y {net eco_1_3_c13_nonzero_30_31}
# Zero of the groups, then nonzero of the 12 bits, driven to c17 (c13)
patch_connect spare_c13_aoi221xp5_r0 A1 {net eco_1_3_c13_nonzero_9_10}
patch_connect spare_c13_aoi221xp5_r0 A2 {net eco_1_3_c13_nonzero_9_10}
patch_connect spare_c13_aoi221xp5_r0 B1 {net eco_1_3_c13_nonzero_15_18}
patch_connect spare_c13_aoi221xp5_r0 B2 {net eco_1_3_c13_nonzero_15_18}
patch_connect spare_c13_aoi221xp5_r0 C {net eco_1_3_c13_nonzero_23_24}
patch_connect spare_c13_aoi221xp5_r0 Y {net eco_1_3_c13_zero_0}
patch_connect spare_c13_nor2xp67_r0 A {net eco_1_3_c13_nonzero_26_27}
patch_connect spare_c13_nor2xp67_r0 B {net eco_1_3_c13_nonzero_28_29}
patch_connect spare_c13_nor2xp67_r0 Y {net eco_1_3_c13_zero_1}
patch_connect spare_c13_aoi21xp5_r0 A1 {net eco_1_3_c13_nonzero_30_31}
patch_connect spare_c13_aoi21xp5_r0 A2 {net eco_1_3_c13_nonzero_30_31}
patch_connect spare_c13_aoi21xp5_r0 B {net eco_1_3_c13_nonzero_30_31}
patch_connect spare_c13_aoi21xp5_r0 Y {net eco_1_3_c13_zero_2}
patch_connect spare_c13_oai221xp5_r0 A1 {net eco_1_3_c13_zero_0}
patch_connect spare_c13_oai221xp5_r0 A2 {net eco_1_3_c13_zero_0}
patch_connect spare_c13_oai221xp5_r0 B1 {net eco_1_3_c13_zero_1}
patch_connect spare_c13_oai221xp5_r0 B2 {net eco_1_3_c13_zero_1}
patch_connect spare_c13_oai221xp5_r0 C {net eco_1_3_c13_zero_2}
patch_connect spare_c13_oai221xp5_r0 Y {net eco_1_3_c13_nonzero}
patch_connect spare_c13_bufx4_r0 A {net eco_1_3_c13_nonzero}
patch_connect spare_c13_bufx4_r0 Y {net eco_1_3_c13_nonzero_driven}

# Length bits 1, 2, 3, 5 and 13, whose QN nets already drive a buffer, taken at the buffers: nonzero, driven to c17 (c18)
patch_connect spare_c18_oai221xp5_r0 A1 {pin load_slew20688 Y}
patch_connect spare_c18_oai221xp5_r0 A2 {pin load_slew20688 Y}
patch_connect spare_c18_oai221xp5_r0 B1 {pin load_slew20689 Y}
patch_connect spare_c18_oai221xp5_r0 B2 {pin load_slew20689 Y}
patch_connect spare_c18_oai221xp5_r0 C {pin load_slew20690 Y}
patch_connect spare_c18_oai221xp5_r0 Y {net eco_1_3_c18_nonzero_1_2_3}
patch_connect spare_c18_nand2xp5_r0 A {pin load_slew20691 Y}
patch_connect spare_c18_nand2xp5_r0 B {pin load_slew20692 Y}
patch_connect spare_c18_nand2xp5_r0 Y {net eco_1_3_c18_nonzero_5_13}
patch_connect spare_c18_nor2xp67_r0 A {net eco_1_3_c18_nonzero_1_2_3}
patch_connect spare_c18_nor2xp67_r0 B {net eco_1_3_c18_nonzero_5_13}
patch_connect spare_c18_nor2xp67_r0 Y {net eco_1_3_c18_zero}
patch_connect spare_c18_invx3_r0 A {net eco_1_3_c18_zero}
patch_connect spare_c18_invx3_r0 Y {net eco_1_3_c18_nonzero_driven}

# Zero of all 32 bits, then eager below the threshold or at length 0, in place of the compare at its two loads (c17)
patch_connect spare_c17_aoi221xp5_r0 A1 {net eco_1_3_c06_nonzero_driven}
patch_connect spare_c17_aoi221xp5_r0 A2 {net eco_1_3_c06_nonzero_driven}
patch_connect spare_c17_aoi221xp5_r0 B1 {net eco_1_3_c13_nonzero_driven}
patch_connect spare_c17_aoi221xp5_r0 B2 {net eco_1_3_c13_nonzero_driven}
patch_connect spare_c17_aoi221xp5_r0 C {net eco_1_3_c18_nonzero_driven}
patch_connect spare_c17_aoi221xp5_r0 Y {net eco_1_3_length_zero}
patch_connect spare_c17_invx1_r0 A {net eco_1_3_length_zero}
patch_connect spare_c17_invx1_r0 Y {net eco_1_3_length_nonzero}
patch_connect spare_c17_invx1_sl0 A {pin eco_1_1_cell_80 Y}
patch_connect spare_c17_invx1_sl0 Y {net eco_1_3_at_least_threshold}
patch_connect spare_c17_nand2xp5_sl0 A {net eco_1_3_at_least_threshold}
patch_connect spare_c17_nand2xp5_sl0 B {net eco_1_3_length_nonzero}
patch_connect spare_c17_nand2xp5_sl0 Y {net eco_1_3_eager}
patch_connect eco_1_1_cell_81 A1 {net eco_1_3_eager}
patch_connect eco_1_1_cell_86 A1 {net eco_1_3_eager}

# Ring node: held address 0x05 on a read beat, out of reset (c47)
patch_connect spare_c47_nor2xp67_r0 A {pin {u_ring_node.address_q[2]$_SDFFE_PP0P_} QN}
patch_connect spare_c47_nor2xp67_r0 B {pin {u_ring_node.address_q[0]$_SDFFE_PP0P_} QN}
patch_connect spare_c47_nor2xp67_r0 Y {net eco_1_3_address_bits_2_0}
patch_connect spare_c47_oai221xp5_r0 A1 {pin _27674_ Y}
patch_connect spare_c47_oai221xp5_r0 A2 {pin _27674_ Y}
patch_connect spare_c47_oai221xp5_r0 B1 {pin {u_ring_node.address_q[3]$_SDFFE_PP0P_} QN}
patch_connect spare_c47_oai221xp5_r0 B2 {pin {u_ring_node.address_q[3]$_SDFFE_PP0P_} QN}
patch_connect spare_c47_oai221xp5_r0 C {pin {u_ring_node.address_q[1]$_SDFFE_PP0P_} QN}
patch_connect spare_c47_oai221xp5_r0 Y {net eco_1_3_not_address_high_0}
patch_connect spare_c47_invx3_r0 A {pin load_slew24676 Y}
patch_connect spare_c47_invx3_r0 Y {net eco_1_3_not_read}
patch_connect spare_c47_aoi21xp5_r0 A1 {net eco_1_3_not_address_high_0}
patch_connect spare_c47_aoi21xp5_r0 A2 {net eco_1_3_not_address_high_0}
patch_connect spare_c47_aoi21xp5_r0 B {net eco_1_3_not_read}
patch_connect spare_c47_aoi21xp5_r0 Y {net eco_1_3_read_high_0}

# REVISION bits 0, 1 and 8 ORed into the D nets of the output register
patch_connect spare_c47_aoi22xp5_r0 A1 {net eco_1_3_address_bits_2_0}
patch_connect spare_c47_aoi22xp5_r0 A2 {net eco_1_3_read_high_0}
patch_connect spare_c47_aoi22xp5_r0 B1 {pin {u_ring_node.out_data_q[0]$_SDFF_PP0_} D}
patch_connect spare_c47_aoi22xp5_r0 B2 {pin {u_ring_node.out_data_q[0]$_SDFF_PP0_} D}
patch_connect spare_c47_aoi22xp5_r0 Y {net eco_1_3_not_read_bit_0}
patch_connect spare_c47_invx1_r0 A {net eco_1_3_not_read_bit_0}
patch_connect spare_c47_invx1_r0 Y {net eco_1_3_read_bit_0}
patch_connect {u_ring_node.out_data_q[0]$_SDFF_PP0_} D {net eco_1_3_read_bit_0}
patch_connect spare_c47_aoi22xp5_sl0 A1 {net eco_1_3_address_bits_2_0}
patch_connect spare_c47_aoi22xp5_sl0 A2 {net eco_1_3_read_high_0}
patch_connect spare_c47_aoi22xp5_sl0 B1 {pin {u_ring_node.out_data_q[1]$_SDFF_PP0_} D}
patch_connect spare_c47_aoi22xp5_sl0 B2 {pin {u_ring_node.out_data_q[1]$_SDFF_PP0_} D}
patch_connect spare_c47_aoi22xp5_sl0 Y {net eco_1_3_not_read_bit_1}
patch_connect spare_c47_invx1_r1 A {net eco_1_3_not_read_bit_1}
patch_connect spare_c47_invx1_r1 Y {net eco_1_3_read_bit_1}
patch_connect {u_ring_node.out_data_q[1]$_SDFF_PP0_} D {net eco_1_3_read_bit_1}
patch_connect spare_c47_aoi221xp5_r0 A1 {net eco_1_3_address_bits_2_0}
patch_connect spare_c47_aoi221xp5_r0 A2 {net eco_1_3_read_high_0}
patch_connect spare_c47_aoi221xp5_r0 C {pin {u_ring_node.out_data_q[8]$_SDFF_PP0_} D}
patch_connect spare_c47_aoi221xp5_r0 Y {net eco_1_3_not_read_bit_8}
patch_connect spare_c47_invx1_sl0 A {net eco_1_3_not_read_bit_8}
patch_connect spare_c47_invx1_sl0 Y {net eco_1_3_read_bit_8}
patch_connect {u_ring_node.out_data_q[8]$_SDFF_PP0_} D {net eco_1_3_read_bit_8}

# Endpoints whose fan-in the patch changes: the classify registers, whose
# compare output passes the new gate, and the ring's output bits
set patch_endpoints {
  {u_host_in.u_buffer.g_entry[0].mark_q$_DFF_P_/D}
  {u_host_in.u_buffer.g_entry[1].mark_q$_DFF_P_/D}
  {u_host_in.u_buffer.port_mark_q$_DFFE_PP_/D}
  {u_send_engine.u_queue.storage[0][124]$_DFFE_PP_/D}
  {u_send_engine.u_queue.storage[1][124]$_DFFE_PP_/D}
  {u_ring_node.out_data_q[0]$_SDFF_PP0_/D}
  {u_ring_node.out_data_q[1]$_SDFF_PP0_/D}
  {u_ring_node.out_data_q[8]$_SDFF_PP0_/D}
}
set patch_compare_pin eco_1_1_cell_80/Y

# Route keep-outs, in um: each covers a place where the final check found
# a patch wire at a held wire's line end or corner on M4 in one of the
# stage's runs, grown by 0.2 um
set patch_keepouts {
  {M4 336.58 436.02 337.01 436.45}
  {M4 337.36 4.84 337.80 5.26}
  {M4 341.33 6.33 341.76 6.75}
  {M4 346.43 7.72 346.87 8.14}
  {M4 352.05 424.29 352.49 424.71}
  {M4 352.05 434.06 352.49 434.48}
  {M4 354.83 29.08 355.26 29.50}
  {M4 356.66 26.92 357.09 27.34}
  {M4 377.62 26.49 378.05 26.91}
  {M4 380.90 30.14 381.32 30.56}
  {M4 400.58 25.41 401.01 25.83}
}
