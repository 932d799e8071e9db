// ============================================================================
// cqw_sensor_pkg.sv
// Sensor readings driven by the testbench
// ============================================================================

package cqw_sensor_pkg;

    // The testbench assigns these while the simulation runs.
    logic [9:0] temperature = 10'd300;
    logic [7:0] droop       = 8'd0;

endpackage
