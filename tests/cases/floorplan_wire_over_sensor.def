# ============================================================================
# floorplan_wire_over_sensor.def
# Signal wire drawn across the sensor on M5
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqw_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 619920 106380 ) ;
COMPONENTS 1 ;
    - u_sensor thermal_sensor + FIXED ( 200640 47232 ) N ;
END COMPONENTS
NETS 1 ;
    - crossing_net + ROUTED M5 ( 206016 40000 ) ( 206016 70000 ) ;
END NETS
END DESIGN
