# Abstract with two pins broken
# out_valid is moved down the east edge to 1.296 um, and csr_req, a north-edge pin on M5, is put on M4.
/^  PIN out_valid$/,/^  END out_valid$/s/^\( *RECT  [0-9.]*\) [0-9.]* \([0-9.]*\) [0-9.]* ;/\1 1.296 \2 1.32 ;/
/^  PIN csr_req$/,/^  END csr_req$/s/^\( *LAYER\) M5 ;/\1 M4 ;/
