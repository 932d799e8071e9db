// ============================================================================
// order_link.svh
// Third link-history entry check, inside cqw_order
// ============================================================================

    // ------------------------------------------------------------------------
    // Start from reset
    // ------------------------------------------------------------------------

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (!reset_n);
        end
    end

    // Issues are two cycles apart outside reset, as the release unit's own
    // proof shows. Both units take the same core reset stage input.
    logic issue_last;

    always_ff @(posedge clk) begin
        issue_last <= reset_n & issue_valid;
    end

    always @* begin
        if (started) begin
            assume (!(issue_last & issue_valid));
        end
    end

    // ------------------------------------------------------------------------
    // Tracked word of the message-state macros
    // ------------------------------------------------------------------------

    logic [8:0] tracked_slot;
    logic       tracked_bank;
    logic [8:0] tracked_next;
    logic       read_tracked;
    logic [8:0] read_next_word;

    formal_any_slot u_tracked_slot (.value(tracked_slot));

    assign tracked_bank = tracked_slot[0];

    // The read data register shows the word from before a write in the
    // same cycle.
    always_ff @(posedge clk) begin
        if (state_enable[tracked_bank]) begin
            read_tracked   <= (state_address[tracked_bank] == tracked_slot[8:1]);
            read_next_word <= tracked_next;
            if (state_write[tracked_bank] & (state_address[tracked_bank] == tracked_slot[8:1])) begin
                tracked_next <= state_write_data[8:0];
            end
        end
    end

    always @* begin
        if (read_tracked) begin
            assume (state_read[tracked_bank][8:0] == read_next_word);
        end
    end

    // ------------------------------------------------------------------------
    // Link history ages
    // ------------------------------------------------------------------------

    logic [2:0] link_age [3];
    logic       link_push;

    assign link_push = enq_now & ~list_empty;

    function automatic logic [2:0] age_step(input logic [2:0] age);
        return (age == 3'd7) ? 3'd7 : age + 3'd1;
    endfunction

    always_ff @(posedge clk) begin
        if (link_push) begin
            link_age[0] <= 3'd1;
            link_age[1] <= age_step(link_age[0]);
            link_age[2] <= age_step(link_age[1]);
        end else begin
            link_age[0] <= age_step(link_age[0]);
            link_age[1] <= age_step(link_age[1]);
            link_age[2] <= age_step(link_age[2]);
        end
    end

    logic match0;
    logic match1;
    logic match2;

    assign match0 = link_history_valid[0] & (link_history_slot[0] == issue2_slot);
    assign match1 = link_history_valid[1] & (link_history_slot[1] == issue2_slot);
    assign match2 = link_history_valid[2] & (link_history_slot[2] == issue2_slot);

    // ------------------------------------------------------------------------
    // A link found only in the third entry is also read from the macro
    // ------------------------------------------------------------------------

    // CHECK_SECOND_ENTRY asks the same of the second entry instead, which
    // is needed, so that run must fail.
`ifdef CHECK_SECOND_ENTRY
    always @* begin
        if (started & issue2_valid & link_early & (issue2_slot == tracked_slot)
            & !link_append_now & !match0 & match1) begin
            assert (state_read[tracked_bank][8:0] == link_history_next[1]);
        end
    end
`else
    always @* begin
        if (started & issue2_valid & link_early & (issue2_slot == tracked_slot)
            & !link_append_now & !match0 & !match1 & match2) begin
            assert (state_read[tracked_bank][8:0] == link_history_next[2]);
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Spacing of list operations and appends
    // ------------------------------------------------------------------------

    always @* begin
        if (started) begin
            assert (!(op0_valid & op1_valid));
            assert (!(op1_valid & op2_valid));
            assert (!link_history_valid[1] | link_history_valid[0]);
            assert (!link_history_valid[2] | link_history_valid[1]);
            assert (!link_history_valid[0] | (link_age[0] != 3'd0));
            assert (!link_history_valid[1] | (link_age[1] == 3'd7) | (link_age[1] >= link_age[0] + 3'd2));
            assert (!link_history_valid[2] | (link_age[2] == 3'd7) | (link_age[2] >= link_age[1] + 3'd2));
            assert (!link_history_valid[0] | !link_push | (link_age[0] >= 3'd2));
        end
    end

    // ------------------------------------------------------------------------
    // Link writes in flight
    // ------------------------------------------------------------------------

    always @* begin
        if (started & link_pending) begin
            assert (link_history_valid[0]);
            assert (link_pending_slot == link_history_slot[0]);
            assert (link_pending_next == link_history_next[0]);
            assert (link_age[0] <= 3'd2);
        end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : gen_link_write
        logic entry0;
        logic entry1;

        assign entry0 = link_history_valid[0] & ({state_address[bank], bank[0]} == link_history_slot[0])
                      & (state_write_data[8:0] == link_history_next[0])
                      & (link_age[0] >= 3'd2) & (link_age[0] <= 3'd3);
        assign entry1 = link_history_valid[1] & ({state_address[bank], bank[0]} == link_history_slot[1])
                      & (state_write_data[8:0] == link_history_next[1])
                      & (link_age[1] >= 3'd2) & (link_age[1] <= 3'd3);

        always @* begin
            if (started & state_enable[bank] & state_write[bank]) begin
                assert (entry0 | entry1);
            end
        end
    end

    // The newest entry of the tracked slot is in the macro four cycles on
    always @* begin
        if (started) begin
            if (link_history_valid[0] & (link_history_slot[0] == tracked_slot)) begin
                if (link_age[0] >= 3'd4) begin
                    assert (tracked_next == link_history_next[0]);
                end
            end else if (link_history_valid[1] & (link_history_slot[1] == tracked_slot)) begin
                if (link_age[1] >= 3'd4) begin
                    assert (tracked_next == link_history_next[1]);
                end
            end else if (link_history_valid[2] & (link_history_slot[2] == tracked_slot)) begin
                if (link_age[2] >= 3'd4) begin
                    assert (tracked_next == link_history_next[2]);
                end
            end
        end
    end
