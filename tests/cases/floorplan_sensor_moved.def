# ============================================================================
# floorplan_sensor_moved.def
# Sensor moved 60 um east of its place
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqw_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 619920 106380 ) ;
COMPONENTS 1 ;
    - u_sensor thermal_sensor + FIXED ( 260640 47232 ) N ;
END COMPONENTS
END DESIGN
