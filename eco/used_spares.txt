# Spare cells that release 1.4 wires into the logic, with their function.
# The spare-cell check fails on a listed spare that is still tied and on an
# unlisted spare that is wired.
#
# instance          function
spare_g25_nor0      revision_addr_zero01 = NOR(access_addr[0], access_addr[1])
spare_g25_nor1      revision_addr_zero23 = NOR(access_addr[2], access_addr[3])
spare_g25_aoi       revision_addr_zero45 = NOR(access_addr[4], access_addr[5]), A2 tied high
spare_g25_inv0      revision_addr7_n = NOT access_addr[7]
spare_g25_mux       revision_addr_zero67 = access_addr[6] ? 0 : revision_addr7_n, A1 tied low
spare_g25_nand0     revision_addr_low_n = NAND(revision_addr_zero01, revision_addr_zero23)
spare_g25_nand1     revision_addr_high_n = NAND(revision_addr_zero45, revision_addr_zero67)
spare_g32_nor0      revision_addr_zero = NOR(revision_addr_low_n, revision_addr_high_n)
spare_g32_nand0     revision_id_swap_n = NAND(revision_addr_zero, NOT coef_pending)
spare_g32_inv0      revision_id_swap = NOT revision_id_swap_n
spare_g32_inv1      revision_rdata8_n = NOT (read data bit 8)
spare_g32_nor1      rsp_rdata[8] D = NOR(revision_rdata8_n, revision_id_swap)
spare_g32_mux       rsp_rdata[9] D = revision_id_swap ? read data bit 8 : read data bit 9
