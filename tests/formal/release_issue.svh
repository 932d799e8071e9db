// ============================================================================
// release_issue.svh
// Issue spacing check, inside cqw_release
// ============================================================================

    logic started = 1'b0;
    logic issue_last;

    always_ff @(posedge clk) begin
        started    <= 1'b1;
`ifdef SPACING_THROUGH_RESET
        issue_last <= issue_valid;
`else
        issue_last <= reset_n & issue_valid;
`endif
    end

    always @* begin
        if (!started) begin
            assume (!reset_n);
        end
    end

    // No issue in the cycle after an issue, unless reset was asserted.
    // SPACING_THROUGH_RESET drops that exception, and that run must fail.
    always @* begin
        if (started) begin
            assert (!(issue_last & issue_valid));
        end
    end
