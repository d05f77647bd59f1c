# Spare cluster 0 wired to an existing net and a moved register input
eco_disconnect {spare_0_invx2_0} A
eco_connect {spare_0_invx2_0} A {net1609}
eco_connect {spare_0_invx2_0} Y {eco_case_inverted}
eco_disconnect {spare_0_nand2x1_0} A
eco_connect {spare_0_nand2x1_0} A {eco_case_inverted}
eco_connect {spare_0_nand2x1_0} Y {eco_case_product}
eco_disconnect {spare_0_dffhqnx1_0} D
eco_connect {spare_0_dffhqnx1_0} D {eco_case_product}
eco_disconnect {u_fifo_8.read_select\[5\]$_DFFE_PP_} D
eco_connect {u_fifo_8.read_select\[5\]$_DFFE_PP_} D {eco_case_select}
eco_connect {spare_0_dffhqnx1_0} QN {eco_case_select}
