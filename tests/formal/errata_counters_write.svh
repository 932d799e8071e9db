// ============================================================================
// errata_counters_write.svh
// Release 3.0 lane check for count_write, inside cqw_counters
// ============================================================================

`ifndef MUTANT_COUNT_WRITE
`define MUTANT_COUNT_WRITE 1'b1
`endif

// MUTANT_SWEEP_WRITE=1'b0 drops the sweep's writes from the mutant's copy,
// which must fail within the sweep.
`ifndef MUTANT_SWEEP_WRITE
`define MUTANT_SWEEP_WRITE 1'b1
`endif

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

    // ------------------------------------------------------------------------
    // Tracked lane of the acknowledge file, original and mutant
    // ------------------------------------------------------------------------

    logic [8:0] tracked_slot;

    formal_any_slot u_tracked_slot (.value(tracked_slot));

    logic        mutant_write_enable;
    logic        tracked_write;
    logic [15:0] tracked_mask;
    logic [15:0] tracked_data;
    logic [15:0] lane_rtl;
    logic [15:0] lane_mutant;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            mutant_write_enable <= 1'b0;
        end else begin
            mutant_write_enable <= (sweep_valid & `MUTANT_SWEEP_WRITE) | (count2_valid & `MUTANT_COUNT_WRITE);
        end
    end

    assign tracked_write = (count_write_address == tracked_slot[8:2]);
    assign tracked_mask  = count_write_mask[16*tracked_slot[1:0] +: 16];
    assign tracked_data  = count_write_data[16*tracked_slot[1:0] +: 16];

    always_ff @(posedge clk) begin
        if (count_write_enable & tracked_write) begin
            lane_rtl <= (lane_rtl & ~tracked_mask) | (tracked_data & tracked_mask);
        end
        if (mutant_write_enable & tracked_write) begin
            lane_mutant <= (lane_mutant & ~tracked_mask) | (tracked_data & tracked_mask);
        end
    end

    always @* begin
        if (!started) begin
            assume (lane_mutant == lane_rtl);
            assume (mutant_write_enable == count_write_enable);
        end
    end

    // A read returns the lane as it was before a write in the same cycle
    logic        read_tracked;
    logic [15:0] read_lane;

    always_ff @(posedge clk) begin
        if (count0_valid) begin
            read_tracked <= (count0_slot[8:2] == tracked_slot[8:2]);
            read_lane    <= lane_rtl;
        end
    end

    always @* begin
        if (read_tracked) begin
            assume (count_read[16*tracked_slot[1:0] +: 16] == read_lane);
        end
    end

    // ------------------------------------------------------------------------
    // The mutant's file never differs from the original's
    // ------------------------------------------------------------------------

    always @* begin
        assert (lane_mutant == lane_rtl);
    end

    // ------------------------------------------------------------------------
    // Initialization sweep
    // ------------------------------------------------------------------------

    always @* begin
        if (started & sweep_valid) begin
            assert (slot_busy == '0);
            assert (!cpl_ready_reg & !close_valid);
            assert (!wait_valid[0] & !wait_valid[1]);
            assert (!crd_valid_reg & (group_valid == '0));
            assert (!sent_valid[0] & !sent_valid[1]);
            assert (!count0_valid | (count0_kind == OP_RSP));
            assert (!count1_valid | ((count1_kind == OP_RSP) & (count1_state == STATE_IDLE)));
            assert (!count2_valid | ((count2_kind == OP_RSP) & (count2_state == STATE_IDLE)));
            assert (!count3_valid | !count3_change);
            assert (!count4_valid | !count4_change);
        end
    end

    // ------------------------------------------------------------------------
    // Values in flight agree with the file
    // ------------------------------------------------------------------------

    logic       count3_wrote;
    logic       count3_dropped;
    logic       count4_dropped;
    logic       count5_valid;
    logic       count5_dropped;
    logic [8:0] count5_slot;

    // An op in count2 during the sweep loses its write to the sweep
    always_ff @(posedge clk) begin
        count3_wrote   <= count_write & ~sweep_valid;
        count3_dropped <= sweep_valid;
        count4_dropped <= count3_dropped;
        count5_dropped <= count4_dropped;
        count5_valid   <= reset_n & count4_valid;
        count5_slot    <= count4_slot;
    end

    always @* begin
        if (started) begin
            if (count3_valid & (count3_slot == tracked_slot) & !count3_dropped & !count3_wrote) begin
                assert (lane_rtl == count3_value);
            end
            if (count4_valid & (count4_slot == tracked_slot) & !count4_dropped) begin
                assert (lane_rtl == count4_value);
            end
            if (count5_valid & (count5_slot == tracked_slot) & !count5_dropped
                & !(count4_valid & (count4_slot == tracked_slot))) begin
                assert (lane_rtl == count5_value);
            end
        end
    end
