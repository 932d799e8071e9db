# ============================================================================
# scan_sync_lockup.def
# Chains that turn or end at a synchronizer's first stage
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqw_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 25 ;
    - u_core.chain0_a SDFHx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u_core.chain0_b SDFHx1_ASAP7_75t_L + PLACED ( 1000 2000 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_L + PLACED ( 1000 3000 ) N ;
    - u_core.chain1_a SDFHx1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - u_core.chain1_b SDFHx1_ASAP7_75t_L + PLACED ( 3000 2000 ) N ;
    - scan_out_gate_1 AND2x2_ASAP7_75t_L + PLACED ( 3000 3000 ) N ;
    - u_core.chain2_a SDFHx1_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - u_core.chain2_b SDFHx1_ASAP7_75t_L + PLACED ( 5000 2000 ) N ;
    - scan_out_gate_2 AND2x2_ASAP7_75t_L + PLACED ( 5000 3000 ) N ;
    - u_sensor_if.u_sync_to_sensor.stage1\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 1000 ) N ;
    - u_core.chain3_b SDFHx1_ASAP7_75t_L + PLACED ( 7000 2000 ) N ;
    - scan_out_gate_3 AND2x2_ASAP7_75t_L + PLACED ( 7000 3000 ) N ;
    - scan_lockup_3_0 DLLx1_ASAP7_75t_L + PLACED ( 7000 1500 ) N ;
    - u_core.chain4_a SDFHx1_ASAP7_75t_L + PLACED ( 9000 1000 ) N ;
    - u_core.chain4_b SDFHx1_ASAP7_75t_L + PLACED ( 9000 2000 ) N ;
    - scan_out_gate_4 AND2x2_ASAP7_75t_L + PLACED ( 9000 3000 ) N ;
    - u_core.chain5_a SDFHx1_ASAP7_75t_L + PLACED ( 11000 1000 ) N ;
    - u_sensor_if.u_sync_to_control.stage1\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 11000 2000 ) N ;
    - scan_out_gate_5 AND2x2_ASAP7_75t_L + PLACED ( 11000 3000 ) N ;
    - u_core.chain6_a SDFHx1_ASAP7_75t_L + PLACED ( 13000 1000 ) N ;
    - u_core.chain6_b SDFHx1_ASAP7_75t_L + PLACED ( 13000 2000 ) N ;
    - scan_out_gate_6 AND2x2_ASAP7_75t_L + PLACED ( 13000 3000 ) N ;
    - u_core.chain7_a SDFHx1_ASAP7_75t_L + PLACED ( 15000 1000 ) N ;
    - u_core.chain7_b SDFHx1_ASAP7_75t_L + PLACED ( 15000 2000 ) N ;
    - scan_out_gate_7 AND2x2_ASAP7_75t_L + PLACED ( 15000 3000 ) N ;
END COMPONENTS
PINS 16 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 33 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.chain0_a SI ) ;
    - chain0_a_qn ( u_core.chain0_a QN ) ( u_core.chain0_b SI ) ;
    - chain0_b_qn ( u_core.chain0_b QN ) ( scan_out_gate_0 A ) ;
    - scan_out_gate_0_y ( scan_out_gate_0 Y ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core.chain1_a SI ) ;
    - chain1_a_qn ( u_core.chain1_a QN ) ( u_core.chain1_b SI ) ;
    - chain1_b_qn ( u_core.chain1_b QN ) ( scan_out_gate_1 A ) ;
    - scan_out_gate_1_y ( scan_out_gate_1 Y ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_core.chain2_a SI ) ;
    - chain2_a_qn ( u_core.chain2_a QN ) ( u_core.chain2_b SI ) ;
    - chain2_b_qn ( u_core.chain2_b QN ) ( scan_out_gate_2 A ) ;
    - scan_out_gate_2_y ( scan_out_gate_2 Y ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_sensor_if.u_sync_to_sensor.stage1\[0\] SI ) ;
    - chain3_a_qn ( u_sensor_if.u_sync_to_sensor.stage1\[0\] QN ) ( scan_lockup_3_0 D ) ;
    - scan_lockup_3_0_q ( scan_lockup_3_0 Q ) ( u_core.chain3_b SI ) ;
    - chain3_b_qn ( u_core.chain3_b QN ) ( scan_out_gate_3 A ) ;
    - scan_out_gate_3_y ( scan_out_gate_3 Y ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_core.chain4_a SI ) ;
    - chain4_a_qn ( u_core.chain4_a QN ) ( u_core.chain4_b SI ) ;
    - chain4_b_qn ( u_core.chain4_b QN ) ( scan_out_gate_4 A ) ;
    - scan_out_gate_4_y ( scan_out_gate_4 Y ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_core.chain5_a SI ) ;
    - chain5_a_qn ( u_core.chain5_a QN ) ( u_sensor_if.u_sync_to_control.stage1\[1\] SI ) ;
    - chain5_b_qn ( u_sensor_if.u_sync_to_control.stage1\[1\] QN ) ( scan_out_gate_5 A ) ;
    - scan_out_gate_5_y ( scan_out_gate_5 Y ) ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_core.chain6_a SI ) ;
    - chain6_a_qn ( u_core.chain6_a QN ) ( u_core.chain6_b SI ) ;
    - chain6_b_qn ( u_core.chain6_b QN ) ( scan_out_gate_6 A ) ;
    - scan_out_gate_6_y ( scan_out_gate_6 Y ) ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_core.chain7_a SI ) ;
    - chain7_a_qn ( u_core.chain7_a QN ) ( u_core.chain7_b SI ) ;
    - chain7_b_qn ( u_core.chain7_b QN ) ( scan_out_gate_7 A ) ;
    - scan_out_gate_7_y ( scan_out_gate_7 Y ) ( PIN scan_out[7] ) ;
END NETS
END DESIGN
