VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 243000 205200 ) ;

COMPONENTS 5 ;
- u_a tile_unit + PLACED ( 10000 20000 ) N ;
- u_b tile_unit + PLACED ( 100000 20000 ) FN ;
- u_c tile_unit + PLACED ( 10000 120000 ) N ;
- u_d tile_unit + PLACED ( 140000 120000 ) FN ;
- u_root root_unit + FIXED ( 190000 20000 ) N ;
END COMPONENTS

NETS 3 ;
- clk_core ( u_root clk_core_o ) ( u_root clk ) ( u_a clk ) ( u_b clk ) ( u_c clk ) ( u_d clk ) ;
- c_near ( u_a e_credit_o ) ( u_b e_credit_i ) ;
- c_far ( u_c e_credit_o ) ( u_d e_credit_i ) ;
END NETS

END DESIGN
