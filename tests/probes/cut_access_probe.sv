// ============================================================================
// cut_access_probe.sv
// Core request trace around each control reset
// ============================================================================

`timescale 1ns / 1ps

module cut_access_probe;

    localparam int BEFORE = 4;
    localparam int AFTER  = 40;

    // ========================================================================
    // Samples
    // ========================================================================

    // Each row holds the values during the core cycle that ends at the edge
    // that samples it. A few rows are kept ahead of the reset, so its
    // window opens before the request falls.
    typedef struct {
        longint unsigned cycle;
        logic            ctl_rst_n;
        logic            creq_valid;
        logic            creq_write;
        logic [11:0]     creq_addr;
        logic [31:0]     creq_wdata;
        logic            crsp_valid;
        logic [31:0]     crsp_rdata;
        logic            crsp_error;
        logic [2:0]      step;
        logic            core_active;
        logic            finish;
        logic            control_active;
        logic            write_done;
        logic            read_done;
    } probe_row;

    probe_row        history [$];
    bit              open_window = 0;
    longint unsigned window_end  = 0;

    // Cycles of the window's events, for its summary
    longint unsigned fell;
    longint unsigned request_low;
    bit              cut_running;
    longint unsigned cut_finish;
    longint unsigned next_request;
    int              next_finishes;
    longint unsigned next_response;
    logic [31:0]     next_rdata;

    function automatic void print_row(probe_row row);
        $display("PROBE %0d %b %b %b %0d %b %b %b %b %b %b %03h %08h %08h %b%s", row.cycle, row.ctl_rst_n,
                 row.creq_valid, row.crsp_valid, row.step, row.core_active, row.finish, row.control_active,
                 row.write_done, row.read_done, row.creq_write, row.creq_addr, row.creq_wdata, row.crsp_rdata,
                 row.crsp_error,
                 row.creq_valid === 1'b1 && row.crsp_valid === 1'b1 ? "  <- response taken by the request" : "");
    endfunction

    // ========================================================================
    // Windows
    // ========================================================================

    always @(posedge cqw_tb.clk) begin
        probe_row row;
        row.cycle          = cqw_tb_pkg::cycle;
        row.ctl_rst_n      = cqw_tb.ctl_rst_n;
        row.creq_valid     = cqw_tb.dut.u_regs.creq_valid;
        row.creq_write     = cqw_tb.dut.u_regs.creq_write;
        row.creq_addr      = cqw_tb.dut.u_regs.creq_addr;
        row.creq_wdata     = cqw_tb.dut.u_regs.creq_wdata;
        row.crsp_valid     = cqw_tb.dut.u_regs.crsp_valid;
        row.crsp_rdata     = cqw_tb.dut.u_regs.crsp_rdata;
        row.crsp_error     = cqw_tb.dut.u_regs.crsp_error;
        row.step           = cqw_tb.dut.u_regs.step;
        row.core_active    = cqw_tb.dut.u_regs.access_active;
        row.finish         = cqw_tb.dut.u_regs.finish;
        row.control_active = cqw_tb.dut.u_control.access_active;
        row.write_done     = cqw_tb.dut.u_control.write_done;
        row.read_done      = cqw_tb.dut.u_control.read_done;

        // A fall of ctl_rst_n opens a window, the reset at start-up none
        if (!open_window && row.ctl_rst_n === 1'b0 && history.size() > 0 && history[$].ctl_rst_n === 1'b1) begin
            open_window   = 1;
            window_end    = 0;
            fell          = row.cycle;
            request_low   = 0;
            cut_running   = 0;
            cut_finish    = 0;
            next_request  = 0;
            next_finishes = 0;
            next_response = 0;
            $display("PROBE cycle ctl_rst_n creq_valid crsp_valid step core_active finish control_active write_done read_done write addr wdata rdata error");
            foreach (history[i]) begin
                print_row(history[i]);
            end
        end

        if (open_window) begin
            print_row(row);
            if (request_low == 0 && row.creq_valid === 1'b0) begin
                request_low = row.cycle;
                cut_running = row.core_active === 1'b1;
            end else if (request_low != 0 && next_request == 0 && row.creq_valid === 1'b1) begin
                next_request = row.cycle;
            end

            // The first finish after the request falls ends the cut access,
            // if one was running, and later finishes perform the next access.
            if (request_low != 0 && row.finish === 1'b1) begin
                if (cut_running && cut_finish == 0) begin
                    cut_finish = row.cycle;
                end else if (next_request != 0 && next_response == 0 && row.creq_valid === 1'b1) begin
                    next_finishes++;
                end
            end
            if (next_request != 0 && next_response == 0 && row.creq_valid === 1'b1 && row.crsp_valid === 1'b1) begin
                next_response = row.cycle;
                next_rdata    = row.crsp_rdata;
            end
            if (window_end == 0 && row.ctl_rst_n === 1'b1) begin
                window_end = row.cycle + AFTER;
            end
            if (window_end != 0 && row.cycle >= window_end) begin
                open_window = 0;
                if (cut_running) begin
                    $display("PROBE reset fell in cycle %0d, request low from cycle %0d, cut access finished in cycle %0d, next request from cycle %0d",
                             fell, request_low, cut_finish, next_request);
                end else begin
                    $display("PROBE reset fell in cycle %0d, request low from cycle %0d with no access running, next request from cycle %0d",
                             fell, request_low, next_request);
                end
                $display("PROBE next access: %0d finishes, response taken in cycle %0d with rdata %08h, %s", next_finishes,
                         next_response, next_rdata,
                         next_finishes == 0 ? "raised by the cut access" : "raised by its own access");
            end
        end

        history.push_back(row);
        if (history.size() > BEFORE) begin
            void'(history.pop_front());
        end
    end

endmodule

bind cqw_tb cut_access_probe probe ();
