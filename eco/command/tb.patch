--- a/tb/cqw_tb_control.sv
+++ b/tb/cqw_tb_control.sv
@@ -37,9 +37,6 @@
     input  logic        ot_alarm
 );
 
-    localparam int TIMEOUT = 4000;
-
-
     // Sampled at each ctl_clk edge
     bit          aw_xfer     = 0;
     bit          w_xfer      = 0;
@@ -93,9 +90,47 @@
         b_xfer  = (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1);
         ar_xfer = (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1);
         r_xfer  = (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1);
+        if (aw_xfer) begin
+            aw_edge = edges;
+        end
+        if (w_xfer) begin
+            w_edge = edges;
+        end
+        if (ar_xfer) begin
+            ar_edge = edges;
+        end
+        if (s_axil_bvalid === 1'b1 && ctl_rst_n === 1'b1) begin
+            bvalid_edges++;
+        end
+        if (s_axil_rvalid === 1'b1 && ctl_rst_n === 1'b1) begin
+            rvalid_edges++;
+        end
         b_resp_seen = s_axil_bresp;
         r_resp_seen = s_axil_rresp;
         r_data_seen = s_axil_rdata;
+        if (trace_enable) begin
+            trace_entry row;
+            row.edge_number = edges;
+            row.cycle       = cycle;
+            row.ctl_rst_n   = ctl_rst_n;
+            row.awvalid     = s_axil_awvalid;
+            row.awready     = s_axil_awready;
+            row.awaddr      = s_axil_awaddr;
+            row.wvalid      = s_axil_wvalid;
+            row.wready      = s_axil_wready;
+            row.wdata       = s_axil_wdata;
+            row.bvalid      = s_axil_bvalid;
+            row.bready      = s_axil_bready;
+            row.bresp       = s_axil_bresp;
+            row.arvalid     = s_axil_arvalid;
+            row.arready     = s_axil_arready;
+            row.araddr      = s_axil_araddr;
+            row.rvalid      = s_axil_rvalid;
+            row.rready      = s_axil_rready;
+            row.rdata       = s_axil_rdata;
+            row.rresp       = s_axil_rresp;
+            model::trace_add(row);
+        end
 
         if (ctl_rst_n === 1'b1) begin
             if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, ot_alarm})) begin
@@ -214,7 +249,7 @@
                 s_axil_awaddr  = addr;
             end
             s_axil_bready = stall_ready();
-            if (count > TIMEOUT) begin
+            if (count > axil_timeout) begin
                 model::fail($sformatf("control write to %03h got no response", addr));
                 resp = 2'bxx;
                 break;
@@ -256,7 +291,7 @@
                 break;
             end
             s_axil_rready = stall_ready();
-            if (count > TIMEOUT) begin
+            if (count > axil_timeout) begin
                 model::fail($sformatf("control read of %03h got no response", addr));
                 resp = 2'bxx;
                 data = 'x;
@@ -284,7 +319,7 @@
         s_axil_araddr  = raddr;
         s_axil_bready  = 1'b1;
         s_axil_rready  = 1'b1;
-        while (!(b_done && r_done) && count <= TIMEOUT) begin
+        while (!(b_done && r_done) && count <= axil_timeout) begin
             next_edge();
             count++;
             if (aw_xfer) begin
@@ -308,7 +343,7 @@
                 s_axil_rready = 1'b0;
             end
         end
-        if (count > TIMEOUT) begin
+        if (count > axil_timeout) begin
             model::fail("write and read in one cycle got no response");
         end
         s_axil_awvalid = 1'b0;
@@ -339,7 +374,7 @@
                 data = r_data_seen;
                 break;
             end
-            if (count > TIMEOUT) begin
+            if (count > axil_timeout) begin
                 model::fail($sformatf("read of %03h after a reset got no response", addr));
                 resp = 2'bxx;
                 data = 'x;
--- a/tb/cqw_tb_pkg.sv
+++ b/tb/cqw_tb_pkg.sv
@@ -99,12 +99,57 @@
     longint unsigned alarm_edge         = 0;
     int              alarm_edge_count   = 0;
 
+    // Edges of the last address and data transfers on the control port
+    longint unsigned aw_edge            = 0;
+    longint unsigned w_edge             = 0;
+    longint unsigned ar_edge            = 0;
+
+    // Edges at which the control port shows a write or a read response
+    int              bvalid_edges       = 0;
+    int              rvalid_edges       = 0;
+
+    // ctl_clk edges for which the control fabric model waits for a response
+    int              axil_timeout       = 4000;
+
     // Last transfer on each south-edge channel
     longint unsigned last_pay_cycle    = 0;
     longint unsigned last_cpl_cycle    = 0;
     longint unsigned last_credit_cycle = 0;
 
     // ========================================================================
