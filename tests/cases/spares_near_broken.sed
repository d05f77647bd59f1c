# Take the extra exclusive OR gate out of a cluster next to the register block
/^    - spare_24_xor2x1_1 /d
