// ============================================================================
// asap7_sequential.v
// Zero-delay models of the kit's sequential cells
// ============================================================================

// The kit's models take their inputs through the timing checks' delayed
// copies, which stay undriven with the checks off, and Verilator does not
// run their tables. These follow the Liberty functions instead. An edge from
// or to an unknown clock leaves an unknown state unless the state already
// equals the next value, as the kit's tables do, so a four-state run does
// not hide an unknown clock enable. Names carry the LVT suffix and are
// copied for the other flavours when the models are built.

`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    wire next = ~(SE ? SI : D);

    always @(posedge CLK) begin
        QN <= (CLK === 1'b1 || QN === next) ? next : 1'bx;
    end
endmodule

module DFFHQNx1_ASAP7_75t_L (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK) begin
        QN <= (CLK === 1'b1 || QN === ~D) ? ~D : 1'bx;
    end
endmodule

module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (SETN === 1'b0) begin
            QN <= 1'b0;
        end else if (RESETN === 1'b0) begin
            QN <= 1'b1;
        end else if (RESETN !== 1'b1 || SETN !== 1'b1) begin
            QN <= 1'bx;
        end else begin
            QN <= (CLK === 1'b1 || QN === ~D) ? ~D : 1'bx;
        end
    end
endmodule

// Transparent while the clock is low
module DLLx1_ASAP7_75t_L (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always_latch begin
        if (CLK === 1'b0) begin
            Q = D;
        end else if (CLK !== 1'b1 && Q !== D) begin
            Q = 1'bx;
        end
    end
endmodule

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable_latch;

    always_latch begin
        if (CLK === 1'b0) begin
            enable_latch = ENA | SE;
        end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
            enable_latch = 1'bx;
        end
    end

    assign GCLK = CLK & enable_latch;
endmodule

// The two-drive clock gate, the same function (release 2.0's closure sizes
// the gates above late port registers to it).
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable_latch;

    always_latch begin
        if (CLK === 1'b0) begin
            enable_latch = ENA | SE;
        end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
            enable_latch = 1'bx;
        end
    end

    assign GCLK = CLK & enable_latch;
endmodule
