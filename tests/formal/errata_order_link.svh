// ============================================================================
// errata_order_link.svh
// Release 3.0 third link-history entry check, inside cqw_order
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
    logic [9:0] tracked_link;
    logic       read_tracked;
    logic [9:0] read_link;

    formal_any_slot u_tracked_slot (.value(tracked_slot));

    assign tracked_bank = tracked_slot[0];

    // Only the successor (bits 8:0) and its arm bit (19) are tracked. The
    // read data register shows the word from before a write in the same
    // cycle.
    always_ff @(posedge clk) begin
        if (state_enable[tracked_bank]) begin
            read_tracked <= (state_address[tracked_bank] == tracked_slot[8:1]);
            read_link    <= tracked_link;
            if (state_write[tracked_bank] & (state_address[tracked_bank] == tracked_slot[8:1])) begin
                tracked_link <= {state_write_data[19], state_write_data[8:0]};
            end
        end
    end

    always @* begin
        if (read_tracked) begin
            assume ({state_read[tracked_bank][19], state_read[tracked_bank][8:0]} == read_link);
        end
    end

    // ------------------------------------------------------------------------
    // A linked slot is not appended to an empty list
    // ------------------------------------------------------------------------

    // An append to an empty list writes the slot's own word with no
    // successor. Assume it never meets a live link, because the slot's
    // issue clears link_valid four cycles later and the counters close the
    // slot again only after its release and credit. ALLOW_LINKED_APPEND
    // drops the assumption, and that run must fail.
    logic tracked_linked;

    assign tracked_linked = link_valid[tracked_slot]
                          | (appended_valid & appended_link & (appended_tail == tracked_slot));

`ifndef ALLOW_LINKED_APPEND
    always @* begin
        if (started & enq_now & list_empty & (op2_slot == tracked_slot)) begin
            assume (!tracked_linked);
        end
    end
`endif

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

    // Newest entry of the tracked slot
    logic       newest_valid;
    logic [2:0] newest_age;
    logic [9:0] newest_link;

    always_comb begin
        newest_valid = 1'b1;
        newest_age   = link_age[0];
        newest_link  = {link_history_arm[0], link_history_next[0]};
        if (link_history_valid[0] & (link_history_slot[0] == tracked_slot)) begin
            newest_age  = link_age[0];
            newest_link = {link_history_arm[0], link_history_next[0]};
        end else if (link_history_valid[1] & (link_history_slot[1] == tracked_slot)) begin
            newest_age  = link_age[1];
            newest_link = {link_history_arm[1], link_history_next[1]};
        end else if (link_history_valid[2] & (link_history_slot[2] == tracked_slot)) begin
            newest_age  = link_age[2];
            newest_link = {link_history_arm[2], link_history_next[2]};
        end else begin
            newest_valid = 1'b0;
        end
    end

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
            assert (state_read[tracked_bank][19] == link_history_arm[1]);
        end
    end
`else
    always @* begin
        if (started & issue2_valid & link_early & (issue2_slot == tracked_slot)
            & !link_append_now & !match0 & !match1 & match2) begin
            assert (state_read[tracked_bank][8:0] == link_history_next[2]);
            assert (state_read[tracked_bank][19] == link_history_arm[2]);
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
    // Writes in flight
    // ------------------------------------------------------------------------

    logic append_link;

    always_ff @(posedge clk) begin
        if (enq_now) begin
            append_link <= ~list_empty;
        end
    end

    always @* begin
        if (started & append_pending & append_link) begin
            assert (link_history_valid[0]);
            assert (append_address == link_history_slot[0]);
            assert (append_word[8:0] == link_history_next[0]);
            assert (append_word[19] == link_history_arm[0]);
            assert (link_age[0] <= 3'd2);
        end
    end

    // A link append cancels a waiting promotion of its word, and no new one
    // starts while the slot is linked.
    for (genvar entry = 0; entry < PROMOTIONS; entry++) begin : gen_promote_check
        always @* begin
            if (started & promote_valid[entry] & (promote_slot[entry] == tracked_slot)) begin
                assert (!tracked_linked);
            end
        end
    end

    // The newest link of a linked slot is in the macro four cycles on
    always @* begin
        if (started & link_valid[tracked_slot] & newest_valid & (newest_age >= 3'd4)) begin
            assert (tracked_link == newest_link);
        end
    end
