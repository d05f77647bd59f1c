# Abstract with one pin moved
# in13_valid, a south-edge pin on M5, is moved one M5 track (0.048 um) east. The first line edits the LEF
# and the second the DEF, so the same script serves both files.
/^  PIN in13_valid$/,/^  END in13_valid$/s/^\( *RECT  \)90 0 90\.024 0\.084 ;/\190.048 0 90.072 0.084 ;/
/^    - in13_valid + NET /,/;$/s/+ FIXED ( 90012 42 ) N ;/+ FIXED ( 90060 42 ) N ;/
