#!/bin/sh
# Writes the hand-made bad case no_gate.def, one ring macro and a few cells, not a layout of the block, to the file given.
cat > "$1" <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ring ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 3 ;
    - u_ring.u_macro fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 6000 5000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ce + NET ce + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_ring.u_macro clk ) + USE CLOCK ;
    - ce ( PIN ce ) ( u_ring.u_macro ce_in ) + USE SIGNAL ;
    - low ( tie_low L ) ( u_ring.u_macro we_in ) + USE SIGNAL ;
END NETS
END DESIGN
DEF
