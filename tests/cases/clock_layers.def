# Hand-made test input for scripts/check_clock_layers.py: a routed two-level clk_core tree and a gated hclk.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_layers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 4860 4320 ) N ;
    - leaf_west BUFx4_ASAP7_75t_R + PLACED ( 2160 15120 ) N ;
    - leaf_east BUFx4_ASAP7_75t_R + PLACED ( 16200 15120 ) N ;
    - flop_west DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 15120 ) N ;
    - flop_east DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 15120 ) N ;
    - gate ICGx1_ASAP7_75t_R + PLACED ( 12000 8100 ) N ;
    - flop_bus DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 8100 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 42 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12000 42 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( root A ) + USE CLOCK
      + ROUTED M5 ( 5000 42 ) ( 5000 500 ) VIA56
      NEW M6 ( 5000 500 ) ( 5000 4455 ) ( 4887 4455 ) VIA56
      NEW M5 ( 4887 4455 ) VIA45
      NEW M4 ( 4887 4455 ) VIA34
      NEW M3 ( 4887 4455 ) VIA23
      NEW M2 ( 4887 4455 ) VIA12 ;
    - clk_trunk ( root Y ) ( leaf_west A ) ( leaf_east A ) + USE CLOCK
      + ROUTED M1 ( 5208 4455 ) VIA12
      NEW M2 ( 5208 4455 ) VIA23
      NEW M3 ( 5208 4455 ) VIA34
      NEW M4 ( 5208 4455 ) VIA45
      NEW M5 ( 5208 4455 ) VIA56
      NEW M6 ( 5208 4455 ) VIA67
      NEW M7 ( 5208 4455 ) ( 5208 12000 ) VIA67
      NEW M6 ( 2187 12000 ) ( 16227 12000 )
      NEW M6 ( 2187 12000 ) ( 2187 15255 ) VIA56
      NEW M5 ( 2187 15255 ) VIA45
      NEW M4 ( 2187 15255 ) VIA34
      NEW M3 ( 2187 15255 ) VIA23
      NEW M2 ( 2187 15255 ) VIA12
      NEW M6 ( 16227 12000 ) ( 16227 15255 ) VIA56
      NEW M5 ( 16227 15255 ) VIA45
      NEW M4 ( 16227 15255 ) VIA34
      NEW M3 ( 16227 15255 ) VIA23
      NEW M2 ( 16227 15255 ) VIA12 ;
    - clk_leaf_west ( leaf_west Y ) ( flop_west CLK ) + USE CLOCK
      + ROUTED M1 ( 2508 15255 ) VIA12
      NEW M2 ( 2508 15255 ) ( 3321 * 0 ) VIA12
      NEW M2 TAPER ( 3321 15255 ) RECT ( -23 -9 0 9 ) ;
    - clk_leaf_east ( leaf_east Y ) ( flop_east CLK ) + USE CLOCK
      + ROUTED M1 ( 16548 15255 ) VIA12
      NEW M2 ( 16548 15255 ) VIA23
      NEW M3 ( 16548 15255 ) ( 16548 16000 ) ( 17361 16000 ) ( 17361 15255 ) VIA23
      NEW M2 ( 17361 15255 ) VIA12 ;
    - hclk ( PIN hclk ) ( gate CLK ) + USE CLOCK
      + ROUTED M5 ( 12000 42 ) ( 12000 600 ) VIA56
      NEW M6 ( 12000 600 ) ( 12000 8253 ) ( 12400 8253 ) VIA56
      NEW M5 ( 12400 8253 ) VIA45
      NEW M4 ( 12400 8253 ) VIA34
      NEW M3 ( 12400 8253 ) VIA23 ;
    - hclk_gated ( gate GCLK ) ( flop_bus CLK ) + USE CLOCK
      + ROUTED M1 ( 12945 8235 ) VIA12
      NEW M2 ( 12945 8235 ) ( 14121 8235 ) VIA12 ;
END NETS
END DESIGN
