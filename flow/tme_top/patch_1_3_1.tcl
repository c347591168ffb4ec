# Release 1.3.1 patch on the spares of the routed 1.3 top (specification,
# release 1.3.1). The ring node's core-bound request is cleared while the
# synchronized core_running is low. Its D logic is an AOI21 whose B input
# is the ring reset, so B takes the ring reset OR NOT core_running instead,
# made in c47 as NAND2(NOT ring_reset, core_running) with core_running from
# an inverter on its synchronizer's QN. Each line connects an instance pin
# to a new net of the patch or to the net that a pin of the 1.3 database is
# on.

# core_running from the synchronizer's QN: a NAND2 with its inputs joined
patch_connect spare_c47_nand2xp5_sl0 A {pin {u_ring_node.u_core_running_sync.second_stage$_DFF_P_} QN}
patch_connect spare_c47_nand2xp5_sl0 B {pin {u_ring_node.u_core_running_sync.second_stage$_DFF_P_} QN}
patch_connect spare_c47_nand2xp5_sl0 Y {net eco_1_3_1_core_running}

# Clear term: ring reset OR NOT core_running, with NOT ring_reset from the
# reset synchronizer's buffered QN
patch_connect spare_c47_nand2xp5_r0 A {pin load_slew27763 Y}
patch_connect spare_c47_nand2xp5_r0 B {net eco_1_3_1_core_running}
patch_connect spare_c47_nand2xp5_r0 Y {net eco_1_3_1_request_clear}
patch_connect _29132_ B {net eco_1_3_1_request_clear}

# Endpoint whose fan-in the patch changes
set patch_endpoints {
  {u_ring_node.command_request_q$_SDFFE_PP0P_/D}
}