+    // Trace of the control port
+    // ========================================================================
+
+    // Kept while trace_enable is set and printed when a cut_access case
+    // fails. Each row holds the port as sampled at one ctl_clk edge.
+    typedef struct {
+        longint unsigned edge_number;
+        longint unsigned cycle;
+        logic            ctl_rst_n;
+        logic            awvalid;
+        logic            awready;
+        logic [11:0]     awaddr;
+        logic            wvalid;
+        logic            wready;
+        logic [31:0]     wdata;
+        logic            bvalid;
+        logic            bready;
+        logic [1:0]      bresp;
+        logic            arvalid;
+        logic            arready;
+        logic [11:0]     araddr;
+        logic            rvalid;
+        logic            rready;
+        logic [31:0]     rdata;
+        logic [1:0]      rresp;
+    } trace_entry;
+
+    localparam int TRACE_ROWS = 2048;
+
+    bit         trace_enable = 0;
+    trace_entry trace_rows [$];
+
+    // ========================================================================
     // Run state
     // ========================================================================
 
@@ -267,6 +312,12 @@
     int          evt_size  = 0;
     logic [15:0] evt_index = '0;
 
+    // An EVT_INDEX write whose landing the bench does not time. Until it is
+    // settled, an event may still take the running index; the first event
+    // at the written index switches to it.
+    bit          evt_index_open = 0;
+    logic [15:0] evt_index_next = '0;
+
     bit          release_event_open     = 0;
     bit          release_event_required = 0;
     message      release_last;
@@ -319,6 +370,13 @@
 
     localparam longint unsigned NEVER = 64'hFFFF_FFFF_FFFF_FFFF;
 
+    // Release latency while a queue command is outstanding at the control
+    // port: from the cycle that presents the command to the cycle in which
+    // its response is taken
+    longint unsigned command_since         = NEVER;
+    longint unsigned command_last_end      = 0;
+    int              command_release_worst = -1;
+
     logic [47:0] next_pay_addr = 48'h5A00_0000_0000;
 
     // Reference model and checks. Package functions would be expanded at
@@ -340,6 +398,40 @@
             $display("[%0d] %s", cycle, text);
         endfunction
 
