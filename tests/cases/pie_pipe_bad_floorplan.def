VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pie_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 69120 138240 ) ;
COMPONENTS 4 ;
    - u_ram0 fakeram_256x64 + FIRM ( 20000 10000 ) N ;
    - u_ram1 fakeram_256x64 + FIRM ( 20000 30000 ) N ;
    - held_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 100000 ) N ;
    - chain_reg SDFHx1_ASAP7_75t_R + PLACED ( 40000 100000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 120 64812 ) N ;
    - in_tdata[0] + NET in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -120 -12 ) ( 120 12 )
        + PLACED ( 69000 120012 ) N ;
    - out_tdata[0] + NET out_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 69000 1012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 69000 64012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 69000 63012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 69000 62012 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( held_reg CLK ) ( chain_reg CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_reg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_reg SI ) + USE SIGNAL ;
    - chain_q ( chain_reg QN ) ( held_reg D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
