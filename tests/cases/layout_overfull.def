# ============================================================================
# layout_overfull.def
# Core sized for 70% utilization instead of 53%
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 42000 ) ;
COMPONENTS 1 ;
- u_block_table fakeram7_256x32 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
