# Layout case: a clock trunk on M4, a trunk that drops to M5 between its pins, a scan flip-flop hemmed in on both sides, a strap on a reserved M7 track, mostly SLVT cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yield_rules_broken ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 5400 N DO 370 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
TRACKS X 60 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
COMPONENTS 9 ;
    - u_buf_l BUFx2_ASAP7_75t_SL + PLACED ( 810 1080 ) N ;
    - u_flop_a SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_buf_r BUFx2_ASAP7_75t_SL + PLACED ( 2430 1080 ) N ;
    - u_flop_c SDFHx1_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 10044 1080 ) N ;
    - u_root BUFx4_ASAP7_75t_SL + PLACED ( 5400 5400 ) N ;
    - u_leaf BUFx4_ASAP7_75t_SL + PLACED ( 14958 5400 ) N ;
    - u_mid BUFx4_ASAP7_75t_SL + PLACED ( 5400 10800 ) N ;
    - u_far BUFx4_ASAP7_75t_SL + PLACED ( 14958 10800 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -16 -16 ) ( 16 16 )
        + PLACED ( 1936 19984 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 272 0 ) ( 272 20000 )
      NEW M7 32 + SHAPE STRIPE ( 400 0 ) ( 400 20000 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK
      + ROUTED M7 ( 1936 19984 ) ( * 5552 )
      NEW M6 ( 1936 5552 ) ( 5600 * ) ;
    - clk_trunk ( u_root Y ) ( u_leaf A ) + USE CLOCK
      + ROUTED M4 ( 5700 5532 ) ( 15100 * ) ;
    - clk_leaf ( u_leaf Y ) ( u_flop_a CLK ) ( u_flop_c CLK ) + USE CLOCK
      + ROUTED M3 ( 15100 5532 ) ( * 1212 )
      NEW M2 ( 1500 1212 ) ( 15100 * ) ;
    - clk_jog ( u_mid Y ) ( u_far A ) + USE CLOCK
      + ROUTED M6 ( 5748 10960 ) ( 9000 * )
      NEW M5 ( 9000 10960 ) ( 9300 * )
      NEW M6 ( 9300 10960 ) ( 15033 * )
      NEW M4 ( 14985 10960 ) ( 15033 * )
      NEW M5 ( 9000 10960 ) VIA56
      NEW M5 ( 9300 10960 ) VIA56
      NEW M1 ( 5748 10960 ) VIA12
      NEW M2 ( 5748 10960 ) VIA23
      NEW M3 ( 5748 10960 ) VIA34
      NEW M4 ( 5748 10960 ) VIA45
      NEW M5 ( 5748 10960 ) VIA56
      NEW M1 ( 14985 10960 ) VIA12
      NEW M2 ( 14985 10960 ) VIA23
      NEW M3 ( 14985 10960 ) VIA34
      NEW M4 ( 15033 10960 ) VIA45
      NEW M5 ( 15033 10960 ) VIA56 ;
END NETS
END DESIGN
