#!/bin/sh
# Writes the hand-made bad layout targets_slvt.def, a few cells and pins, not a layout of the block, to the file given.
cat > "$1" <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cim_matcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - in_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - invert INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - out_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - tap_in DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - tap_out DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2000 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 3000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 4000 ) N ;
    - s_axis_tready + NET s_axis_tready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 2000 ) N ;
    - tms + NET tms + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5000 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 3000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( in_reg CLK ) ( out_reg CLK ) + USE CLOCK ;
    - tck ( PIN tck ) ( tap_in CLK ) ( tap_out CLK ) + USE CLOCK ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( in_reg D ) + USE SIGNAL ;
    - held ( in_reg QN ) ( invert A ) + USE SIGNAL ;
    - held_n ( invert Y ) ( out_reg D ) + USE SIGNAL ;
    - s_axis_tready ( PIN s_axis_tready ) ( out_reg QN ) + USE SIGNAL ;
    - tms ( PIN tms ) ( tap_in D ) + USE SIGNAL ;
    - tap_held ( tap_in QN ) ( tap_out D ) + USE SIGNAL ;
    - tdo ( PIN tdo ) ( tap_out QN ) + USE SIGNAL ;
END NETS
END DESIGN
DEF
