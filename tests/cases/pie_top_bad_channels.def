VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pie_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209088 603072 ) ;
COMPONENTS 9 ;
    - u_rx0 pie_pipe + FIXED ( 8640 12096 ) N ;
    - u_rx1 pie_pipe + FIXED ( 8640 158976 ) N ;
    - u_rx2 pie_pipe + FIXED ( 8640 309312 ) N ;
    - u_rx3 pie_pipe + FIXED ( 8640 452736 ) N ;
    - u_tx0 pie_pipe + FIXED ( 132192 12096 ) FN ;
    - u_tx1 pie_pipe + FIXED ( 132192 158976 ) FN ;
    - u_tx2 pie_pipe + FIXED ( 132192 305856 ) FN ;
    - u_tx3 pie_pipe + FIXED ( 132192 452736 ) FN ;
    - stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 152496 ) N ;
END COMPONENTS
END DESIGN
