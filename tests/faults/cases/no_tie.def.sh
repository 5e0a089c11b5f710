#!/bin/sh
# Writes the hand-made bad case no_tie.def, one ring macro and a few cells, not a layout of the block, to the file given.
cat > "$1" <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ring ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 4 ;
    - u_ring.u_macro fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - u_ring.u_clock_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - clkbuf_0_gated BUFx4_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
    - enable_or OR2x2_ASAP7_75t_R + PLACED ( 4000 5000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ce + NET ce + DIRECTION INPUT + USE SIGNAL ;
    - bist + NET bist + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_ring.u_clock_gate.u_icg CLK ) + USE CLOCK ;
    - gated ( u_ring.u_clock_gate.u_icg GCLK ) ( clkbuf_0_gated A ) + USE CLOCK ;
    - clknet_0_gated ( clkbuf_0_gated Y ) ( u_ring.u_macro clk ) + USE CLOCK ;
    - ce ( PIN ce ) ( enable_or A ) ( u_ring.u_macro ce_in ) + USE SIGNAL ;
    - bist ( PIN bist ) ( enable_or B ) + USE SIGNAL ;
    - enable ( enable_or Y ) ( u_ring.u_clock_gate.u_icg ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_ring.u_clock_gate.u_icg SE ) + USE SIGNAL ;
END NETS
END DESIGN
DEF
