/* ============================================================================
 * thermal_sensor_ff.lib
 * Timing model of the thermal and droop sensor
 * ============================================================================ */

library (thermal_sensor_ff) {
    technology (cmos) ;
    delay_model : table_lookup ;
    revision : 1.0 ;
    comment : "Arcs from the analog team's figures, equal at every corner" ;

    /* ========================================================================
     * Units and conditions
     * ======================================================================== */

    time_unit               : "1ns" ;
    voltage_unit            : "1V" ;
    current_unit            : "1uA" ;
    leakage_power_unit      : "1uW" ;
    pulling_resistance_unit : "1kohm" ;
    capacitive_load_unit (1, pf) ;

    nom_process     : 1 ;
    nom_temperature : 0 ;
    nom_voltage     : 0.77 ;

    voltage_map (VDD_SENSOR, 0.77) ;
    voltage_map (VSS, 0.0) ;

    operating_conditions (PVT_0P77V_0C) {
        process     : 1 ;
        temperature : 0 ;
        voltage     : 0.77 ;
        tree_type   : balanced_tree ;
    }
    default_operating_conditions : PVT_0P77V_0C ;

    default_max_transition  : 0.320 ;
    default_fanout_load     : 1 ;
    default_input_pin_cap   : 0.0 ;
    default_output_pin_cap  : 0.0 ;
    default_inout_pin_cap   : 0.0 ;
    default_cell_leakage_power : 0.0 ;

    slew_derate_from_library      : 1.0 ;
    slew_lower_threshold_pct_rise : 20.0 ;
    slew_upper_threshold_pct_rise : 80.0 ;
    slew_lower_threshold_pct_fall : 20.0 ;
    slew_upper_threshold_pct_fall : 80.0 ;
    input_threshold_pct_rise      : 50.0 ;
    input_threshold_pct_fall      : 50.0 ;
    output_threshold_pct_rise     : 50.0 ;
    output_threshold_pct_fall     : 50.0 ;

    /* ========================================================================
     * Templates and bus types
     * ======================================================================== */

    lu_table_template (thermal_sensor_delay_template) {
        variable_1 : input_net_transition ;
        variable_2 : total_output_net_capacitance ;
        index_1 ("1000, 1001") ;
        index_2 ("1000, 1001") ;
    }
    lu_table_template (thermal_sensor_slew_template) {
        variable_1 : total_output_net_capacitance ;
        index_1 ("1000, 1001") ;
    }
    lu_table_template (thermal_sensor_constraint_template) {
        variable_1 : related_pin_transition ;
        variable_2 : constrained_pin_transition ;
        index_1 ("1000, 1001") ;
        index_2 ("1000, 1001") ;
    }

    type (thermal_sensor_trim) {
        base_type : array ;
        data_type : bit ;
        bit_width : 6 ;
        bit_from  : 5 ;
        bit_to    : 0 ;
        downto    : true ;
    }
    type (thermal_sensor_temperature) {
        base_type : array ;
        data_type : bit ;
        bit_width : 10 ;
        bit_from  : 9 ;
        bit_to    : 0 ;
        downto    : true ;
    }
    type (thermal_sensor_droop) {
        base_type : array ;
        data_type : bit ;
        bit_width : 8 ;
        bit_from  : 7 ;
        bit_to    : 0 ;
        downto    : true ;
    }

    /* ========================================================================
     * Sensor
     * ======================================================================== */

    cell (thermal_sensor) {
        area : 144.0 ;
        is_macro_cell : true ;
        interface_timing : true ;

        /* Leakage is kept negligible, because the power analysis adds the
         * sensor's 1.5 mW to each instance */
        cell_leakage_power : 0.001 ;
        leakage_power () {
            related_pg_pin : VDD_SENSOR ;
            value : 0.001 ;
        }

        pg_pin (VDD_SENSOR) {
            voltage_name : VDD_SENSOR ;
            pg_type : primary_power ;
        }
        pg_pin (VSS) {
            voltage_name : VSS ;
            pg_type : primary_ground ;
        }

        pin (clk) {
            direction : input ;
            clock : true ;
            capacitance : 0.004 ;
        related_power_pin : VDD_SENSOR ;
        related_ground_pin : VSS ;
        }

        pin (enable) {
            direction : input ;
            capacitance : 0.002 ;
        related_power_pin : VDD_SENSOR ;
        related_ground_pin : VSS ;
        timing() {
            related_pin : "clk" ;
            timing_type : setup_rising ;
            rise_constraint (thermal_sensor_constraint_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.005, 0.200") ;
                values ("0.150, 0.150", "0.150, 0.150") ;
            }
            fall_constraint (thermal_sensor_constraint_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.005, 0.200") ;
                values ("0.150, 0.150", "0.150, 0.150") ;
            }
        }
        timing() {
            related_pin : "clk" ;
            timing_type : hold_rising ;
            rise_constraint (thermal_sensor_constraint_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.005, 0.200") ;
                values ("0.050, 0.050", "0.050, 0.050") ;
            }
            fall_constraint (thermal_sensor_constraint_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.005, 0.200") ;
                values ("0.050, 0.050", "0.050, 0.050") ;
            }
        }
        }

        bus (trim) {
            bus_type : thermal_sensor_trim ;
            direction : input ;
            capacitance : 0.002 ;
        related_power_pin : VDD_SENSOR ;
        related_ground_pin : VSS ;
        timing() {
            related_pin : "clk" ;
            timing_type : setup_rising ;
            rise_constraint (thermal_sensor_constraint_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.005, 0.200") ;
                values ("0.150, 0.150", "0.150, 0.150") ;
            }
            fall_constraint (thermal_sensor_constraint_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.005, 0.200") ;
                values ("0.150, 0.150", "0.150, 0.150") ;
            }
        }
        timing() {
            related_pin : "clk" ;
            timing_type : hold_rising ;
            rise_constraint (thermal_sensor_constraint_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.005, 0.200") ;
                values ("0.050, 0.050", "0.050, 0.050") ;
            }
            fall_constraint (thermal_sensor_constraint_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.005, 0.200") ;
                values ("0.050, 0.050", "0.050, 0.050") ;
            }
        }
        }

        bus (temperature) {
            bus_type : thermal_sensor_temperature ;
            direction : output ;
            max_capacitance : 0.100 ;
        related_power_pin : VDD_SENSOR ;
        related_ground_pin : VSS ;
        timing() {
            related_pin : "clk" ;
            timing_type : rising_edge ;
            timing_sense : non_unate ;
            cell_rise (thermal_sensor_delay_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.001, 0.100") ;
                values ("0.400, 0.400", "0.400, 0.400") ;
            }
            cell_fall (thermal_sensor_delay_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.001, 0.100") ;
                values ("0.400, 0.400", "0.400, 0.400") ;
            }
            rise_transition (thermal_sensor_slew_template) {
                index_1 ("0.001, 0.100") ;
                values ("0.010, 0.120") ;
            }
            fall_transition (thermal_sensor_slew_template) {
                index_1 ("0.001, 0.100") ;
                values ("0.010, 0.120") ;
            }
        }
        }

        bus (droop) {
            bus_type : thermal_sensor_droop ;
            direction : output ;
            max_capacitance : 0.100 ;
        related_power_pin : VDD_SENSOR ;
        related_ground_pin : VSS ;
        timing() {
            related_pin : "clk" ;
            timing_type : rising_edge ;
            timing_sense : non_unate ;
            cell_rise (thermal_sensor_delay_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.001, 0.100") ;
                values ("0.400, 0.400", "0.400, 0.400") ;
            }
            cell_fall (thermal_sensor_delay_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.001, 0.100") ;
                values ("0.400, 0.400", "0.400, 0.400") ;
            }
            rise_transition (thermal_sensor_slew_template) {
                index_1 ("0.001, 0.100") ;
                values ("0.010, 0.120") ;
            }
            fall_transition (thermal_sensor_slew_template) {
                index_1 ("0.001, 0.100") ;
                values ("0.010, 0.120") ;
            }
        }
        }

        pin (valid) {
            direction : output ;
            max_capacitance : 0.100 ;
        related_power_pin : VDD_SENSOR ;
        related_ground_pin : VSS ;
        timing() {
            related_pin : "clk" ;
            timing_type : rising_edge ;
            timing_sense : non_unate ;
            cell_rise (thermal_sensor_delay_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.001, 0.100") ;
                values ("0.400, 0.400", "0.400, 0.400") ;
            }
            cell_fall (thermal_sensor_delay_template) {
                index_1 ("0.005, 0.200") ;
                index_2 ("0.001, 0.100") ;
                values ("0.400, 0.400", "0.400, 0.400") ;
            }
            rise_transition (thermal_sensor_slew_template) {
                index_1 ("0.001, 0.100") ;
                values ("0.010, 0.120") ;
            }
            fall_transition (thermal_sensor_slew_template) {
                index_1 ("0.001, 0.100") ;
                values ("0.010, 0.120") ;
            }
        }
        }
    }
}
