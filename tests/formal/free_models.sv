// ============================================================================
// free_models.sv
// Free values and RAM macros for the proofs
// ============================================================================

// A fixed but unknown slot number, chosen once per run
module formal_any_slot (
    output logic [8:0] value
);

    (* anyconst *) logic [8:0] any_value;

    assign value = any_value;

endmodule

// Each read returns any value. The proofs constrain the tracked word
// themselves, so these models admit every behaviour of the real macros.

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wmask_in,
    input  logic [63:0] wdata_in
);

    (* anyseq *) logic [63:0] any_data;

    assign rdata_out = any_data;

endmodule

module fakeram7_256x34 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [33:0] wd_in,
    output logic [33:0] rd_out
);

    (* anyseq *) logic [33:0] any_data;

    assign rd_out = any_data;

endmodule

module fakeram7_256x32 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [31:0] wd_in,
    output logic [31:0] rd_out
);

    (* anyseq *) logic [31:0] any_data;

    assign rd_out = any_data;

endmodule

module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    (* anyseq *) logic [63:0] any_data;

    assign rd_out = any_data;

endmodule

// Clock gate passed through. Only the release proof has one, and no gated
// register is in the cone of its property.
module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    assign GCLK = CLK;

endmodule
