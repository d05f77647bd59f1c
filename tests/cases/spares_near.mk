# Spare settings of a grade with extra cells near the register block

export SPARE_NEAR_BLOCK = u_csr
export SPARE_NEAR_CLUSTERS = 3
export SPARE_NEAR_EXTRA = XOR2x1 1 XNOR2x1 1 DFFHQNx1 2
