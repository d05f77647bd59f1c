# Leave CONTROL.ingress_enable on its revision 1 input
/^eco_\(dis\)\?connect {u_csr\.ingress_enable\$_DFFE_PP_} D/d
