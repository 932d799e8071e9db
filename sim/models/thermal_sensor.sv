// ============================================================================
// thermal_sensor.sv
// Behavioural model of the thermal and droop sensor
// ============================================================================

module thermal_sensor (
    input  logic       clk,
    input  logic       enable,
    input  logic [5:0] trim,
    output logic [9:0] temperature,
    output logic [7:0] droop,
    output logic       valid
);

    logic [4:0] count;

    // One sample every 32 cycles while enabled
    always_ff @(posedge clk) begin
        if (!enable) begin
            count <= '0;
            valid <= 1'b0;
        end else begin
            count <= count + 5'd1;
            valid <= (count == 5'd31);
        end
    end

    // Trim is added so that a test can see its value
    always_ff @(posedge clk) begin
        if (enable && count == 5'd31) begin
            temperature <= cqw_sensor_pkg::temperature + {4'd0, trim};
            droop       <= cqw_sensor_pkg::droop;
        end
    end

endmodule