+        static function automatic void trace_add(trace_entry row);
+            trace_rows.push_back(row);
+            if (trace_rows.size() > TRACE_ROWS) begin
+                void'(trace_rows.pop_front());
+            end
+        endfunction
+
+        // One row a ctl_clk edge. A handshake is shown in capitals when
+        // valid and ready are both high at the edge, so the transfer is
+        // taken there.
+        static function automatic string trace_channel(string name, logic valid, logic ready, string fields);
+            if (valid === 1'b1 && ready === 1'b1) begin
+                return {name.toupper(), " ", fields};
+            end else if (valid === 1'b1) begin
+                return {name, " ", fields};
+            end
+            return {name, " -"};
+        endfunction
+
+        static function automatic void trace_print(longint unsigned first, longint unsigned last);
+            $display("TRACE edge cycle ctl_rst_n aw w b ar r");
+            foreach (trace_rows[i]) begin
+                trace_entry row = trace_rows[i];
+                if (row.cycle >= first && row.cycle <= last) begin
+                    $display("TRACE %0d %0d %b %s %s %s %s %s", row.edge_number, row.cycle, row.ctl_rst_n,
+                             trace_channel("aw", row.awvalid, row.awready, $sformatf("%03h", row.awaddr)),
+                             trace_channel("w", row.wvalid, row.wready, $sformatf("%08h", row.wdata)),
+                             trace_channel("b", row.bvalid, row.bready, $sformatf("%0d", row.bresp)),
+                             trace_channel("ar", row.arvalid, row.arready, $sformatf("%03h", row.araddr)),
+                             trace_channel("r", row.rvalid, row.rready, $sformatf("%08h %0d", row.rdata, row.rresp)));
+                end
+            end
+        endfunction
+
         static function automatic void log_line(string text);
             if (log_enable) begin
                 $display("CQWLOG %0d %s", cycle, text);
@@ -516,6 +608,7 @@
             evt_base               = '0;
             evt_size               = 0;
             evt_index              = '0;
+            evt_index_open         = 0;
             release_event_open     = 0;
             release_event_required = 0;
             release_last           = null;
@@ -924,6 +1017,12 @@
                 write.kind = WRITE_EVENT;
                 write.msg  = msg;
                 addr = evt_base + 48'(16 * ring_position(evt_index, evt_size));
+                if (evt_index_open && write.addr !== addr
+                        && write.addr === evt_base + 48'(16 * ring_position(evt_index_next, evt_size))) begin
+                    evt_index      = evt_index_next;
+                    evt_index_open = 0;
+                    addr           = write.addr;
+                end
                 if (write.addr !== addr) begin
                     fail($sformatf("event of slot %0d at %0h, expected %0h (event index %0d)", slot, write.addr, addr, evt_index));
                 end
@@ -987,6 +1086,16 @@
             slot_release_writes[slot] = 1;
             completions_written++;
 
+            // A release that overlaps a queue command outstanding at the
+            // control port
+            begin
+                longint unsigned start = msg.cpl_cycle > msg.last_resp_cycle ? msg.cpl_cycle : msg.last_resp_cycle;
+                int latency = int'(write.aw_first_cycle - start);
+                if (((command_since != NEVER && command_since <= write.aw_first_cycle) || command_last_end >= start)
+                        && latency > command_release_worst) begin
+                    command_release_worst = latency;
+                end
+            end
             if (measure_latency) begin
                 longint unsigned start = msg.cpl_cycle > msg.last_resp_cycle ? msg.cpl_cycle : msg.last_resp_cycle;
                 int latency = int'(write.aw_first_cycle - start);
@@ -1224,6 +1333,21 @@
             log_line($sformatf("ARM queue=%0d", queue));
         endfunction
 
+        // An EVT_INDEX write presented at a time that the bench does not
+        // align with the releases, and the point after its response from
+        // which every event takes the written index or a later one
+        static function automatic void on_event_index_write(logic [15:0] index);
+            evt_index_open = 1;
+            evt_index_next = index;
+        endfunction
+
+        static function automatic void event_index_settle();
+            if (evt_index_open) begin
+                evt_index      = evt_index_next;
+                evt_index_open = 0;
+            end
+        endfunction
+
         static function automatic void on_event_config(logic [47:0] base, int size, logic [15:0] index);
             evt_base  = base;
             evt_size  = size;
--- a/tb/cqw_tb_tests.sv
+++ b/tb/cqw_tb_tests.sv
@@ -2674,6 +2674,694 @@
     endtask
 
     // ========================================================================
+    // Traffic for the command runs
+    // ========================================================================
+
+    // One-beat messages with an event each for about TRAFFIC_STRETCH
+    // cycles: offered as fast as the transport model takes them for spacing
+    // 0, as the throughput runs drive the block, else one every spacing
+    // cycles. traffic_end is the cycle of the last completion accepted.
+    localparam int TRAFFIC_STRETCH = 2400;
+
+    bit              traffic_on  = 0;
+    longint unsigned traffic_end = 0;
+
+    task automatic paced_traffic(int queue_list [$], int spacing);
+        int count = TRAFFIC_STRETCH / (spacing == 0 ? 3 : spacing);
+        traffic_on = 1;
+        for (int i = 0; i < count; i++) begin
+            int     slot;
+            message msg;
+            get_slot(0, 0, slot);
+            msg = model::new_message(slot, pick(queue_list), 1);
+            void'(model::add_write(msg, 1, 0));
+            model::send_message(msg);
+            if (spacing == 0) begin
+                throttle(4);
+            end else begin
+                wait_cycles(spacing);
+            end
+        end
+        wait_transport_idle(20000);
+        traffic_end = last_cpl_cycle;
+        traffic_on  = 0;
+    endtask
+
+    // ========================================================================
+    // Accesses cut by a control reset
+    // ========================================================================
+
+    // A control reset taken with the control fabric's reset withdraws the
+    // request of an access that the core has started, and that access runs
+    // to its end (interface definition, section 7.2). The fabric's next
+    // access is legal in the first cycle after the reset ends and must be
+    // served as its own: a read returns the register's value with OKAY, and
+    // a write is performed, once. With the shortest legal reset, four
+    // edges, the registers leave reset at the sixth edge after it rises
+    // (interface definition, section 2), the access is taken at the
+    // seventh, and its request reaches the core at the eighth: twelve
+    // ctl_clk edges after the reset falls.
+    //
+    // The cut access is a slot status read. Back-to-back write responses
+    // keep it from the count pipelines until the core holds them back for
+    // it, so that it may still run when the next request reaches the core.
+    // The number of responses let through sets its end cycle by cycle. The
+    // query starts at the edge after its address transfer, at which its
+    // request reaches the core, and the reset falls zero to three edges
+    // after that edge. Queue commands held by traffic are also cut, by
+    // resets of tens of edges.
+
+    localparam int CUT_WRITES           = 40;
+    localparam int CUT_STREAM_MAX       = 30;
+    localparam int CUT_EVENT_STREAM_MAX = 28;
+    localparam int CUT_RACER_FIRST      = 8;
+    localparam int CUT_RACER_LAST       = 32;
+    localparam int CUT_RESET_EDGES      = 4;
+
+    // The fabric's next access
+    localparam int NEXT_READ      = 0;
+    localparam int NEXT_WRITE     = 1;
+    localparam int NEXT_EVT_INDEX = 2;
+
+    int              cut_queue;
+    int              cut_event_queue;
+    int              cut_cases          = 0;
+    int              cut_failed_cases   = 0;
+    int              cut_next_count     = 0;
+    string           cut_errors [$];
+    bit              cut_traced [string];
+    longint unsigned cut_trace_last     = 0;
+    logic [31:0]     cut_base_lo        = '0;
+    logic [31:0]     cut_index          = '0;
+
+    // Case numbers, for +cut_case=N, which runs case N alone
+    int              cut_wanted         = -1;
+    int              cut_number         = 0;
+    int              cut_current        = 0;
+
+    function automatic bit cut_skip();
+        cut_current = cut_number;
+        cut_number++;
+        return cut_wanted >= 0 && cut_current != cut_wanted;
+    endfunction
+
+    // Names of the next access and of a queue command. These avoid a
+    // conditional between string literals, which a simulator may take as
+    // packed vectors and so pad the shorter one with spaces.
+    function automatic string next_name(int next);
+        case (next)
+            NEXT_READ:  return "read";
+            NEXT_WRITE: return "write";
+            default:    return "EVT_INDEX write";
+        endcase
+    endfunction
+
+    function automatic string command_name(int command);
+        case (command)
+            CMD_ARM:    return "arm";
+            CMD_ENABLE: return "enable";
+            default:    return "read context";
+        endcase
+    endfunction
+
+    function automatic void cut_error(string text);
+        cut_errors.push_back(text);
+    endfunction
+
+    // Values that differ from the slot status of a cut query (count 40 in
+    // bits 31:16) and from the zero of a cut command's response
+    function automatic logic [31:0] cut_value(logic [11:0] addr);
+        logic [31:0] value = model::rand32();
+        if (addr == REG_Q_INDEX) begin
+            return {16'd0, value[15:0] | 16'h0100};
+        end
+        return {value[31:12] | 20'h8_0000, 12'd0};
+    endfunction
+
+    function automatic logic [31:0] cut_expected(logic [11:0] addr);
+        return addr == REG_Q_INDEX ? cut_index : cut_base_lo;
+    endfunction
+
+    function automatic void cut_set_expected(logic [11:0] addr, logic [31:0] value);
+        if (addr == REG_Q_INDEX) begin
+            cut_index = value;
+        end else begin
+            cut_base_lo = value;
+        end
+    endfunction
+
+    // Known values in the two staging registers that the next access reads
+    // or writes
+    task automatic cut_set_known();
+        cut_base_lo = cut_value(REG_Q_BASE_LO);
+        cut_index   = cut_value(REG_Q_INDEX);
+        reg_write(REG_Q_BASE_LO, cut_base_lo);
+        reg_write(REG_Q_INDEX, cut_index);
+    endtask
+
+    // CUT_WRITES one-beat writes on a fresh slot, performed by the bridge,
+    // their responses held
+    task automatic cut_hold_writes(output message msg);
+        int slot;
+        int performed = 0;
+        get_slot(0, 1, slot);
+        msg = model::new_message(slot, cut_queue, 0);
+        model::claim_slot(msg);
+        hold_response[slot] = 1;
+        hold_after[slot]    = 0;
+        for (int i = 0; i < CUT_WRITES; i++) begin
+            model::send_write(model::add_write(msg, 1, 0));
+        end
+        for (int waited = 0; performed < CUT_WRITES && waited < 2000; waited++) begin
+            @(core_edge);
+            performed = 0;
+            foreach (msg.writes[i]) begin
+                performed += int'(msg.writes[i].performed);
+            end
+        end
+        if (performed < CUT_WRITES) begin
+            model::fail($sformatf("only %0d of %0d held writes of slot %0d performed", performed, CUT_WRITES, slot));
+        end
+        wait_cycles(4);
+    endtask
+
+    task automatic cut_release_writes(message msg);
+        hold_response[msg.slot] = 0;
+        hold_after[msg.slot]    = 0;
+        model::send_completion(msg, 0);
+        wait_until_credited(msg, 4000);
+    endtask
+
+    // A control reset of reset_edges edges that falls after edge anchor +
+    // offset, taken with the fabric's reset, and the next access presented
+    // in the first cycle after it ends. Checks that access's response, that
+    // it is the only one, and a write's effect.
+    task automatic cut_reset_next(input longint unsigned anchor, input int offset, input int reset_edges,
+                                  input int next);
+        control_request request;
+        logic [11:0]    addr;
+        logic [31:0]    value;
+        int             responses;
+
+        addr = cut_next_count % 2 == 0 ? REG_Q_BASE_LO : REG_Q_INDEX;
+        cut_next_count++;
+        while (ctl_edges < anchor + longint'(offset)) begin
+            @(ctl_edge);
+            #0.01;
+        end
+        #(period_ns * 0.7);
+        control_reset_n = 1'b0;
+        repeat (reset_edges) @(ctl_edge);
+        #(period_ns * 0.3);
+        control_reset_n = 1'b1;
+
+        // The fabric model abandoned the cut access at the first edge of
+        // the reset and presents the next access at once.
+        responses = bvalid_edges + rvalid_edges;
+        case (next)
+            NEXT_READ: begin
+                request = requests::make(REQUEST_READ, addr, 0, 0, 0);
+            end
+            NEXT_WRITE: begin
+                value   = cut_value(addr);
+                request = requests::make(REQUEST_WRITE, addr, value, 4'hF, 0);
+            end
+            default: begin
+                addr  = REG_EVT_INDEX;
+                value = {16'd0, evt_index + 16'(model::rand_range(100, 150))};
+                model::on_event_index_write(value[15:0]);
+                request = requests::make(REQUEST_WRITE, addr, value, 4'hF, 0);
+            end
+        endcase
+        control_requests.push_back(request);
+        while (!request.done) begin
+            @(core_edge);
+        end
+        cut_trace_last = cycle + 4;
+
+        if (request.abandoned) begin
+            cut_error($sformatf("access to %03h after the reset abandoned", addr));
+        end else if (ctl_first_transfer != CTL_OPEN_EDGE) begin
+            cut_error($sformatf("access to %03h presented at the reset's release accepted at edge %0d, expected edge %0d",
+                                addr, ctl_first_transfer, CTL_OPEN_EDGE));
+        end
+        if (next == NEXT_READ) begin
+            if (request.read_resp !== RESP_OKAY || request.read_data !== cut_expected(addr)) begin
+                cut_error($sformatf("read of %03h after the reset returned %08h response %0d, expected %08h OKAY",
+                                    addr, request.read_data, request.read_resp, cut_expected(addr)));
+            end
+        end else if (request.resp !== RESP_OKAY) begin
+            cut_error($sformatf("write of %08h to %03h after the reset returned response %0d", value, addr, request.resp));
+        end
+
+        // One response, taken at once, and none after it
+        repeat (16) @(ctl_edge);
+        if (bvalid_edges + rvalid_edges != responses + 1) begin
+            cut_error($sformatf("the control port showed a response at %0d edges for the one access to %03h after the reset",
+                                bvalid_edges + rvalid_edges - responses, addr));
+        end
+
+        // The write was performed. An EVT_INDEX write is checked by the
+        // events that follow it.
+        if (next == NEXT_WRITE) begin
+            logic [31:0] data;
+            cut_set_expected(addr, value);
+            reg_read(addr, data);
+            if (data !== value) begin
+                cut_error($sformatf("write of %08h to %03h after the reset acknowledged, the register reads %08h",
+                                    value, addr, data));
+            end
+        end
+        if (next == NEXT_EVT_INDEX) begin
+            wait_cycles(32);
+            model::event_index_settle();
+        end
+    endtask
+
+    // Failures of a case, with the trace of its cycles for the first
+    // failing case of each kind
+    function automatic void cut_end_case(string label, string kind, longint unsigned first);
+        cut_cases++;
+        if (cut_errors.size() == 0) begin
+            return;
+        end
+        cut_failed_cases++;
+        model::note($sformatf("cut_access %s failed, %0d errors, first: %s", label, cut_errors.size(), cut_errors[0]));
+        if (!cut_traced.exists(kind)) begin
+            cut_traced[kind] = 1;
+            model::note($sformatf("cut_access %s: trace of cycles %0d to %0d", label, first, cut_trace_last));
+            if (cut_trace_last > first + 96) begin
+                model::trace_print(first, first + 47);
+                model::note("cut_access: trace continues");
+                model::trace_print(cut_trace_last - 47, cut_trace_last);
+            end else begin
+                model::trace_print(first, cut_trace_last);
+            end
+        end
+        foreach (cut_errors[i]) begin
+            model::fail($sformatf("cut_access %s: %s", label, cut_errors[i]));
+        end
+        cut_errors.delete();
+    endfunction
+
+    // A slot query cut by the shortest reset. offset: edges from the
+    // query's start to the edge after which the reset falls; responses:
+    // write responses let through from two core cycles before the query
+    // starts. With racer_delay not negative, a message with an event on the
+    // same port waits for the response to its one write, which is ahead of
+    // the held writes and let through racer_delay core cycles after the
+    // query is presented, so that its event is released near the landing
+    // of the next access.
+    task automatic cut_query_case(input int offset, input int responses, input int next, input int racer_delay);
+        message          msg;
+        message          racer;
+        message          follower;
+        control_request  query;
+        longint unsigned start;
+        longint unsigned first;
+        string           label;
+        int              slot;
+
+        label = $sformatf("case %0d, query offset %0d responses %0d next %s%s", cut_current, offset, responses,
+                          next_name(next),
+                          racer_delay >= 0 ? $sformatf(" event racer %0d", racer_delay) : "");
+        if (racer_delay >= 0) begin
+            get_slot(0, 1, slot);
+            racer = model::new_message(slot, cut_event_queue, 1);
+            model::claim_slot(racer);
+            hold_response[slot] = 1;
+            hold_after[slot]    = 0;
+            model::send_write(model::add_write(racer, 1, 0));
+            for (int waited = 0; !racer.writes[0].performed && waited < 2000; waited++) begin
+                @(core_edge);
+            end
+        end
+        cut_hold_writes(msg);
+        if (racer_delay >= 0) begin
+            model::send_completion(racer, 0);
+            wait_until_accepted(racer, 2000);
+        end
+        reg_write(REG_S_SELECT, msg.slot);
+        reg_expect(REG_S_STATUS, {16'(CUT_WRITES), 16'd0}, 32'hFFFF_0003);
+
+        @(ctl_edge);
+        #0.01;
+        start = ctl_edges;
+        first = cycle;
+        hold_after[msg.slot] = responses;
+        query = requests::make(REQUEST_READ, REG_S_STATUS, 0, 0, 0);
+        control_requests.push_back(query);
+        if (racer_delay >= 0) begin
+            fork
+                begin
+                    wait_cycles(racer_delay);
+                    hold_response[racer.slot] = 0;
+                end
+            join_none
+        end
+        while (ctl_edges < start + 2) begin
+            @(ctl_edge);
+            #0.01;
+        end
+        if (ar_edge != start + 1) begin
+            cut_error($sformatf("slot query's address taken at edge %0d, expected edge %0d", ar_edge, start + 1));
+        end
+        cut_reset_next(start + 2, offset, CUT_RESET_EDGES, next);
+        if (!query.abandoned) begin
+            requests::expect_read(query, {16'(CUT_WRITES), 16'd0}, 32'hFFFF_0003);
+        end
+        cut_release_writes(msg);
+        if (racer_delay >= 0) begin
+            wait_until_credited(racer, 4000);
+        end
+
+        // The event after the racer's takes the index after the written
+        // one or after the racer's, and EVT_INDEX reads the index next due.
+        if (next == NEXT_EVT_INDEX) begin
+            logic [31:0] data;
+            get_slot(0, 1, slot);
+            follower = model::new_message(slot, cut_event_queue, 1);
+            model::send_message(follower);
+            wait_until_credited(follower, 4000);
+            reg_read(REG_EVT_INDEX, data);
+            if (data[15:0] !== evt_index) begin
+                cut_error($sformatf("EVT_INDEX reads %0d after the events, expected %0d", data[15:0], evt_index));
+            end
+        end
+        cut_end_case(label, $sformatf("query %0d %0d", offset, next), first);
+    endtask
+
+    // A queue command held by traffic, cut by a reset of reset_edges edges
+    // that falls offset edges after the command reaches the core. It runs
+    // to its end, so its effect is there once the next access is answered.
+    task automatic cut_command_case(input int command, input int queue, input int offset, input int reset_edges,
+                                    input int next);
+        control_request  request;
+        longint unsigned start;
+        longint unsigned first;
+        string           label;
+
+        label = $sformatf("case %0d, %s command offset %0d reset %0d edges next %s", cut_current,
+                          command_name(command), offset, reset_edges, next_name(next));
+        reg_write(REG_Q_SELECT, queue);
+        if (command == CMD_ARM) begin
+            model::on_arm_request(queue);
+        end
+        @(ctl_edge);
+        #0.01;
+        start = ctl_edges;
+        first = cycle;
+        request = requests::make(REQUEST_WRITE, REG_Q_COMMAND, command, 4'hF, 0);
+        control_requests.push_back(request);
+        cut_reset_next(start + 2, offset, reset_edges, next);
+        if (!request.abandoned) begin
+            model::note($sformatf("cut_access %s: the command was answered before the reset", label));
+            requests::expect_okay(request);
+        end
+        if (command == CMD_ARM) begin
+            model::on_arm_done(queue);
+        end else begin
+            model::on_enable(queue, 1);
+        end
+        cut_end_case(label, "command", first);
+    endtask
+
+    task automatic test_cut_access();
+        int queue_list [$];
+        int command_queues [$];
+        int reset_lengths [$] = '{20, 48};
+        int index = 0;
+
+        void'($value$plusargs("cut_case=%d", cut_wanted));
+        spread_queues(8, queue_list);
+        cut_queue       = queue_list[0];
+        cut_event_queue = queue_list[1];
+        setup_events(EVENT_BASE, 8, 16'(model::rand32()));
+        foreach (queue_list[i]) begin
+            setup_queue(queue_list[i], ring_base(queue_list[i], 0), 6, 16'(model::rand32()), 1, 0);
+        end
+        for (int i = 0; i < 4; i++) begin
+            command_queues.push_back(num_queues - 1 - 2 * i);
+            setup_queue(command_queues[i], ring_base(command_queues[i], 0), 4, 16'(model::rand32()), 0, 0);
+        end
+        bridge_fixed(1, 1);
+        trace_enable = 1;
+        cut_set_known();
+
+        // Every end of the query from before its request falls to after the
+        // next request, with the reset at four positions, and a read and a
+        // write after it
+        for (int offset = 0; offset <= 3; offset++) begin
+            for (int responses = 0; responses <= CUT_STREAM_MAX; responses++) begin
+                if (!cut_skip()) begin
+                    cut_query_case(offset, responses, NEXT_READ, -1);
+                end
+                if (!cut_skip()) begin
+                    cut_query_case(offset, responses, NEXT_WRITE, -1);
+                end
+            end
+        end
+
+        // An EVT_INDEX write after the reset, with an event released near
+        // its landing. Landed twice with an event between, its index would
+        // be taken by two events.
+        for (int offset = 0; offset <= 2; offset++) begin
+            for (int responses = 0; responses <= CUT_EVENT_STREAM_MAX; responses++) begin
+                for (int racer = CUT_RACER_FIRST; racer <= CUT_RACER_LAST; racer++) begin
+                    if (!cut_skip()) begin
+                        cut_query_case(offset, responses, NEXT_EVT_INDEX, racer);
+                    end
+                end
+            end
+        end
+
+        // Arm and enable commands held by traffic of one message per four
+        // cycles, cut by resets of 20 and 48 edges
+        bridge_fixed(4, 4);
+        foreach (reset_lengths[r]) begin
+            for (int offset = 1; offset <= 2; offset++) begin
+                if (cut_skip()) begin
+                    index++;
+                    continue;
+                end
+                fork
+                    paced_traffic(queue_list, 4);
+                join_none
+                wait_cycles(200);
+                cut_command_case(index % 2 == 0 ? CMD_ENABLE : CMD_ARM, command_queues[index], offset,
+                                 reset_lengths[r], index % 2 == 0 ? NEXT_READ : NEXT_WRITE);
+                index++;
+                while (traffic_on) begin
+                    @(core_edge);
+                end
+                wait_idle(20000);
+            end
+        end
+
+        trace_enable = 0;
+        model::note($sformatf("cut_access: %0d of %0d cases failed", cut_failed_cases, cut_cases));
+        final_checks();
+    endtask
+
+    // ========================================================================
+    // Queue commands during traffic
+    // ========================================================================
+
+    // The release unit starts a queue command only in a cycle with no
+    // release in its pipeline, and the interface definition states no bound
+    // for the wait. The run times arm, enable and read-context commands at
+    // the control port, in core cycles from the edge that takes the
+    // command's address and data to the edge that raises its response,
+    // during one-beat traffic at the sustained rate, as the throughput runs
+    // drive it, and at one message per 3, 4, 5 and 6 cycles. With
+    // +command_bound=N a command above N cycles fails. Without it the run
+    // only measures, and fails a command not answered within
+    // +command_timeout (20,000) cycles after its traffic has ended.
+    //
+    // The release latency of the interface definition, section 4.7, is
+    // taken for every release that overlaps a command outstanding at the
+    // control port: under each load, and for single messages with no other
+    // release waiting, the conditions of that section, with the command
+    // swept across the release.
+
+    localparam int COMMAND_WARM = 300;
+
+    int command_bound      = -1;
+    int command_timeout    = 20000;
+    int command_wait_worst = -1;
+
+    // One command, timed at the port. The depth that a read context loads
+    // is one that its queue had at some cycle of the command (interface
+    // definition, section 5.5), so it is at most the completions pending
+    // at their peak during the command.
+    task automatic timed_command(input int queue, input int command, input string load, output int cycles);
+        control_request  request;
+        longint unsigned issued;
+        longint unsigned taken;
+        string           name = command_name(command);
+        reg_write(REG_Q_SELECT, queue);
+        if (command == CMD_ARM) begin
+            model::on_arm_request(queue);
+        end
+        queues[queue].pending_peak = queues[queue].pending.size();
+        request = requests::make(REQUEST_WRITE, REG_Q_COMMAND, command, 4'hF, 0);
+        issued        = cycle;
+        command_since = cycle;
+        control_requests.push_back(request);
+        while (!request.done && (traffic_on || cycle < (traffic_end > issued ? traffic_end : issued)
+                                                       + longint'(command_timeout))) begin
+            @(core_edge);
+        end
+        command_since    = NEVER;
+        command_last_end = cycle;
+        if (!request.done) begin
+            model::fail($sformatf("%s command of queue %0d at load %s not answered %0d cycles after its traffic ended",
+                                  name, queue, load, command_timeout));
+            finish_run();
+        end
+        requests::expect_okay(request);
+        taken  = aw_edge > w_edge ? aw_edge : w_edge;
+        cycles = 2 * int'(bvalid_edge - taken);
+        if (cycles > 40 || load == "idle") begin
+            model::note($sformatf("%s command at load %s: %0d cycles, answered %s", name, load, cycles,
+                                  load == "idle" ? "with no traffic"
+                                                 : (traffic_on ? "during the traffic"
+                                                               : $sformatf("%0d cycles after the last completion",
+                                                                           cycle - traffic_end))));
+        end
+        if (command == CMD_ARM) begin
+            model::on_arm_done(queue);
+        end else if (command == CMD_ENABLE) begin
+            model::on_enable(queue, 1);
+        end else begin
+            logic [31:0] status;
+            reg_read(REG_Q_STATUS, status);
+            if (int'(status[15:0]) > queues[queue].pending_peak) begin
+                model::fail($sformatf("queue %0d: depth %0d read by a read context at load %s, at most %0d completions pending",
+                                      queue, status[15:0], load, queues[queue].pending_peak));
+            end
+        end
+        if (command_bound >= 0 && cycles > command_bound) begin
+            model::fail($sformatf("%s command at load %s took %0d cycles, above the bound of %0d", name, load, cycles,
+                                  command_bound));
+        end
+        if (cycles > command_wait_worst) begin
+            command_wait_worst = cycles;
+        end
+    endtask
+
+    // Commands one after another during a stretch of traffic, from
+    // COMMAND_WARM cycles into it until it ends, the first of them an arm,
+    // an enable and a read context in turn over three stretches
+    task automatic command_load(int queue_list [$], int spare_queues [$], int spacing, string load);
+        int              commands [$] = '{CMD_ARM, CMD_ENABLE, CMD_READ_CONTEXT};
+        int              worst        = -1;
+        int              count        = 0;
+        longint unsigned releases;
+        longint unsigned begun;
+        command_release_worst = -1;
+        for (int first = 0; first < 3; first++) begin
+            int stretch_worst = -1;
+            int issued        = 0;
+            if (spacing >= 0) begin
+                fork
+                    paced_traffic(queue_list, spacing);
+                join_none
+                wait_cycles(COMMAND_WARM);
+            end
+            releases = completions_written;
+            begun    = cycle;
+            do begin
+                int cycles;
+                int command = commands[(first + issued) % 3];
+                int queue   = command == CMD_READ_CONTEXT ? queue_list[count % queue_list.size()] : spare_queues[issued % 3];
+                timed_command(queue, command, load, cycles);
+                if (cycles > stretch_worst) begin
+                    stretch_worst = cycles;
+                end
+                issued++;
+                count++;
+            end while (spacing >= 0 ? traffic_on : issued < 3);
+            if (spacing >= 0) begin
+                model::note($sformatf("load %s: %0d commands from cycle %0d, the first %s command, longest %0d cycles; %0d releases in those %0d cycles",
+                                      load, issued, begun, command_name(commands[first]),
+                                      stretch_worst, completions_written - releases, cycle - begun));
+                wait_idle(20000);
+            end
+            if (stretch_worst > worst) begin
+                worst = stretch_worst;
+            end
+            if (spacing < 0) begin
+                break;
+            end
+        end
+        $display("FIGURE command_wait_cycles_%s %0d", load, worst);
+        if (spacing >= 0) begin
+            $display("FIGURE command_release_latency_%s %0d", load, command_release_worst);
+        end
+    endtask
+
+    task automatic test_command_wait();
+        int queue_list [$];
+        int spare_queues [$];
+        int spacings [$] = '{0, 3, 4, 5, 6};
+
+        void'($value$plusargs("command_bound=%d", command_bound));
+        void'($value$plusargs("command_timeout=%d", command_timeout));
+        axil_timeout = 1000000;
+        spread_queues(32, queue_list);
+        setup_events(EVENT_BASE, 10, 16'(model::rand32()));
+        foreach (queue_list[i]) begin
+            setup_queue(queue_list[i], ring_base(queue_list[i], 0), 6, 16'(model::rand32()), 1, 0);
+        end
+        for (int i = 0; i < 3; i++) begin
+            spare_queues.push_back(num_queues - 1 - 2 * i);
+            setup_queue(spare_queues[i], ring_base(spare_queues[i], 0), 4, 16'(model::rand32()), 0, 0);
+        end
+        bridge_fixed(4, 4);
+
+        command_load(queue_list, spare_queues, -1, "idle");
+        foreach (spacings[i]) begin
+            command_load(queue_list, spare_queues, spacings[i], spacings[i] == 0 ? "sustained" : $sformatf("%0d", spacings[i]));
+        end
+        $display("FIGURE command_wait_cycles %0d", command_wait_worst);
+
+        // Single releases under the conditions of section 4.7, each with a
+        // command, its Q_SELECT write and then its Q_COMMAND write, started
+        // from 16 cycles before its message is offered to 27 cycles after it
+        bridge_fixed(1, 1);
+        command_release_worst = -1;
+        for (int delay = -16; delay < 28; delay++) begin
+            int     slot;
+            message msg;
+            int     command = delay % 3 == 0 ? CMD_ARM : (delay % 3 == 1 ? CMD_ENABLE : CMD_READ_CONTEXT);
+            int     queue   = command == CMD_READ_CONTEXT ? queue_list[delay & 7] : spare_queues[delay & 1];
+            get_slot(0, 1, slot);
+            msg = model::new_message(slot, queue_list[(delay + 3) & 7], delay % 2 == 0);
+            void'(model::add_write(msg, 1, 0));
+            fork
+                begin
+                    if (delay < 0) begin
+                        wait_cycles(-delay);
+                    end
+                    model::send_message(msg);
+                end
+                begin
+                    int cycles;
+                    if (delay > 0) begin
+                        wait_cycles(delay);
+                    end
+                    timed_command(queue, command, "single", cycles);
+                end
+            join
+            wait_until_credited(msg, 2000);
+            wait_cycles(8);
+        end
+        $display("FIGURE command_release_latency %0d", command_release_worst);
+        final_checks();
+    endtask
+
+    // ========================================================================
     // Random stress
     // ========================================================================
 
@@ -2919,6 +3607,8 @@
             "one_queue":  watchdog_limit = 60000;
             "even_slots": watchdog_limit = 60000;
             "cases":      watchdog_limit = 300000;
+            "cut_access": watchdog_limit = 1500000;
+            "command_wait": watchdog_limit = 520000;
             default:      watchdog_limit = 120000;
         endcase
         start_up();
@@ -2936,6 +3626,21 @@
             "reset_pulse": test_reset_pulse();
             "stress":     test_stress();
             "cases":      test_cases();
+            // The bench keeps to twelve runs, so cut_access also performs
+            // the cases of ctl_reset with its hysteresis part, and
+            // command_wait those of control. A single cut_access case runs
+            // alone.
+            "cut_access": begin
+                if (!$test$plusargs("cut_case=")) begin
+                    test_ctl_reset();
+                    test_hysteresis_reset();
+                end
+                test_cut_access();
+            end
+            "command_wait": begin
+                test_control();
+                test_command_wait();
+            end
             default:      model::fail($sformatf("unknown test %s", test));
         endcase
         if ($test$plusargs("hysteresis")) begin
