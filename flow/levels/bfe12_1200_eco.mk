# Release 1.5: the local-delivery disable and revision 2, made in metal alone
# on the routed layout of bfe12_1200 (release 1.4), in a build folder of its own
METAL_DIR := build/bfe12_1200_eco
METAL_SRC := $(METAL_DIR)/src
METAL_PATCH := eco/local_disable.patch
METAL_SCRIPT := flow/eco_local_disable.tcl

# the spares that the change takes, for the spare report and the chain rules
METAL_SPARES_USED := spare_north_05_sdfhx1_0 spare_north_05_sdfhx1_1 spare_north_05_nor2x1_0 spare_north_05_nor2x1_1 \
  spare_north_05_ao22x1_2 spare_ingress_01_invx1_4 spare_ingress_01_sdfhx1_1 spare_ingress_01_nand2x1_0

# the registers of the patched RTL that the taken spare flops hold
METAL_REGISTER_MAP := spare_north_05_sdfhx1_0=u_regs.channel_wdata[31]$$_DFF_P_ \
  spare_north_05_sdfhx1_1=u_core_cfg.local_disable$$_DFF_P_ spare_ingress_01_sdfhx1_1=u_ingress.packet_local_disable$$_DFF_P_

# the abstract and the pin table must equal those of release 1.4
METAL_VIEWS_DROP_IN := views/release-1.4/bfe12_1200
