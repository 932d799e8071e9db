--- a/tb/cqw_tb.sv
+++ b/tb/cqw_tb.sv
@@ -81,7 +81,13 @@
     // Design and models
     // ========================================================================
 
+    // A bench build at another queue count passes it to the design. The
+    // default build leaves the design's own value, which netlists keep.
+`ifdef CQW_TB_NUM_QUEUES
+    cqw_top #(.NUM_QUEUES(`CQW_TB_NUM_QUEUES)) dut (
+`else
     cqw_top dut (
+`endif
         .clk            (clk),
         .rst_n          (rst_n),
         .ctl_clk        (ctl_clk),
@@ -323,6 +329,28 @@
         end
     end
 
+    // ========================================================================
+    // Payload rate
+    // ========================================================================
+
+    always @(posedge clk) begin
+        if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
+            w_beats_taken++;
+        end
+        if (rate_watch && rst_n === 1'b1) begin
+            if (pay_valid === 1'b1 && pay_ready !== 1'b1) begin
+                pay_refused_cycles.push_back(cycle);
+            end
+            if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
+                if (w_first_cycle == 0) begin
+                    w_first_cycle = cycle;
+                end
+            end else begin
+                w_idle_cycles.push_back(cycle);
+            end
+        end
+    end
+
     // ========================================================================
     // Run selection
     // ========================================================================
--- a/tb/cqw_tb_pkg.sv
+++ b/tb/cqw_tb_pkg.sv
@@ -14,6 +14,14 @@
     localparam int SLOTS      = 512;
     localparam int MAX_QUEUES = 512;
 
+    // Queue count that the bench build gives the design, 0 where the
+    // design keeps its own
+`ifdef CQW_TB_NUM_QUEUES
+    localparam int BUILD_QUEUES = `CQW_TB_NUM_QUEUES;
+`else
+    localparam int BUILD_QUEUES = 0;
+`endif
+
     localparam logic [11:0] REG_ID          = 12'h000;
     localparam logic [11:0] REG_PARAM       = 12'h004;
     localparam logic [11:0] REG_STATUS      = 12'h008;
@@ -116,6 +124,18 @@
     longint unsigned last_cpl_cycle    = 0;
     longint unsigned last_credit_cycle = 0;
 
+    // The slot on crd_slot and the edge from which crd_valid has offered it
+    int              credit_offer_slot  = -1;
+    longint unsigned credit_offer_cycle = 0;
+
+    // Edges at which a payload beat was offered and not taken, and at
+    // which W carried no beat, kept while rate_watch is set
+    bit              rate_watch = 0;
+    longint unsigned w_beats_taken = 0;
+    longint unsigned pay_refused_cycles [$];
+    longint unsigned w_idle_cycles [$];
+    longint unsigned w_first_cycle = 0;
+
     // ========================================================================
     // Trace of the control port
     // ========================================================================
@@ -234,6 +254,7 @@
         bit          performed;
         bit          responded;
         int          beats_accepted;
+        longint unsigned first_beat_cycle;
     endclass
 
     class message;
@@ -797,7 +818,8 @@
             if (write.judged) begin
                 return;
             end
-            write.judged = 1;
+            write.judged           = 1;
+            write.first_beat_cycle = cycle;
             if (write.msg == null || slot_state[write.slot] != SLOT_OPEN) begin
                 write.discard = 1;
             end
--- a/tb/cqw_tb_tests.sv
+++ b/tb/cqw_tb_tests.sv
@@ -524,6 +524,8 @@
         reg_read(REG_PARAM, value);
         if (value[9:0] < 10'd128 || value[9:0] > 10'd512 || value[31:10] !== '0) begin
             model::fail($sformatf("PARAM reads %08h", value));
+        end else if (BUILD_QUEUES != 0 && value !== 32'(BUILD_QUEUES)) begin
+            model::fail($sformatf("PARAM reads %08h, the bench was built for %0d queues", value, BUILD_QUEUES));
         end else begin
             num_queues = int'(value[9:0]);
         end
@@ -1121,6 +1123,376 @@
         check_error_counters();
     endtask
 
+    // ========================================================================
+    // Slots whose credit waits
+    // ========================================================================
+
+    // +case=N beside +part runs case N of the part alone
+    int part_case = 0;
+
+    function automatic bit case_chosen(int number);
+        return part_case == 0 || part_case == number;
+    endfunction
+
+    task automatic expect_slot_status(int slot, logic [31:0] expected, logic [31:0] mask, string when);
+        logic [31:0] value;
+        reg_write(REG_S_SELECT, slot);
+        reg_read(REG_S_STATUS, value);
+        if ((value & mask) !== (expected & mask)) begin
+            model::fail($sformatf("S_STATUS of slot %0d reads %08h %s, expected %08h (mask %08h)",
+                                  slot, value, when, expected, mask));
+        end
+    endtask
+
+    // Release writes answered
+    task automatic wait_release_answered(message msg);
+        int count = 0;
+        wait_until_released(msg, 2000);
+        while ((slot_release_responses[msg.slot] < slot_release_writes[msg.slot]
+                || (release_event_open && release_last == msg)) && count < 2000) begin
+            @(core_edge);
+            count++;
+        end
+        if (slot_release_responses[msg.slot] < slot_release_writes[msg.slot]) begin
+            model::fail($sformatf("release writes of slot %0d not answered within 2000 cycles", msg.slot));
+        end
+    endtask
+
+    // Edge from which crd_valid offers the slot. The offer is read a tenth
+    // of a cycle after each edge, once the transport model has moved.
+    task automatic wait_credit_offer(input int slot, output longint unsigned offered);
+        int count = 0;
+        #(period_ns * 0.1);
+        while (credit_offer_slot != slot && count < 2000) begin
+            @(core_edge);
+            #(period_ns * 0.1);
+            count++;
+        end
+        if (credit_offer_slot != slot) begin
+            model::fail($sformatf("crd_valid did not offer slot %0d within 2000 cycles", slot));
+        end
+        offered = credit_offer_cycle;
+    endtask
+
+    // One message on the slot with crd_ready held low. Delay cycles after
+    // its last release response, or after crd_valid first offers the slot
+    // where from_offer is set, a payload write of stray_beats is sent to
+    // the slot, or with cpl_queue 0 or above a completion for that queue
+    // with cpl_arm 1. Both are discarded, as code 1 and code 2, while the
+    // credit waits. The slot is then credited once and counts its next
+    // message from zero.
+    task automatic credit_wait_case(int slot, int queue, int writes, bit arm, bit from_offer, int delay,
+                                    int stray_beats, int cpl_queue, int hold);
+        message          msg;
+        message          next;
+        pay_write        stray;
+        longint unsigned offered = 0;
+        longint unsigned judged;
+        string           kind = cpl_queue < 0 ? "payload write" : "completion";
+
+        clear_error_registers();
+        crd_stall_until = NEVER;
+        get_given_slot(slot);
+        msg = model::new_message(slot, queue, arm);
+        for (int i = 0; i < writes; i++) begin
+            void'(model::add_write(msg, model::rand_range(1, 3), 0));
+        end
+        model::send_message(msg);
+        wait_release_answered(msg);
+        if (from_offer) begin
+            wait_credit_offer(slot, offered);
+            if (delay >= 40) begin
+                expect_slot_status(slot, 32'h3, 32'h3, "while its credit waits");
+            end
+            while (cycle < offered + longint'(delay)) begin
+                @(core_edge);
+            end
+        end else begin
+            wait_cycles(delay);
+        end
+
+        if (cpl_queue < 0) begin
+            stray = model::stray_write(slot, stray_beats);
+            model::send_write(stray);
+            wait_transport_idle(2000);
+            judged = stray.first_beat_cycle;
+        end else begin
+            model::send_raw_completion(slot, cpl_queue, 1);
+            wait_transport_idle(2000);
+            judged = last_cpl_cycle;
+        end
+        wait_cycles(hold);
+        if (!from_offer) begin
+            wait_credit_offer(slot, offered);
+        end
+        model::note($sformatf("slot %0d: %s taken at cycle %0d, credit offered from cycle %0d", slot, kind, judged, offered));
+
+        if (msg.credited) begin
+            model::fail($sformatf("slot %0d credited while crd_ready was held low", slot));
+        end
+        expect_slot_status(slot, 32'h3, 32'h3, "while its credit waits");
+        check_error_counters();
+        check_error_log();
+        if (cpl_queue >= 0) begin
+            check_queue(cpl_queue);
+        end
+
+        // One credit, then the next message of the slot as usual. A slot
+        // that was never credited cannot be taken again.
+        crd_stall_until = 0;
+        wait_until_credited(msg, 2000);
+        if (!msg.credited) begin
+            return;
+        end
+        wait_cycles(30);
+        expect_slot_status(slot, 32'h0, 32'hFFFF_0003, "after its credit");
+        get_given_slot(slot);
+        next = model::new_message(slot, queue, 0);
+        void'(model::add_write(next, 1, 0));
+        model::claim_slot(next);
+        model::send_write(next.writes[0]);
+        wait_until_responded(next, 1, 2000);
+        expect_slot_status(slot, 32'h0001_0000, 32'hFFFF_0003, "after one payload write");
+        model::send_completion(next, 0);
+        wait_until_credited(next, 2000);
+        check_error_counters();
+    endtask
+
+    // Several released slots wait while crd_ready is low, one of them on
+    // crd_slot. A payload write to that one, a payload write to one behind
+    // it and a completion for a third are all discarded.
+    task automatic credit_wait_several(int slots [$], int queue, int cpl_queue);
+        message          msgs [$];
+        message          next;
+        longint unsigned offered;
+        int              order [$];
+        int              shown = -1;
+
+        clear_error_registers();
+        crd_stall_until = NEVER;
+        foreach (slots[i]) begin
+            message msg;
+            get_given_slot(slots[i]);
+            msg = model::new_message(slots[i], queue, 0);
+            void'(model::add_write(msg, 1, 0));
+            model::send_message(msg);
+            msgs.push_back(msg);
+        end
+        foreach (msgs[i]) begin
+            wait_release_answered(msgs[i]);
+        end
+        wait_cycles(10);
+        foreach (slots[i]) begin
+            if (credit_offer_slot == slots[i]) begin
+                shown = i;
+            end
+        end
+        if (shown < 0) begin
+            model::fail($sformatf("crd_valid offers slot %0d, none of the released slots", credit_offer_slot));
+            shown = 0;
+        end
+        offered = credit_offer_cycle;
+        order.push_back(shown);
+        foreach (slots[i]) begin
+            if (i != shown) begin
+                order.push_back(i);
+            end
+        end
+
+        model::send_write(model::stray_write(slots[order[0]], 2));
+        wait_transport_idle(2000);
+        wait_cycles(10);
+        model::send_write(model::stray_write(slots[order[1]], 1));
+        wait_transport_idle(2000);
+        wait_cycles(10);
+        model::send_raw_completion(slots[order[2]], cpl_queue, 1);
+        wait_transport_idle(2000);
+        wait_cycles(20);
+        model::note($sformatf("slots %0d, %0d and %0d released, slot %0d offered from cycle %0d",
+                              slots[0], slots[1], slots[2], slots[shown], offered));
+
+        foreach (slots[i]) begin
+            expect_slot_status(slots[i], 32'h3, 32'h3, "while its credit waits");
+        end
+        check_error_counters();
+        check_error_log();
+        check_queue(cpl_queue);
+
+        crd_stall_until = 0;
+        foreach (msgs[i]) begin
+            wait_until_credited(msgs[i], 2000);
+            if (!msgs[i].credited) begin
+                return;
+            end
+        end
+        wait_cycles(30);
+        foreach (slots[i]) begin
+            expect_slot_status(slots[i], 32'h0, 32'hFFFF_0003, "after its credit");
+            get_given_slot(slots[i]);
+            next = model::new_message(slots[i], queue, 0);
+            void'(model::add_write(next, 1, 0));
+            model::send_message(next);
+            wait_until_credited(next, 2000);
+        end
+        check_error_counters();
+    endtask
+
+    // ========================================================================
+    // Uncorrectable errors in the stored queue field
+    // ========================================================================
+
+    // A queue that a case must leave as it was: as the bench set it up, or
+    // with the reset context where it was never written
+    task automatic check_other_queue(int queue);
+        logic [31:0] status;
+        logic [31:0] index;
+        if (queues[queue].configured) begin
+            check_queue(queue);
+        end else begin
+            read_queue(queue, status, index);
+            if (status !== 32'd0 || index !== 32'd0) begin
+                model::fail($sformatf("queue %0d, never set up, reads status %08h and index %0d", queue, status, index));
+            end
+            reg_expect(REG_Q_BASE_LO, 0, 32'hFFFF_FFFF);
+            reg_expect(REG_Q_BASE_HI, 0, 32'hFFFF_FFFF);
+            reg_expect(REG_Q_SIZE, 0, 32'hFFFF_FFFF);
+        end
+    endtask
+
+    // Two bits flipped at position and position + 1 of the queue, arm and
+    // closed field of one completion. The completion goes to its own queue
+    // at that queue's index, the next one follows, and the queues whose
+    // numbers the flips can form keep their context and flags.
+    task automatic field_error_case(int queue, int position, int writes, bit arm);
+        message      first;
+        message      second;
+        message      after;
+        logic [31:0] value;
+        logic [1:0]  resp;
+        int          partners [$];
+        int          bit_index = position - 576;
+
+        for (int flips = 1; flips <= 3; flips++) begin
+            int partner = queue ^ (flips << bit_index);
+            if (partner < num_queues) begin
+                partners.push_back(partner);
+            end
+        end
+        setup_queue(queue, ring_base(queue, 1), 3, 16'(model::rand32()), 1, 0);
+        clear_error_registers();
+
+        reg_write(REG_ECC_INJECT, 32'h2_0000 | 32'(position));
+        send_plain(queue, writes, arm, first);
+        wait_until_credited(first, 3000);
+        reg_expect(REG_ECC_INJECT, 0, 32'h0003_0000);
+        ecc_uncorrected_expect++;
+        reg_read(REG_ECC_LOG, value);
+        if ((value & 32'h8001_01FF) !== (32'h8001_0000 | 32'(first.slot))) begin
+            model::fail($sformatf("ECC_LOG reads %08h after a double error in the queue field of slot %0d", value, first.slot));
+        end
+        wait_cycles(80);
+        send_plain(queue, 1, 0, second);
+        wait_until_credited(second, 3000);
+        check_error_counters();
+        check_queue(queue);
+        foreach (partners[i]) begin
+            check_other_queue(partners[i]);
+        end
+
+        // New context on the emptied queue
+        write_context(queue, ring_base(queue, 2), 4, 16'(model::rand32()), resp);
+        if (resp !== RESP_OKAY) begin
+            model::fail($sformatf("context write of queue %0d after an uncorrectable queue field returned %0d", queue, resp));
+        end
+        send_plain(queue, 1, 1, after);
+        wait_until_credited(after, 3000);
+        check_queue(queue);
+        model::note($sformatf("queue %0d: double error at %0d on slot %0d, entries %0d and %0d, other queues checked: %p",
+                              queue, position, first.slot, first.index, second.index, partners));
+    endtask
+
+    // Each case on queues of its own, so that a slot or queue left blocked
+    // by one case does not hold up the next. Cases 4 to 8 and 12 to 13 step
+    // the first beat or the completion across the edge at which crd_valid
+    // rises.
+    task automatic credit_wait_cases();
+        int several [$] = '{301, 302, 130};
+        model::note("payload writes and completions for slots whose credit waits");
+        for (int queue = 11; queue <= 24; queue++) begin
+            setup_queue(queue, ring_base(queue, 0), 4, 16'(model::rand32()), 1, 0);
+        end
+        for (int queue = 30; queue <= 34; queue++) begin
+            setup_queue(queue, ring_base(queue, 0), 4, 16'(model::rand32()), 1, 0);
+        end
+
+        // Slot, queue, payload writes, arm, from the offer, delay, stray
+        // beats, completion queue, hold
+        if (case_chosen(1)) begin
+            credit_wait_case(461, 11, 0, 0, 1, 30, 1, -1, 60);
+        end
+        if (case_chosen(2)) begin
+            credit_wait_case(0, 12, 1, 0, 1, 0, 3, -1, 20);
+        end
+        if (case_chosen(3)) begin
+            credit_wait_case(511, 13, 2, 1, 1, 3, 1, -1, 40);
+        end
+        for (int step = 0; step <= 4; step++) begin
+            if (case_chosen(4 + step)) begin
+                credit_wait_case(36 + 2 * step, 14 + step, 1, 0, 0, step, 1, -1, 20);
+            end
+        end
+        if (case_chosen(9)) begin
+            credit_wait_case(201, 19, 0, 0, 1, 150, 2, -1, 100);
+        end
+        if (case_chosen(10)) begin
+            credit_wait_case(460, 20, 0, 0, 1, 30, 0, 30, 60);
+        end
+        if (case_chosen(11)) begin
+            credit_wait_case(77, 21, 1, 0, 1, 0, 0, 31, 20);
+        end
+        if (case_chosen(12)) begin
+            credit_wait_case(258, 22, 0, 1, 0, 0, 0, 32, 20);
+        end
+        if (case_chosen(13)) begin
+            credit_wait_case(259, 23, 0, 0, 0, 2, 0, 33, 20);
+        end
+        if (case_chosen(14)) begin
+            credit_wait_several(several, 24, 34);
+        end
+    endtask
+
+    // Each case on a queue of its own, where the flips can reach queues that
+    // are set up and queues that are not
+    task automatic field_error_cases();
+        int high = num_queues > 256 ? 256 : 0;
+        model::note("double errors in the stored queue field");
+        setup_queue(87, ring_base(87, 0), 4, 16'd7, 1, 0);
+        setup_queue(57, ring_base(57, 0), 4, 16'd300, 1, 0);
+        setup_queue(122, ring_base(122, 0), 5, 16'd9, 1, 1);
+        setup_queue(109, ring_base(109, 0), 4, 16'd2, 0, 0);
+        if (case_chosen(1)) begin
+            field_error_case(85, 576, 0, 0);
+        end
+        if (case_chosen(2)) begin
+            field_error_case(53, 578, 1, 0);
+        end
+        if (case_chosen(3)) begin
+            field_error_case(74, 580, 0, 1);
+        end
+        if (case_chosen(4)) begin
+            field_error_case(45, 582, 1, 0);
+        end
+        if (case_chosen(5)) begin
+            field_error_case(118, 584, 0, 0);
+        end
+        if (high != 0 && case_chosen(6)) begin
+            field_error_case(high + 44, 584, 1, 0);
+        end
+        if (high != 0 && case_chosen(7)) begin
+            field_error_case(high + 85, 576, 0, 1);
+        end
+    endtask
+
     task automatic test_errors();
         int          queue_list [$];
         int          disabled_queue;
@@ -1129,6 +1501,7 @@
         message      behind;
         pay_write    stray;
         logic [31:0] value;
+        string       part = "";
 
         spread_queues(4, queue_list);
         disabled_queue = num_queues - 1;
@@ -1139,6 +1512,19 @@
         setup_queue(disabled_queue, ring_base(disabled_queue, 0), 4, 0, 0, 0);
         bridge_fixed(2, 3);
 
+        // +part=credit_wait or +part=field_error runs that part alone
+        void'($value$plusargs("part=%s", part));
+        if (part != "") begin
+            void'($value$plusargs("case=%d", part_case));
+            case (part)
+                "credit_wait": credit_wait_cases();
+                "field_error": field_error_cases();
+                default:       model::fail($sformatf("errors has no part %s", part));
+            endcase
+            final_checks();
+            return;
+        end
+
         // Code 1: payload write to a closed slot
         send_held(queue_list[0], 1, 0, msg);
         wait_until_accepted(msg, 2000);
@@ -1345,6 +1731,9 @@
         check_error_counters();
         check_error_log();
 
+        credit_wait_cases();
+        field_error_cases();
+
         // Counters and logs clear on write
         clear_error_registers();
         final_checks();
@@ -1465,9 +1854,12 @@
             end
         end
 
-        // Commands that are refused
-        reg_write(REG_Q_SELECT, num_queues);
-        reg_expect_resp(REG_Q_COMMAND, CMD_ENABLE, 4'hF, RESP_SLVERR);
+        // Commands that are refused. Q_SELECT holds nine bits, so at 512
+        // queues every value it takes is a queue.
+        if (num_queues < 512) begin
+            reg_write(REG_Q_SELECT, num_queues);
+            reg_expect_resp(REG_Q_COMMAND, CMD_ENABLE, 4'hF, RESP_SLVERR);
+        end
         reg_write(REG_Q_SELECT, 3);
         reg_expect_resp(REG_Q_COMMAND, 0, 4'hF, RESP_SLVERR);
         reg_expect_resp(REG_Q_COMMAND, 6, 4'hF, RESP_SLVERR);
@@ -3362,26 +3754,273 @@
     endtask
 
     // ========================================================================
+    // Payload rate behind long writes
+    // ========================================================================
+
+    // Payload writes alone, to idle slots, with m_axi_awready, m_axi_wready
+    // and crd_ready high and each write answered 1 to 20 cycles after its
+    // last W beat. The transport engine offers a beat on every cycle, each
+    // of which must be taken, and W must carry a beat on every cycle from
+    // its first beat to the last payload beat taken.
+    task automatic payload_rate(string label, int lengths [$], int queue);
+        message          open_messages [$];
+        int              beats   = 0;
+        int              refused = 0;
+        int              idle    = 0;
+        longint unsigned first_refused = 0;
+        longint unsigned first_idle    = 0;
+        longint unsigned start;
+        longint unsigned last;
+
+        wait_idle(20000);
+        bridge_fixed(0, 1);
+        bridge_reorder  = 1;
+        perform_max     = 9;
+        response_max    = 10;
+        aw_stall_until  = 0;
+        w_stall_until   = 0;
+        crd_stall_until = 0;
+        for (int i = 0; i < 16; i++) begin
+            int     slot;
+            message msg;
+            get_slot(0, 1, slot);
+            msg = model::new_message(slot, queue, 0);
+            model::claim_slot(msg);
+            open_messages.push_back(msg);
+        end
+
+        pay_refused_cycles.delete();
+        w_idle_cycles.delete();
+        w_first_cycle = 0;
+        rate_watch    = 1;
+        start         = cycle;
+        foreach (lengths[i]) begin
+            model::send_write(model::add_write(open_messages[i % 16], lengths[i], model::chance(20) ? 1 : 0));
+            beats += lengths[i];
+        end
+        wait_transport_idle(3 * beats + 2000);
+        last       = last_pay_cycle;
+        rate_watch = 0;
+
+        foreach (pay_refused_cycles[i]) begin
+            if (pay_refused_cycles[i] >= start && pay_refused_cycles[i] <= last) begin
+                if (refused == 0) begin
+                    first_refused = pay_refused_cycles[i];
+                end
+                refused++;
+            end
+        end
+        foreach (w_idle_cycles[i]) begin
+            if (w_first_cycle != 0 && w_idle_cycles[i] > w_first_cycle && w_idle_cycles[i] <= last) begin
+                if (idle == 0) begin
+                    first_idle = w_idle_cycles[i];
+                end
+                idle++;
+            end
+        end
+        model::note($sformatf("payload rate, %s: %0d writes of %0d beats taken in cycles %0d to %0d, W from cycle %0d",
+                              label, lengths.size(), beats, start, last, w_first_cycle));
+        if (refused > 0) begin
+            model::fail($sformatf("payload rate, %s: pay_ready low in %0d of %0d cycles with a beat offered, first at cycle %0d",
+                                  label, refused, beats + refused, first_refused));
+        end
+        if (w_first_cycle == 0 || idle > 0) begin
+            model::fail($sformatf("payload rate, %s: W idle in %0d of %0d cycles up to the last payload beat, first at cycle %0d",
+                                  label, idle, last - w_first_cycle, first_idle));
+        end
+
+        foreach (open_messages[i]) begin
+            model::send_completion(open_messages[i], 0);
+        end
+        wait_idle(20000);
+    endtask
+
+    // One 64-beat write and twelve one-beat writes, repeated; runs of 9
+    // to 40 one-beat writes behind each 64-beat write; and lengths of 1 to
+    // 64 mixed at random. Each sequence offers over 3,000 beats.
+    task automatic payload_rate_cases(int queue_list [$]);
+        int lengths [$];
+        int beats;
+
+        lengths.delete();
+        for (beats = 0; beats < 3000; beats += 76) begin
+            lengths.push_back(64);
+            for (int i = 0; i < 12; i++) begin
+                lengths.push_back(1);
+            end
+        end
+        if (case_chosen(1)) begin
+            payload_rate("64 and twelve 1", lengths, queue_list[0]);
+        end
+
+        lengths.delete();
+        beats = 0;
+        while (beats < 3000) begin
+            int run = model::rand_range(9, 40);
+            lengths.push_back(64);
+            beats += 64 + run;
+            repeat (run) begin
+                lengths.push_back(1);
+            end
+            repeat (model::rand_range(0, 2)) begin
+                lengths.push_back(model::rand_range(1, 64));
+                beats += lengths[$];
+            end
+        end
+        if (case_chosen(2)) begin
+            payload_rate("runs of 1 behind 64", lengths, pick(queue_list));
+        end
+
+        lengths.delete();
+        lengths.push_back(64);
+        beats = 64;
+        while (beats < 3000) begin
+            int length = model::chance(35) ? 1 : (model::chance(20) ? 64 : model::rand_range(1, 64));
+            lengths.push_back(length);
+            beats += length;
+        end
+        if (case_chosen(3)) begin
+            payload_rate("mixed 1 to 64", lengths, pick(queue_list));
+        end
+    endtask
+
+    // ========================================================================
+    // Release writes beside a payload stream
+    // ========================================================================
+
+    // One-beat payload writes offered on every cycle while W is ready in
+    // half the cycles, so staging stays full, and sixteen completions
+    // without payload to four unarmed queues. The W beats taken between a
+    // completion's acceptance and its AW are those of the 134 writes that
+    // the write-order record can hold, those granted during the 15 cycles
+    // of release latency, and for each earlier completion its own beat and
+    // the payload write that alternates with it.
+    localparam int RELEASE_SHARE_COUNT = 16;
+    localparam int RELEASE_SHARE_LIMIT = 134 + 15 + 2 * RELEASE_SHARE_COUNT;
+
+    task automatic release_share(int queue_list [$]);
+        message          open_messages [$];
+        message          side_messages [$];
+        longint unsigned accepted_beats [$];
+        longint unsigned written_beats [$];
+        int              written = 0;
+        int              worst   = 0;
+
+        wait_idle(20000);
+        bridge_fixed(0, 1);
+        bridge_reorder  = 1;
+        perform_max     = 9;
+        response_max    = 10;
+        w_stall_pct     = 50;
+        aw_stall_until  = 0;
+        w_stall_until   = 0;
+        crd_stall_until = 0;
+        for (int i = 1; i <= 4; i++) begin
+            setup_queue(queue_list[i], ring_base(queue_list[i], 0), 6, 16'(model::rand32()), 1, 0);
+        end
+        for (int i = 0; i < 16; i++) begin
+            int     slot;
+            message msg;
+            get_slot(0, 1, slot);
+            msg = model::new_message(slot, queue_list[0], 0);
+            model::claim_slot(msg);
+            open_messages.push_back(msg);
+        end
+
+        for (int i = 0; i < 3000; i++) begin
+            model::send_write(model::add_write(open_messages[i % 16], 1, 0));
+        end
+        wait_cycles(600);
+        for (int i = 0; i < RELEASE_SHARE_COUNT; i++) begin
+            int     slot;
+            message msg;
+            get_slot(0, 1, slot);
+            msg = model::new_message(slot, queue_list[1 + i % 4], 0);
+            model::claim_slot(msg);
+            model::send_completion(msg, 0);
+            side_messages.push_back(msg);
+            accepted_beats.push_back(0);
+            written_beats.push_back(0);
+        end
+
+        // The models move at the edge, so the counts are read a tenth of a
+        // cycle after it.
+        for (int waited = 0; written < RELEASE_SHARE_COUNT && waited < 20000; waited++) begin
+            @(core_edge);
+            #(period_ns * 0.1);
+            foreach (side_messages[i]) begin
+                if (side_messages[i].cpl_accepted && accepted_beats[i] == 0) begin
+                    accepted_beats[i] = w_beats_taken;
+                end
+                if (side_messages[i].released && written_beats[i] == 0) begin
+                    written_beats[i] = w_beats_taken;
+                    written++;
+                end
+            end
+        end
+        foreach (side_messages[i]) begin
+            int beats = int'(written_beats[i] - accepted_beats[i]);
+            if (!side_messages[i].released) begin
+                model::fail($sformatf("release share: completion of slot %0d not written", side_messages[i].slot));
+            end else if (beats > RELEASE_SHARE_LIMIT) begin
+                model::fail($sformatf("release share: completion of slot %0d written after %0d W beats beside a payload stream, limit %0d",
+                                      side_messages[i].slot, beats, RELEASE_SHARE_LIMIT));
+            end
+            if (beats > worst) begin
+                worst = beats;
+            end
+        end
+        model::note($sformatf("release share: completion writes at most %0d W beats after acceptance", worst));
+        if (model::payload_waiting() == 0) begin
+            model::fail("release share: the payload stream ended before the last completion write");
+        end
+
+        wait_transport_idle(20000);
+        w_stall_pct = 0;
+        foreach (open_messages[i]) begin
+            model::send_completion(open_messages[i], 0);
+        end
+        wait_idle(20000);
+    endtask
+
+    // ========================================================================
     // Random stress
     // ========================================================================
 
     task automatic test_stress();
-        int queue_list [$];
-        int messages = 260;
+        int    queue_list [$];
+        int    messages = 260;
+        string part     = "";
         void'($value$plusargs("messages=%d", messages));
+        void'($value$plusargs("part=%s", part));
         spread_queues(16, queue_list);
         setup_events(EVENT_BASE, model::rand_range(3, 9), 16'(model::rand32()));
         foreach (queue_list[i]) begin
             setup_queue(queue_list[i], ring_base(queue_list[i], 0), model::rand_range(1, 9), 16'(model::rand32()), 1, model::chance(50));
         end
-        bridge_random(model::rand_range(4, 40), model::rand_range(5, 40));
-        fork
-            random_arms(queue_list, 30, 300);
-            random_reads(queue_list, 20, 120);
-            stall_windows(model::rand_range(800, 2000), model::rand_range(50, 300));
-        join_none
-        random_traffic(messages, queue_list, 5, 25, 30, 40);
-        stop_background_threads();
+
+        // +part=payload_rate runs the rate sequences alone, and
+        // +part=release_share the release writes beside a payload stream
+        if (part == "") begin
+            bridge_random(model::rand_range(4, 40), model::rand_range(5, 40));
+            fork
+                random_arms(queue_list, 30, 300);
+                random_reads(queue_list, 20, 120);
+                stall_windows(model::rand_range(800, 2000), model::rand_range(50, 300));
+            join_none
+            random_traffic(messages, queue_list, 5, 25, 30, 40);
+            stop_background_threads();
+        end else if (part == "payload_rate") begin
+            void'($value$plusargs("case=%d", part_case));
+        end else if (part != "release_share") begin
+            model::fail($sformatf("stress has no part %s", part));
+        end
+        if (part != "release_share") begin
+            payload_rate_cases(queue_list);
+        end
+        if (part != "payload_rate") begin
+            release_share(queue_list);
+        end
         final_checks();
     endtask
 
@@ -3583,12 +4222,124 @@
         expect_depth(queue, 0);
     endtask
 
+    // Third promotion register. Four queues each hold a head and an
+    // unlinked tail on even slots. The heads drain 3, 2 and 2 cycles apart
+    // and issue directly, as fast as the three open jobs allow, while two
+    // closes to idle queues append beside the last two issues. The even
+    // message-state bank is then busy in every cycle, and the third tail's
+    // promotion waits beside the first two.
+    localparam int PROMOTION_SLOT = 100;
+
+    task automatic promotion_round(int queue_list [$], int round, int lead, int offset);
+        message          heads [$];
+        message          tails [$];
+        message          closes [$];
+        longint unsigned start;
+
+        // Heads, tails and the closes' payload
+        for (int i = 0; i < 10; i++) begin
+            int     slot  = PROMOTION_SLOT + 2 * i;
+            int     queue = (i < 8) ? queue_list[(i / 2 + round) % 4] : queue_list[i - 4];
+            message msg;
+            get_given_slot(slot);
+            msg = model::new_message(slot, queue, 0);
+            void'(model::add_write(msg, 1, 0));
+            hold_response[slot] = 1;
+            hold_after[slot]    = 0;
+            if (i < 8) begin
+                model::send_message(msg);
+                if (i % 2 == 0) begin
+                    heads.push_back(msg);
+                end else begin
+                    tails.push_back(msg);
+                end
+            end else begin
+                model::claim_slot(msg);
+                model::send_write(msg.writes[0]);
+                closes.push_back(msg);
+            end
+        end
+        foreach (tails[i]) begin
+            wait_until_accepted(tails[i], 2000);
+        end
+        foreach (closes[i]) begin
+            while (!closes[i].writes[0].performed) begin
+                @(core_edge);
+            end
+        end
+        wait_cycles(8);
+
+        // Burst of direct issues beside two closes. The bench cannot see
+        // the promotions, so the caller sweeps the lead and the closes over
+        // the cycles around the burst.
+        start = cycle;
+        foreach (closes[i]) begin
+            model::send_completion(closes[i], start + longint'(offset + 2 * i));
+        end
+        foreach (heads[i]) begin
+            hold_response[heads[i].slot] = 0;
+            wait_cycles(i == 0 ? lead : 2);
+        end
+        foreach (heads[i]) begin
+            wait_until_released(heads[i], 2000);
+        end
+        foreach (closes[i]) begin
+            wait_until_accepted(closes[i], 2000);
+        end
+        wait_cycles(40);
+
+        // Promoted tails released
+        foreach (tails[i]) begin
+            hold_response[tails[i].slot] = 0;
+        end
+        foreach (closes[i]) begin
+            hold_response[closes[i].slot] = 0;
+        end
+        foreach (tails[i]) begin
+            wait_until_credited(tails[i], 4000);
+        end
+        foreach (closes[i]) begin
+            wait_until_credited(closes[i], 4000);
+        end
+    endtask
+
+    // Each round moves every pair to the next queue. A lost promotion then
+    // leaves the tail's word naming its previous queue, and its completion
+    // goes to that queue's ring.
+    task automatic case_third_promotion();
+        int queue_list [$];
+        int round = 0;
+        for (int i = 0; i < 6; i++) begin
+            queue_list.push_back((40 + i) % num_queues);
+            setup_queue(queue_list[i], ring_base(queue_list[i], 0), 4, 0, 1, 0);
+        end
+        bridge_fixed(1, 1);
+        for (int lead = 3; lead <= 4 && fail_count == 0; lead++) begin
+            for (int offset = 0; offset <= 12 && fail_count == 0; offset++) begin
+                promotion_round(queue_list, round, lead, offset);
+                round++;
+            end
+        end
+    endtask
+
     task automatic test_cases();
-        int writes = 65540;
+        int    writes = 65540;
+        string part   = "";
         void'($value$plusargs("long_writes=%d", writes));
+        void'($value$plusargs("part=%s", part));
         setup_events(EVENT_BASE, 4, 0);
+
+        // +part=promotion runs the third promotion case alone
+        if (part == "promotion") begin
+            case_third_promotion();
+            final_checks();
+            return;
+        end else if (part != "") begin
+            model::fail($sformatf("cases has no part %s", part));
+        end
         case_ordered_entries();
         case_depth_after_setup();
+        case_third_promotion();
         case_payload_stream();
         case_long_message(writes);
         final_checks();
--- a/tb/cqw_tb_transport.sv
+++ b/tb/cqw_tb_transport.sv
@@ -199,10 +199,15 @@
             end else if (crd_waiting && crd_slot !== crd_slot_last) begin
                 model::fail("crd_slot changed before crd_ready");
             end
+            if (!crd_waiting) begin
+                credit_offer_slot  = int'(crd_slot);
+                credit_offer_cycle = cycle;
+            end
             if (crd_ready === 1'b1) begin
                 model::on_credit(int'(crd_slot));
                 last_credit_cycle = cycle;
                 crd_waiting       = 0;
+                credit_offer_slot = -1;
             end else begin
                 crd_waiting   = 1;
                 crd_slot_last = crd_slot;
