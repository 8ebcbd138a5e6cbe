VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 248400 140400 ) ;

COMPONENTS 4 ;
- u_a tile_unit + PLACED ( 10000 30000 ) N ;
- u_b tile_unit + PLACED ( 100000 30000 ) FN ;
- u_c tile_unit + PLACED ( 190000 30000 ) FN ;
- u_root root_unit + FIXED ( 145000 90000 ) N ;
END COMPONENTS

NETS 5 ;
- clk_core ( u_root clk_core_o ) ( u_root clk ) ( u_a clk ) ( u_b clk ) ( u_c clk ) ;
- f[0] ( u_c e_flit_o[0] ) ( u_b w_flit_i[0] ) ;
- f[1] ( u_c e_flit_o[1] ) ( u_b w_flit_i[1] ) ;
- f[2] ( u_c e_flit_o[2] ) ( u_b w_flit_i[2] ) ;
- c ( u_a e_credit_o ) ( u_b e_credit_i ) ;
END NETS

END DESIGN
