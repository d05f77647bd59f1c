# Name the instance of one register wrongly, so that its delays match no cell of the netlist
s/^\(  (INSTANCE u_csr_bridge\\.rdata_q\\\[31\\\]\)\(\\$_DFFE_PP_)\)$/\1_renamed\2/
