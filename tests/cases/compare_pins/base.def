# ============================================================================
# base.def  Top pins of a small base outline
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -200 ) ( 272 200 )
        + FIXED ( 5000 19800 ) N
      + PORT
        + LAYER M7 ( -272 -200 ) ( 272 200 )
        + FIXED ( 35000 19800 ) N ;
    - req_tvalid[0] + NET req_tvalid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 200 15000 ) N ;
    - res_tdata[0] + NET res_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 200 14000 ) N ;
    - fab_in_data[0] + NET fab_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 12000 19800 ) N ;
    - fab_in_data[1] + NET fab_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 13000 19800 ) N ;
    - fab_out_data[0] + NET fab_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 12000 200 ) N ;
    - fab_out_data[1] + NET fab_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 13000 200 ) N ;
    - ins_valid + NET ins_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 39800 10432 ) N ;
    - ins_ready + NET ins_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 39800 10000 ) N ;
    - ins_data[0] + NET ins_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 39800 9568 ) N ;
END PINS
END DESIGN
