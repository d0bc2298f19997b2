module pie_top_tb;

    import pie_ref_model::*;
    import pie_tb_pkg::*;

    // register map
    localparam bit [11:0] ID          = 12'h000;
    localparam bit [11:0] SCRATCH     = 12'h004;
    localparam bit [11:0] CTRL        = 12'h010;
    localparam bit [11:0] STATUS      = 12'h014;
    localparam bit [11:0] KEY_DATA0   = 12'h020;
    localparam bit [11:0] KEY_WRITE   = 12'h030;
    localparam bit [11:0] BIST_CTRL   = 12'h040;
    localparam bit [11:0] BIST_STATUS = 12'h044;
    localparam bit [11:0] BIST_FAIL   = 12'h048;
    localparam bit [11:0] ERR_COUNT   = 12'h100;

    localparam bit [31:0] ID_VALUE      = 32'h5049_4501;
    localparam int        BIST_ACCESSES = 5120;

    // fixed key indices
    localparam int KEY_MAIN    = 1;
    localparam int KEY_DISABLED = 200;
    localparam int KEY_SPARE   = 9;
    localparam int KEY_PROBE   = 20;
    localparam int KEY_STEADY  = 21;

    // clocks and resets

    real  period_ns = 1.0;
    logic clk       = 0;
    logic pclk      = 0;
    logic rst_n     = 0;
    logic presetn   = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // pclk runs at 10 ns with an odd phase against clk. A timed access stretches one low phase
    // to move the phase, which the asynchronous apb side must take.
    real pclk_stretch_ns = 0.0;

    initial begin
        #3.37;
        forever begin
            #5.0 pclk = 1;
            #5.0 pclk = 0;
            if (pclk_stretch_ns > 0.0) begin
                #(pclk_stretch_ns);
                pclk_stretch_ns = 0.0;
            end
        end
    end

    // stream index 0 to 3 for receive pipes, 4 to 7 for transmit pipes

    logic [7:0][127:0] in_tdata   = '0;
    logic [7:0][15:0]  in_tkeep   = '0;
    logic [7:0]        in_tlast   = '0;
    logic [7:0][63:0]  in_tuser   = '0;
    logic [7:0]        in_tvalid  = '0;
    wire  [7:0]        in_tready;
    wire  [7:0][127:0] out_tdata;
    wire  [7:0][15:0]  out_tkeep;
    wire  [7:0]        out_tlast;
    wire  [7:0][31:0]  out_tuser;
    wire  [7:0]        out_tvalid;
    logic [7:0]        out_tready = '1;

    logic [11:0] apb_paddr   = '0;
    logic        apb_psel    = 0;
    logic        apb_penable = 0;
    logic        apb_pwrite  = 0;
    logic [31:0] apb_pwdata  = '0;
    logic [3:0]  apb_pstrb   = '0;
    logic [2:0]  apb_pprot   = '0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    logic        scan_en   = 0;
    logic        test_mode = 0;
    logic [4:0]  scan_in   = '0;
    wire  [4:0]  scan_out;

    pie_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .pclk           (pclk),
        .presetn        (presetn),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_pstrb      (apb_pstrb),
        .apb_pprot      (apb_pprot),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .trn_rx0_tdata  (in_tdata[0]),
        .trn_rx0_tkeep  (in_tkeep[0]),
        .trn_rx0_tlast  (in_tlast[0]),
        .trn_rx0_tuser  (in_tuser[0]),
        .trn_rx0_tvalid (in_tvalid[0]),
        .trn_rx0_tready (in_tready[0]),
        .dma_rx0_tdata  (out_tdata[0]),
        .dma_rx0_tkeep  (out_tkeep[0]),
        .dma_rx0_tlast  (out_tlast[0]),
        .dma_rx0_tuser  (out_tuser[0]),
        .dma_rx0_tvalid (out_tvalid[0]),
        .dma_rx0_tready (out_tready[0]),
        .trn_rx1_tdata  (in_tdata[1]),
        .trn_rx1_tkeep  (in_tkeep[1]),
        .trn_rx1_tlast  (in_tlast[1]),
        .trn_rx1_tuser  (in_tuser[1]),
        .trn_rx1_tvalid (in_tvalid[1]),
        .trn_rx1_tready (in_tready[1]),
        .dma_rx1_tdata  (out_tdata[1]),
        .dma_rx1_tkeep  (out_tkeep[1]),
        .dma_rx1_tlast  (out_tlast[1]),
        .dma_rx1_tuser  (out_tuser[1]),
        .dma_rx1_tvalid (out_tvalid[1]),
        .dma_rx1_tready (out_tready[1]),
        .trn_rx2_tdata  (in_tdata[2]),
        .trn_rx2_tkeep  (in_tkeep[2]),
        .trn_rx2_tlast  (in_tlast[2]),
        .trn_rx2_tuser  (in_tuser[2]),
        .trn_rx2_tvalid (in_tvalid[2]),
        .trn_rx2_tready (in_tready[2]),
        .dma_rx2_tdata  (out_tdata[2]),
        .dma_rx2_tkeep  (out_tkeep[2]),
        .dma_rx2_tlast  (out_tlast[2]),
        .dma_rx2_tuser  (out_tuser[2]),
        .dma_rx2_tvalid (out_tvalid[2]),
        .dma_rx2_tready (out_tready[2]),
        .trn_rx3_tdata  (in_tdata[3]),
        .trn_rx3_tkeep  (in_tkeep[3]),
        .trn_rx3_tlast  (in_tlast[3]),
        .trn_rx3_tuser  (in_tuser[3]),
        .trn_rx3_tvalid (in_tvalid[3]),
        .trn_rx3_tready (in_tready[3]),
        .dma_rx3_tdata  (out_tdata[3]),
        .dma_rx3_tkeep  (out_tkeep[3]),
        .dma_rx3_tlast  (out_tlast[3]),
        .dma_rx3_tuser  (out_tuser[3]),
        .dma_rx3_tvalid (out_tvalid[3]),
        .dma_rx3_tready (out_tready[3]),
        .dma_tx0_tdata  (in_tdata[4]),
        .dma_tx0_tkeep  (in_tkeep[4]),
        .dma_tx0_tlast  (in_tlast[4]),
        .dma_tx0_tuser  (in_tuser[4]),
        .dma_tx0_tvalid (in_tvalid[4]),
        .dma_tx0_tready (in_tready[4]),
        .trn_tx0_tdata  (out_tdata[4]),
        .trn_tx0_tkeep  (out_tkeep[4]),
        .trn_tx0_tlast  (out_tlast[4]),
        .trn_tx0_tuser  (out_tuser[4]),
        .trn_tx0_tvalid (out_tvalid[4]),
        .trn_tx0_tready (out_tready[4]),
        .dma_tx1_tdata  (in_tdata[5]),
        .dma_tx1_tkeep  (in_tkeep[5]),
        .dma_tx1_tlast  (in_tlast[5]),
        .dma_tx1_tuser  (in_tuser[5]),
        .dma_tx1_tvalid (in_tvalid[5]),
        .dma_tx1_tready (in_tready[5]),
        .trn_tx1_tdata  (out_tdata[5]),
        .trn_tx1_tkeep  (out_tkeep[5]),
        .trn_tx1_tlast  (out_tlast[5]),
        .trn_tx1_tuser  (out_tuser[5]),
        .trn_tx1_tvalid (out_tvalid[5]),
        .trn_tx1_tready (out_tready[5]),
        .dma_tx2_tdata  (in_tdata[6]),
        .dma_tx2_tkeep  (in_tkeep[6]),
        .dma_tx2_tlast  (in_tlast[6]),
        .dma_tx2_tuser  (in_tuser[6]),
        .dma_tx2_tvalid (in_tvalid[6]),
        .dma_tx2_tready (in_tready[6]),
        .trn_tx2_tdata  (out_tdata[6]),
        .trn_tx2_tkeep  (out_tkeep[6]),
        .trn_tx2_tlast  (out_tlast[6]),
        .trn_tx2_tuser  (out_tuser[6]),
        .trn_tx2_tvalid (out_tvalid[6]),
        .trn_tx2_tready (out_tready[6]),
        .dma_tx3_tdata  (in_tdata[7]),
        .dma_tx3_tkeep  (in_tkeep[7]),
        .dma_tx3_tlast  (in_tlast[7]),
        .dma_tx3_tuser  (in_tuser[7]),
        .dma_tx3_tvalid (in_tvalid[7]),
        .dma_tx3_tready (in_tready[7]),
        .trn_tx3_tdata  (out_tdata[7]),
        .trn_tx3_tkeep  (out_tkeep[7]),
        .trn_tx3_tlast  (out_tlast[7]),
        .trn_tx3_tuser  (out_tuser[7]),
        .trn_tx3_tvalid (out_tvalid[7]),
        .trn_tx3_tready (out_tready[7])
    );

    // bench state

    random           rng;
    pipe_model       models[8];
    key_t            key_table[256];
    bit              key_known[256] = '{default: 0};
    longint          cycle = 0;
    int              errors = 0;
    string           test_name;
    longint          watchdog_ns = 0;
    int              serial = 0;

    input_packet     send_queue[8][$];
    input_packet     current_input[8];
    int              beat_index[8] = '{default: 0};
    expected_packet  expect_queue[8][$];
    expected_packet  expect_current[8];
    int              expect_offset[8] = '{default: 0};
    int              expect_alive[8] = '{default: 0};
    int              gap_percent[8] = '{default: 0};
    int              drop_percent[8] = '{default: 0};
    int              stall_percent[8] = '{default: 0};
    int              stall_left[8] = '{default: 0};
    int              ready_period[8] = '{default: 0};
    bit              ready_hold[8] = '{default: 0};
    int              idle_left[8] = '{default: 0};
    bit              pause_input[8] = '{default: 0};

    bit              held_valid[8] = '{default: 0};
    bit [127:0]      held_data[8] = '{default: 0};
    bit [15:0]       held_keep[8] = '{default: 0};
    bit              held_last[8] = '{default: 0};
    bit [31:0]       held_user[8] = '{default: 0};

    bit              powered = 0;
    int              core_reset_cycles = 0;
    int              flush_countdown = 0;
    int              reset_quiet = 0;
    bit              reset_port_reported = 0;

    // edges of clk since rst_n fell and since it rose, and how often the check met activity
    bit              edge_window = 0;
    bit              edge_window_test = 0;
    int              fall_edges = 0;
    int              rise_edges = 0;
    bit [7:0]        presented_at_rise = '0;
    int              edge_windows = 0;
    int              ready_at_fall = 0;
    int              valid_at_fall = 0;
    int              held_at_rise = 0;

    bit [3:0]        valid_history[8] = '{default: 0};

    // expected sram accesses
    longint          key_writes = 0;
    longint          key_reads[2] = '{default: 0};
    longint          bist_runs = 0;
    longint          bist_stopped[18] = '{default: 0};
    longint          context_reads[8] = '{default: 0};
    longint          context_writes[8] = '{default: 0};
    longint unsigned enable_base[string];
    string           sram_path[18];

    // throughput window
    bit              window_open = 0;
    longint          window_bytes[2] = '{default: 0};

    // key copy activity, sampled after each edge
    longint unsigned key_enable_seen[2] = '{default: 0};
    longint unsigned key_write_seen[2] = '{default: 0};
    longint          key_read_log[2][$];
    longint          key_write_log[$];

    // reporting

    function automatic void fail(string message);
        errors++;
        if (errors <= 30)
            $display("ERROR at %0t ps: %s", $time, message);
    endfunction

    function automatic int min_int(int a, int b);
        return a < b ? a : b;
    endfunction

    // expected packets

    function automatic expected_packet expect_packet(input_packet packet, conversion result);
        expected_packet expected = new();
        expected.pipe   = packet.pipe;
        expected.serial = packet.serial;
        expected.alternatives.push_back(result);
        return expected;
    endfunction

    function automatic void queue_packet(input_packet packet, expected_packet expected);
        packet.expected = expected;
        send_queue[packet.pipe].push_back(packet);
        expect_queue[packet.pipe].push_back(expected);
    endfunction

    function automatic key_t lookup_key(input_packet packet);
        int index = packet.key_index();
        if (!key_known[index])
            fail($sformatf("bench: key %0d used before it was written", index));
        return key_table[index];
    endfunction

    function automatic expected_packet send(input_packet packet);
        conversion      result;
        expected_packet expected;
        packet.serial = serial++;
        result        = models[packet.pipe].convert(lookup_key(packet), packet.tuser, packet.bytes);
        packet.context_read = result.context_read;
        packet.write_back   = result.write_back;
        expected = expect_packet(packet, result);
        expected.context_free = !result.context_read && !result.write_back;
        queue_packet(packet, expected);
        return expected;
    endfunction

    // both key versions lead to the same model state for a one-packet flow without checks
    function automatic expected_packet send_either(input_packet packet, key_t first, key_t second);
        conversion      result;
        expected_packet expected;
        packet.serial = serial++;
        result        = models[packet.pipe].convert(first, packet.tuser, packet.bytes);
        expected      = expect_packet(packet, result);
        result        = models[packet.pipe].convert(second, packet.tuser, packet.bytes);
        expected.alternatives.push_back(result);
        packet.context_read   = 0;
        packet.write_back     = 0;
        expected.context_free = 1;
        queue_packet(packet, expected);
        return expected;
    endfunction

    function automatic string compare_beat(conversion expected, int offset, bit [127:0] data,
                                           bit [15:0] keep, bit last, bit [31:0] user);
        int         total       = expected.data.size();
        int         count       = total - offset;
        bit         expect_last = offset + 16 >= total;
        bit [15:0]  expect_keep;
        bit [127:0] expect_data = '0;
        bit [31:0]  expect_user;
        if (count > 16)
            count = 16;
        if (count < 0)
            count = 0;
        expect_keep = (count == 16) ? 16'hFFFF : 16'((17'h1 << count) - 1);
        for (int i = 0; i < count; i++)
            expect_data[8 * i +: 8] = expected.data[offset + i];
        expect_user = expect_last ? expected.tuser : 32'h0;
        if (keep !== expect_keep)
            return $sformatf("tkeep %h, expected %h", keep, expect_keep);
        if (last !== expect_last)
            return $sformatf("tlast %b, expected %b", last, expect_last);
        if (data !== expect_data)
            return $sformatf("tdata %h, expected %h", data, expect_data);
        if (user !== expect_user)
            return $sformatf("tuser %h, expected %h", user, expect_user);
        return "";
    endfunction

    // monitors and drivers, all in one process at the rising edge

    task automatic check_beat(int p);
        expected_packet expected;
        conversion      reference;
        string          problem;
        string          first_problem = "";
        bit [127:0]     data          = out_tdata[p];
        bit [15:0]      keep          = out_tkeep[p];
        bit             last          = out_tlast[p];
        bit [31:0]      user          = out_tuser[p];
        int             offset;

        if (expect_current[p] == null) begin
            if (expect_queue[p].size() == 0) begin
                fail($sformatf("%s: output beat with no packet expected (tkeep %h tlast %b tuser %h)",
                               pipe_name(p), keep, last, user));
                return;
            end
            expect_current[p]                 = expect_queue[p].pop_front();
            expect_current[p].first_out_cycle = cycle;
            expect_offset[p]                  = 0;
            expect_alive[p]                   = (1 << expect_current[p].alternatives.size()) - 1;
        end
        expected = expect_current[p];
        offset   = expect_offset[p];

        if (expect_alive[p] != 0) begin
            for (int a = 0; a < expected.alternatives.size(); a++) begin
                if (expect_alive[p][a]) begin
                    problem = compare_beat(expected.alternatives[a], offset, data, keep, last, user);
                    if (problem != "") begin
                        expect_alive[p][a] = 0;
                        if (first_problem == "")
                            first_problem = problem;
                    end
                end
            end
            if (expect_alive[p] == 0)
                fail($sformatf("%s packet %0d beat %0d of %0d: %s", pipe_name(p), expected.serial,
                               offset / 16, (expected.output_bytes() + 15) / 16, first_problem));
        end

        reference = expected.alternatives[0];
        for (int i = 0; i < 16; i++) begin
            if (keep[i]) begin
                if (expected.keep_received)
                    expected.received.push_back(data[8 * i +: 8]);
                if (window_open && offset + i < reference.data.size() && !reference.pi_byte[offset + i])
                    window_bytes[p >= 4]++;
            end
        end
        expect_offset[p] = offset + 16;

        if (last) begin
            for (int a = expected.alternatives.size() - 1; a >= 0; a--)
                if (expect_alive[p][a])
                    expected.matched = a;
            expected.done     = 1;
            expect_current[p] = null;
        end
    endtask

    task automatic monitor_output(int p);
        if (out_tvalid[p] === 1'b1 && out_tready[p])
            check_beat(p);

        // a beat that waits must stay as it is
        if (held_valid[p] && rst_n && reset_quiet == 0) begin
            if (out_tvalid[p] !== 1'b1)
                fail($sformatf("%s: tvalid fell before the beat moved", pipe_name(p)));
            else if (out_tdata[p] !== held_data[p] || out_tkeep[p] !== held_keep[p]
                     || out_tlast[p] !== held_last[p] || out_tuser[p] !== held_user[p])
                fail($sformatf("%s: output beat changed before it moved", pipe_name(p)));
        end
        held_valid[p] = out_tvalid[p] === 1'b1 && !out_tready[p];
        held_data[p]  = out_tdata[p];
        held_keep[p]  = out_tkeep[p];
        held_last[p]  = out_tlast[p];
        held_user[p]  = out_tuser[p];
    endtask

    task automatic drive_input(int p, bit abort);
        input_packet packet = current_input[p];
        bit          moved  = in_tvalid[p] && in_tready[p] === 1'b1;
        int          first;
        int          count;
        bit [127:0]  data;
        bit [15:0]   keep;
        longint unsigned noise;

        if (moved) begin
            if (beat_index[p] == 0) begin
                packet.first_accept_cycle = cycle;
                packet.expected.accept_cycle = cycle;
                key_reads[p >= 4]++;
                if (packet.context_read)
                    context_reads[p]++;
            end
            packet.moved.push_back(cycle);
            beat_index[p]++;
            idle_left[p] = packet.gap_before(beat_index[p]);
            if (beat_index[p] == packet.beats()) begin
                packet.last_accept_cycle = cycle;
                packet.done              = 1;
                if (packet.write_back)
                    context_writes[p]++;
                current_input[p] = null;
            end
        end

        // a core reset drops the packet in progress and everything queued behind it
        if (abort) begin
            if (current_input[p] != null) begin
                if (current_input[p].first_accept_cycle >= 0
                    && cycle - current_input[p].first_accept_cycle < 12)
                    fail($sformatf("bench: reset too close to the start of a packet on %s", pipe_name(p)));
            end
            current_input[p] = null;
            send_queue[p].delete();
            idle_left[p] = 0;
        end
        if (!rst_n) begin
            in_tvalid[p] <= 0;
            return;
        end
        if (in_tvalid[p] && !moved)
            return;

        // gaps that the packet asks for, and a source paused by the test
        if (idle_left[p] > 0) begin
            idle_left[p]--;
            in_tvalid[p] <= 0;
            return;
        end
        if (pause_input[p]) begin
            in_tvalid[p] <= 0;
            return;
        end

        if (current_input[p] == null && send_queue[p].size() > 0 && send_queue[p][0].start_cycle <= cycle) begin
            current_input[p] = send_queue[p].pop_front();
            beat_index[p]    = 0;
        end
        packet = current_input[p];
        if (packet == null || (gap_percent[p] > 0 && rng.chance(gap_percent[p]))) begin
            in_tvalid[p] <= 0;
            return;
        end

        first = 16 * beat_index[p];
        count = min_int(16, packet.bytes.size() - first);
        keep  = '0;
        for (int i = 0; i < 16; i++) begin
            if (i < count) begin
                data[8 * i +: 8] = packet.bytes[first + i];
                keep[i]          = 1;
            end else begin
                data[8 * i +: 8] = rng.data_byte();
            end
        end
        noise = rng.next();
        in_tdata[p]  <= data;
        in_tkeep[p]  <= keep;
        in_tlast[p]  <= first + count == packet.bytes.size();
        in_tuser[p]  <= beat_index[p] == 0 ? packet.tuser : noise;
        in_tvalid[p] <= 1;
        packet.presented.push_back(cycle + 1);
    endtask

    task automatic drive_ready(int p);
        bit ready = 1;
        if (ready_hold[p])
            ready = 0;
        else if (stall_left[p] > 0) begin
            stall_left[p]--;
            ready = 0;
        end else if (stall_percent[p] > 0 && rng.chance(stall_percent[p])) begin
            stall_left[p] = rng.range(4, 40);
            ready         = 0;
        end else if (drop_percent[p] > 0 && out_tready[p] && rng.chance(drop_percent[p]))
            ready = 0;
        else if (ready_period[p] > 0 && cycle % ready_period[p] != 0)
            ready = 0;
        out_tready[p] <= ready;
    endtask

    // expectations of packets caught by a core reset are dropped once the reset has acted
    task automatic flush_pipes();
        for (int p = 0; p < 8; p++) begin
            expect_queue[p].delete();
            expect_current[p] = null;
            models[p].core_reset();
        end
    endtask

    // a finished packet may be caught only when it has no context access and its key read is done
    task automatic check_reset_abort();
        for (int p = 0; p < 8; p++) begin
            expected_packet pending[$] = expect_queue[p];
            if (expect_current[p] != null)
                pending.push_front(expect_current[p]);
            foreach (pending[i]) begin
                bit in_progress = current_input[p] != null && current_input[p].expected == pending[i];
                bit settled     = pending[i].context_free && pending[i].accept_cycle >= 0
                                  && cycle - pending[i].accept_cycle >= 12;
                if (!in_progress && !settled) begin
                    fail($sformatf("bench: reset while a finished packet drains on %s", pipe_name(p)));
                    break;
                end
            end
        end
    endtask

    // Counted from the edge after rst_n falls, input tready is low from the third sample and output
    // tvalid from the fourth. Both stay low up to the fourth edge after it rises, and a beat held at
    // that edge moves at the fifth, since the slice is empty. Test mode bypasses the synchronizers.
    task automatic check_reset_edges();
        if (!rst_n) begin
            if (!edge_window || rise_edges > 0) begin
                edge_window       = 1;
                edge_window_test  = 0;
                fall_edges        = 0;
                rise_edges        = 0;
                presented_at_rise = '0;
                edge_windows++;
            end
            fall_edges++;
        end else if (edge_window) begin
            fall_edges++;
            rise_edges++;
        end
        if (!edge_window)
            return;
        if (test_mode)
            edge_window_test = 1;

        if (powered && !edge_window_test) begin
            for (int p = 0; p < 8; p++) begin
                if (rise_edges <= 4 && fall_edges >= 3 && in_tready[p] !== 1'b0)
                    fail($sformatf("%s: tready %b at edge %0d after rst_n fell (%0d after it rose)",
                                   pipe_name(p), in_tready[p], fall_edges, rise_edges));
                if (rise_edges <= 4 && fall_edges >= 4 && out_tvalid[p] !== 1'b0)
                    fail($sformatf("%s: output tvalid %b at edge %0d after rst_n fell (%0d after it rose)",
                                   pipe_name(p), out_tvalid[p], fall_edges, rise_edges));
                if (fall_edges == 1 && in_tready[p] === 1'b1)
                    ready_at_fall++;
                if (fall_edges == 1 && out_tvalid[p] === 1'b1)
                    valid_at_fall++;
                if (rise_edges == 4 && in_tvalid[p])
                    presented_at_rise[p] = 1;
                if (rise_edges == 5 && presented_at_rise[p]) begin
                    held_at_rise++;
                    if (in_tready[p] !== 1'b1)
                        fail($sformatf("%s: a beat waiting at the fourth edge after rst_n rose did not move at the fifth",
                                       pipe_name(p)));
                end
            end
        end
        if (rise_edges >= 5)
            edge_window = 0;
    endtask

    always @(posedge clk) begin
        bit abort;
        abort = !rst_n && core_reset_cycles == 0;

        cycle <= cycle + 1;
        core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
        if (!rst_n)
            reset_quiet <= 8;
        else if (reset_quiet > 0)
            reset_quiet <= reset_quiet - 1;

        if (abort) begin
            check_reset_abort();
            flush_countdown = 4;
            reset_port_reported = 0;
        end

        // ports must refuse transfers while the core domain is in reset
        if (core_reset_cycles >= 5 && !reset_port_reported) begin
            for (int p = 0; p < 8; p++) begin
                if (in_tready[p] !== 1'b0 || out_tvalid[p] !== 1'b0) begin
                    fail($sformatf("%s: tready %b or tvalid %b during core reset", pipe_name(p),
                                   in_tready[p], out_tvalid[p]));
                    reset_port_reported = 1;
                end
            end
        end

        check_reset_edges();

        // tready only within four cycles of tvalid
        for (int p = 0; p < 8; p++) begin
            if (powered && in_tready[p] !== 1'b0 && valid_history[p] == 4'b0000)
                fail($sformatf("%s: tready %b with tvalid low in the four cycles before", pipe_name(p),
                               in_tready[p]));
            valid_history[p] = {valid_history[p][2:0], in_tvalid[p]};
        end

        // outputs are judged once the power-on reset has acted
        for (int p = 0; p < 8; p++) begin
            if (powered)
                monitor_output(p);
            drive_input(p, abort);
            drive_ready(p);
        end

        if (flush_countdown > 0) begin
            flush_countdown--;
            if (flush_countdown == 0)
                flush_pipes();
        end
    end

    // key copy accesses per cycle, sampled after the edge
    always @(negedge clk) begin
        for (int d = 0; d < 2; d++) begin
            string           path;
            longint unsigned enables;
            longint unsigned writes;
            path = sram_path[16 + d];
            if (path != "" && pie_sram_stats_pkg::enable_cycles.exists(path)) begin
                enables = pie_sram_stats_pkg::enable_cycles[path];
                writes  = pie_sram_stats_pkg::write_cycles[path];
                if (enables - key_enable_seen[d] > writes - key_write_seen[d])
                    key_read_log[d].push_back(cycle);
                if (d == 0 && writes != key_write_seen[d])
                    key_write_log.push_back(cycle);
                key_enable_seen[d] = enables;
                key_write_seen[d]  = writes;
            end
        end
    end

    // apb master. The test thread posts a request and this process drives it, because Verilator
    // runs nonblocking assignments of a task called from an initial block as blocking ones,
    // which would race the design's flops.

    bit          apb_start = 0;
    bit          apb_finished = 0;
    int          apb_phase = 0;
    int          apb_waited = 0;
    bit          request_write = 0;
    bit [11:0]   request_address = 0;
    bit [31:0]   request_data = 0;
    bit [3:0]    request_strobe = 0;
    bit [31:0]   result_data = 0;
    bit          result_error = 0;
    bit          result_aborted = 0;
    realtime     apb_setup_ns = 0;
    realtime     apb_end_ns = 0;
    bit          setup_in_reset = 0;

    always @(posedge pclk) begin
        // no pready while presetn is asserted
        if (!presetn && apb_pready !== 1'b0 && powered)
            fail("apb_pready given while presetn is asserted");

        // with setup_in_reset the master goes on through an apb reset, as a master on another reset may
        if (!presetn && !setup_in_reset) begin
            if (apb_phase != 0) begin
                result_aborted = 1;
                result_error   = 0;
                apb_finished   = 1;
            end
            apb_phase = 0;
            apb_psel    <= 0;
            apb_penable <= 0;
        end else begin
            case (apb_phase)
                0: if (apb_start) begin
                    apb_start = 0;
                    apb_setup_ns = $realtime;
                    apb_psel    <= 1;
                    apb_penable <= 0;
                    apb_pwrite  <= request_write;
                    apb_paddr   <= request_address;
                    apb_pwdata  <= request_write ? request_data : 32'(rng.next());
                    apb_pstrb   <= request_write ? request_strobe : 4'h0;
                    apb_pprot   <= 3'(rng.next());
                    apb_phase   = 1;
                end
                1: begin
                    apb_penable <= 1;
                    apb_phase  = 2;
                    apb_waited = 0;
                end
                default: begin
                    if (apb_pready === 1'b1) begin
                        result_data    = apb_prdata;
                        result_error   = apb_pslverr;
                        result_aborted = 0;
                        apb_finished   = 1;
                        apb_end_ns     = $realtime;
                        apb_phase      = 0;
                        apb_psel    <= 0;
                        apb_penable <= 0;
                        apb_pwrite  <= 0;
                    end else if (++apb_waited > 5000) begin
                        fail($sformatf("apb access to %h never completed", apb_paddr));
                        result_data    = 0;
                        result_error   = 1;
                        result_aborted = 0;
                        apb_finished   = 1;
                        apb_phase      = 0;
                        apb_psel    <= 0;
                        apb_penable <= 0;
                    end
                end
            endcase
        end
    end

    task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                              output bit [31:0] read_data, output bit error, output bit aborted);
        request_write   = write;
        request_address = address;
        request_data    = data;
        request_strobe  = strobe;
        apb_finished    = 0;
        apb_start       = 1;
        while (!apb_finished)
            @(negedge pclk);
        read_data = result_data;
        error     = result_error;
        aborted   = result_aborted;
    endtask

    task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0,
                             bit [3:0] strobe = 4'hF);
        bit [31:0] read_data;
        bit        error;
        bit        aborted;
        apb_access(1, address, data, strobe, read_data, error, aborted);
        if (error !== expect_error)
            fail($sformatf("apb write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    endtask

    task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
        bit error;
        bit aborted;
        apb_access(0, address, 0, 0, data, error, aborted);
        if (error !== expect_error)
            fail($sformatf("apb read of %h: pslverr %b, expected %b", address, error, expect_error));
    endtask

    task automatic apb_check(bit [11:0] address, bit [31:0] expected, bit expect_error = 0);
        bit [31:0] data;
        apb_read(address, data, expect_error);
        if (data !== expected)
            fail($sformatf("apb read of %h: %h, expected %h", address, data, expected));
    endtask

    // the next access starts on a pclk rising edge at the given time
    task automatic apb_at(realtime when);
        realtime gap;
        int      cycles;
        @(posedge pclk);
        gap = when - $realtime - 10.0;
        if (gap < 0.0) begin
            fail($sformatf("bench: timed access at %0.3f ns is too late", when));
            return;
        end
        cycles = int'($floor(gap / 10.0));
        pclk_stretch_ns = gap - 10.0 * real'(cycles);
        repeat (cycles + 1) @(negedge pclk);
    endtask

    task automatic load_key_data(key_t key);
        bit [127:0] entry = encode_key(key);
        for (int w = 0; w < 4; w++)
            apb_write(KEY_DATA0 + 12'(4 * w), entry[32 * w +: 32]);
    endtask

    task automatic write_key(int index, key_t key);
        load_key_data(key);
        apb_write(KEY_WRITE, index);
        key_table[index] = key;
        key_known[index] = 1;
        key_writes++;
    endtask

    // waiting

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    function automatic bit drained();
        for (int p = 0; p < 8; p++)
            if (send_queue[p].size() != 0 || current_input[p] != null
                || expect_queue[p].size() != 0 || expect_current[p] != null)
                return 0;
        return 1;
    endfunction

    task automatic wait_drained(int limit = 20000);
        int waited = 0;
        while (!drained()) begin
            @(negedge clk);
            waited++;
            if (waited > limit) begin
                for (int p = 0; p < 8; p++)
                    if (expect_queue[p].size() != 0 || expect_current[p] != null)
                        fail($sformatf("%s: %0d packets never came out", pipe_name(p),
                                       expect_queue[p].size() + (expect_current[p] != null)));
                fail("traffic did not drain");
                for (int p = 0; p < 8; p++) begin
                    send_queue[p].delete();
                    current_input[p] = null;
                    expect_queue[p].delete();
                    expect_current[p] = null;
                end
                return;
            end
        end
    endtask

    task automatic wait_done(expected_packet expected, int limit = 5000);
        int waited = 0;
        while (!expected.done) begin
            @(negedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%s packet %0d never came out", pipe_name(expected.pipe), expected.serial));
                return;
            end
        end
    endtask

    task automatic pulse_core_reset(int low_cycles);
        @(negedge clk);
        rst_n = 0;
        repeat (low_cycles) @(negedge clk);
        rst_n = 1;
    endtask

    // sram access check

    function automatic string sram_name(int index);
        if (index < 16)
            return $sformatf("%s.u_context.%s", pipe_name(index / 2), index % 2 ? "u_ram_hi" : "u_ram_lo");
        return index == 16 ? "u_key_table.u_copy_rx" : "u_key_table.u_copy_tx";
    endfunction

    function automatic bit path_has(string path, string part);
        int length = part.len();
        for (int i = 0; i + length <= path.len(); i++)
            if (path.substr(i, i + length - 1) == part)
                return 1;
        return 0;
    endfunction

    // macros are matched by their instance names along the path, as a netlist may flatten the dots
    function automatic void find_srams();
        string path;
        for (int s = 0; s < 18; s++)
            sram_path[s] = "";
        foreach (pie_sram_stats_pkg::enable_cycles[path]) begin
            int found = -1;
            for (int s = 0; s < 18; s++) begin
                bit match;
                if (s < 16)
                    match = path_has(path, pipe_name(s / 2)) && path_has(path, "u_context")
                            && path_has(path, s % 2 ? "u_ram_hi" : "u_ram_lo");
                else
                    match = path_has(path, "u_key_table") && path_has(path, s == 16 ? "u_copy_rx" : "u_copy_tx");
                if (match) begin
                    if (found >= 0 || sram_path[s] != "")
                        fail($sformatf("bench: sram path %s is ambiguous", path));
                    found        = s;
                    sram_path[s] = path;
                end
            end
            if (found < 0)
                fail($sformatf("bench: sram path %s matches no macro", path));
        end
        for (int s = 0; s < 18; s++)
            if (sram_path[s] == "")
                fail($sformatf("bench: no sram model found for %s", sram_name(s)));
    endfunction

    function automatic void snapshot_srams();
        for (int s = 0; s < 18; s++)
            if (sram_path[s] != "") begin
                enable_base[sram_path[s]] = pie_sram_stats_pkg::enable_cycles[sram_path[s]];
                if (s >= 16) begin
                    key_enable_seen[s - 16] = pie_sram_stats_pkg::enable_cycles[sram_path[s]];
                    key_write_seen[s - 16]  = pie_sram_stats_pkg::write_cycles[sram_path[s]];
                end
            end
    endfunction

    function automatic void check_srams();
        for (int s = 0; s < 18; s++) begin
            longint expected;
            longint enables;
            if (sram_path[s] == "")
                continue;
            if (s < 16)
                expected = context_reads[s / 2] + context_writes[s / 2];
            else
                expected = key_writes + key_reads[s - 16];
            expected += bist_runs * BIST_ACCESSES + bist_stopped[s];
            enables = pie_sram_stats_pkg::enable_cycles[sram_path[s]] - enable_base[sram_path[s]];
            $display("SRAM %s enable cycles %0d access cycles %0d", sram_name(s), enables, expected);
            if (enables != expected)
                fail($sformatf("%s: %0d enable cycles against %0d accesses", sram_name(s), enables, expected));
        end
    endfunction

    function automatic longint sram_enables(int s);
        if (sram_path[s] == "")
            return 0;
        return longint'(pie_sram_stats_pkg::enable_cycles[sram_path[s]]);
    endfunction

    // words that are not zero in each SRAM model, as the models count them on request
    task automatic count_sram_words(output int unsigned nonzero[18]);
        pie_sram_stats_pkg::count_request++;
        @(negedge clk);
        for (int s = 0; s < 18; s++) begin
            nonzero[s] = 0;
            if (!pie_sram_stats_pkg::nonzero_words.exists(sram_path[s]))
                fail($sformatf("bench: no word count from %s", sram_name(s)));
            else
                nonzero[s] = pie_sram_stats_pkg::nonzero_words[sram_path[s]];
        end
    endtask

    // error counters against the model

    task automatic check_counters();
        for (int p = 0; p < 8; p++)
            for (int c = 0; c < 4; c++)
                apb_check(ERR_COUNT + 12'(16 * p + 4 * c), 32'(models[p].error_count[c]));
    endtask

    // configuration

    task automatic power_on();
        rst_n   = 0;
        presetn = 0;
        repeat (6) @(posedge pclk);
        powered = 1;
        find_srams();
        snapshot_srams();
        @(negedge pclk);
        presetn = 1;
        @(negedge clk);
        rst_n = 1;
        wait_cycles(40);
    endtask

    task automatic set_ctrl(bit [31:0] value);
        apb_write(CTRL, value);
    endtask

    function automatic key_t main_key();
        return make_key(0, 1, 0, 1, 1, 1, 3'b111, 16'hBEEF, 16'hFFFF, 32'h0);
    endfunction

    // equal formats and no checks, so that a packet shows app_tag and ref_offset alone
    function automatic key_t probe_key(int version);
        return make_key(0, 1, 0, 0, 1, 0, 3'b000, 16'h1000 + 16'(version), 16'h00FF ^ 16'(version),
                        32'h0101_0101 * 32'(version + 1));
    endfunction

    function automatic key_t invalid_key();
        key_t key = main_key();
        key.valid = 0;
        return key;
    endfunction

    function automatic int unit_bytes(flow f);
        format_t in_format = f.format();
        return f.larger_block() / in_format.block_size * (in_format.block_size + (in_format.pi ? 8 : 0));
    endfunction

    function automatic flow new_flow(int pipe, int key_index, int context_index, int blocks,
                                     bit [31:0] tag);
        flow f = new(pipe, key_index, key_table[key_index], context_index, tag);
        if (!key_known[key_index])
            fail($sformatf("bench: flow on key %0d before it was written", key_index));
        f.build(blocks, rng);
        return f;
    endfunction

    function automatic bit [31:0] random_tag();
        return 32'(rng.next());
    endfunction

    // back-to-back packets of one larger block each, round robin over a few flows of one pipe
    function automatic void queue_load(int p, int packets, int key_index, int slots, int blocks);
        flow active[$];
        for (int s = 0; s < slots; s++)
            active.push_back(new_flow(p, key_index, 16 * p + s, blocks, random_tag()));
        for (int n = 0; n < packets; n++) begin
            int s = n % slots;
            expected_packet expected;
            if (active[s].finished())
                active[s] = new_flow(p, key_index, 16 * p + s, blocks, random_tag());
            expected = send(active[s].take(unit_bytes(active[s]), rng));
        end
    endfunction

    // random packet lengths over several flows of one pipe, in random order
    function automatic void queue_mixed(flow flows[$], int short_percent, int longest);
        while (1) begin
            int open[$];
            int pick;
            int length;
            expected_packet expected;
            foreach (flows[i])
                if (!flows[i].finished())
                    open.push_back(i);
            if (open.size() == 0)
                break;
            pick   = open[rng.below(open.size())];
            length = rng.chance(short_percent) ? rng.range(1, 40) : rng.range(41, longest);
            expected = send(flows[pick].take(length, rng));
        end
    endfunction

    // figures for the power window
    task automatic steady_window(longint start, longint stop);
        $display("FIGURE steady_start_ns %0.1f", real'(start) * period_ns);
        $display("FIGURE steady_end_ns %0.1f", real'(stop) * period_ns);
    endtask

    // tests

    task automatic run_load(bit [7:0] pipes, int packets, int warm, int window, bit figure);
        longint    start;
        real       gbps[2];
        bit [31:0] status;
        write_key(KEY_MAIN, main_key());
        set_ctrl(32'h0000_00FF);
        @(negedge clk);
        for (int p = 0; p < 8; p++)
            if (pipes[p])
                queue_load(p, packets, KEY_MAIN, 3, 4);
        start = cycle;
        wait_cycles(warm);
        apb_read(STATUS, status);
        if (status[7:0] !== pipes)
            fail($sformatf("STATUS %h under load of pipes %h", status, pipes));
        window_bytes[0] = 0;
        window_bytes[1] = 0;
        window_open     = 1;
        wait_cycles(window);
        window_open = 0;
        for (int d = 0; d < 2; d++) begin
            gbps[d] = real'(window_bytes[d]) * 8.0 / (real'(window) * period_ns);
            $display("direction %s payload %0.2f Gb/s over %0d cycles", d ? "transmit" : "receive", gbps[d], window);
        end
        steady_window(start + warm, start + warm + window);
        if (figure)
            $display("FIGURE min_direction_gbps %0.2f", gbps[0] < gbps[1] ? gbps[0] : gbps[1]);
        for (int p = 0; p < 8; p++)
            if (pipes[p] && send_queue[p].size() == 0 && current_input[p] == null)
                fail($sformatf("bench: %s ran out of traffic inside the window", pipe_name(p)));
        wait_drained();
    endtask

    task automatic test_full_load();
        run_load(8'hFF, 20, 800, 4000, 1);
    endtask

    task automatic test_partial_load();
        run_load(8'h11, 18, 800, 3000, 0);
    endtask

    task automatic test_idle();
        longint start;
        write_key(KEY_MAIN, main_key());
        set_ctrl(32'h0000_00FF);
        wait_cycles(200);
        start = cycle;
        wait_cycles(3000);
        steady_window(start, cycle);
        apb_check(STATUS, 32'h0);
    endtask

    task automatic formats_keys(output int keys[$]);
        key_t key;
        keys.delete();
        key = make_key(0, 1, 0, 1, 1, 1, 3'b111, 16'hBEEF, 16'hFFFF, 32'h0);
        write_key(1, key);
        keys.push_back(1);
        key = make_key(0, 1, 0, 0, 1, 0, 3'b111, 16'h1234, 16'hFF00, 32'h10);
        write_key(2, key);
        keys.push_back(2);
        key = make_key(1, 1, 1, 1, 1, 0, 3'b111, 16'h0F0F, 16'hFFFF, 32'h1000);
        write_key(3, key);
        keys.push_back(3);
        key = make_key(1, 1, 0, 0, 1, 1, 3'b111, 16'hA5A5, 16'h0FF0, 32'h5);
        write_key(4, key);
        keys.push_back(4);
        key = make_key(0, 0, 0, 0, 1, 0, 3'b111, 16'h4321, 16'hFFFF, 32'h0);
        write_key(5, key);
        keys.push_back(5);
        key = make_key(1, 1, 1, 1, 0, 0, 3'b111, 16'h7777, 16'hFFFF, 32'h0);
        write_key(6, key);
        keys.push_back(6);
        key = make_key(0, 0, 0, 1, 0, 0, 3'b000, 16'h0000, 16'h0000, 32'h0);
        write_key(7, key);
        keys.push_back(7);
        key = make_key(1, 0, 0, 0, 1, 1, 3'b111, 16'h1111, 16'hFFFF, 32'hFFFF_FFF0);
        write_key(8, key);
        keys.push_back(8);
        key = make_key(0, 1, 1, 0, 1, 1, 3'b111, 16'h2222, 16'hFFFF, 32'h0);
        write_key(10, key);
        keys.push_back(10);
        key = make_key(0, 1, 1, 1, 1, 0, 3'b111, 16'h3333, 16'hFFFF, 32'h7);
        write_key(11, key);
        keys.push_back(11);
    endtask

    function automatic bit [31:0] received_tag(expected_packet expected, int pi_start);
        if (pi_start + 8 > expected.received.size())
            return 32'hX;
        return {expected.received[pi_start + 4], expected.received[pi_start + 5],
                expected.received[pi_start + 6], expected.received[pi_start + 7]};
    endfunction

    task automatic check_tags(expected_packet expected, int first_pi, int spacing, int count,
                              bit [31:0] first_tag, string what);
        for (int k = 0; k < count; k++) begin
            bit [31:0] tag = received_tag(expected, first_pi + k * spacing);
            if (tag !== first_tag + 32'(k))
                fail($sformatf("%s: pi %0d carries tag %h, expected %h", what, k, tag, first_tag + 32'(k)));
        end
    endtask

    task automatic test_formats();
        int             keys[$];
        flow            flows[8][$];
        flow            f;
        expected_packet tag_rx;
        expected_packet tag_tx;
        expected_packet wrap_rx[2];
        expected_packet wrap_tx[2];
        expected_packet lone;

        formats_keys(keys);
        set_ctrl(32'h0000_00FF);
        @(negedge clk);

        // remap of memory tag 100 to wire tags 800 to 807 and back
        f = new_flow(7, KEY_MAIN, 100, 1, 32'd100);
        tag_tx = send(f.take(unit_bytes(f), rng));
        tag_tx.keep_received = 1;
        f = new_flow(3, KEY_MAIN, 100, 1, 32'd800);
        tag_rx = send(f.take(unit_bytes(f), rng));
        tag_rx.keep_received = 1;

        // extended tag across the 32-bit wrap
        f = new_flow(2, KEY_MAIN, 101, 2, 32'hFFFF_FFF8);
        for (int b = 0; b < 2; b++) begin
            wrap_rx[b] = send(f.take(unit_bytes(f), rng));
            wrap_rx[b].keep_received = 1;
        end
        f = new_flow(6, KEY_MAIN, 101, 2, 32'h1FFF_FFFF);
        for (int b = 0; b < 2; b++) begin
            wrap_tx[b] = send(f.take(unit_bytes(f), rng));
            wrap_tx[b].keep_received = 1;
        end

        // every key in both directions, interleaved with random packet ends
        foreach (keys[i]) begin
            flows[i % 4].push_back(new_flow(i % 4, keys[i], 10 + i, 2, random_tag()));
            flows[4 + i % 4].push_back(new_flow(4 + i % 4, keys[i], 10 + i, 2, random_tag()));
        end
        for (int p = 0; p < 8; p++)
            queue_mixed(flows[p], 20, 700);
        wait_drained();

        check_tags(tag_tx, 512, 520, 8, 32'd800, "transmit remap of tag 100");
        check_tags(tag_rx, 4096, 0, 1, 32'd100, "receive remap of tags 800 to 807");
        check_tags(wrap_rx[0], 4096, 0, 1, 32'h1FFF_FFFF, "receive wrap, first block");
        check_tags(wrap_rx[1], 4096, 0, 1, 32'h2000_0000, "receive wrap, second block");
        check_tags(wrap_tx[0], 512, 520, 8, 32'hFFFF_FFF8, "transmit wrap, first block");
        check_tags(wrap_tx[1], 512, 520, 8, 32'h0000_0000, "transmit wrap, second block");

        // lone flow-start packets into idle pipes, the input format switching between pi and none
        for (int n = 0; n < 4; n++) begin
            for (int p = 0; p < 8; p++) begin
                f = new_flow(p, n % 2 ? 2 : (p < 4 ? 5 : 7), 20 + n, 1, random_tag());
                lone = send(f.take(f.remaining(), rng));
            end
            wait_drained();
            wait_cycles(30);
        end
        check_counters();
    endtask

    // cut a flow at every byte position of its pi fields, with pi-only packets between
    task automatic queue_pi_splits(flow f, flow other);
        int cuts[$];
        int k        = 0;
        foreach (f.pi_offsets[i]) begin
            int j = i % 9;
            int at = f.pi_offsets[i];
            cuts.push_back(at - 200 - rng.range(0, 100));
            cuts.push_back(at + j);
            if (j < 8)
                cuts.push_back(at + 8);
        end
        cuts.push_back(f.stream.size());
        foreach (cuts[i]) begin
            expected_packet expected;
            if (cuts[i] <= f.position)
                continue;
            expected = send(f.take_until(cuts[i], rng));
            k++;
            if (k % 2 == 1 && !other.finished())
                expected = send(other.take(rng.range(1, 48), rng));
        end
    endtask

    function automatic int count_empty(int p);
        int empty = 0;
        for (int i = 0; i < expect_queue[p].size(); i++)
            if (expect_queue[p][i].output_bytes() == 0)
                empty++;
        return empty;
    endfunction

    task automatic test_splits();
        int   keys[$];
        flow  f;
        flow  other;
        flow  a;
        flow  b;
        int   empty = 0;
        int   flags = 0;
        expected_packet expected;

        formats_keys(keys);
        write_key(KEY_DISABLED, invalid_key());
        set_ctrl(32'h0000_00FF);
        @(negedge clk);

        // packet ends inside pi fields, with errors in split pi fields
        f = new_flow(0, 1, 1, 2, random_tag());
        f.corrupt(3, 0);
        f.corrupt(5, 1);
        f.corrupt(7, 2);
        f.corrupt(11, 3);
        f.corrupt(13, 0);
        f.corrupt(13, 2);
        other = new_flow(0, 2, 2, 4, random_tag());
        queue_pi_splits(f, other);
        f = new_flow(4, 4, 1, 2, random_tag());
        f.corrupt(2, 2);
        f.corrupt(6, 1);
        f.corrupt(9, 3);
        f.corrupt(10, 0);
        other = new_flow(4, 1, 2, 1, random_tag());
        queue_pi_splits(f, other);
        f = new_flow(1, 3, 1, 2, random_tag());
        other = new_flow(1, 10, 2, 4, random_tag());
        queue_pi_splits(f, other);
        f = new_flow(5, 2, 1, 16, random_tag());
        other = new_flow(5, 5, 2, 8, random_tag());
        queue_pi_splits(f, other);
        for (int p = 0; p < 8; p++)
            empty += count_empty(p);
        for (int i = 0; i < expect_queue[0].size(); i++)
            flags |= expect_queue[0][i].alternatives[0].tuser[18:16];
        if (empty == 0 || flags != 3'b111)
            fail("bench: split run has no pi-only packet or misses an error class");

        // two flows back to back, ending at different offsets, then each resumed
        a = new_flow(2, 2, 5, 2, random_tag());
        b = new_flow(2, 2, 6, 2, random_tag());
        while (!a.finished() || !b.finished()) begin
            if (!a.finished())
                expected = send(a.take(rng.range(1, 200), rng));
            if (!b.finished())
                expected = send(b.take(rng.range(1, 200), rng));
        end
        a = new_flow(6, 3, 5, 1, random_tag());
        b = new_flow(6, 3, 6, 1, random_tag());
        while (!a.finished() || !b.finished()) begin
            if (!a.finished())
                expected = send(a.take(rng.range(16, 900), rng));
            if (!b.finished())
                expected = send(b.take(rng.range(1, 900), rng));
        end

        // a, b, a with a one-beat b, also with b passed unchanged
        for (int p = 3; p < 8; p += 4) begin
            a = new_flow(p, KEY_MAIN, 7, 2, random_tag());
            b = new_flow(p, 2, 8, 16, random_tag());
            while (!a.finished()) begin
                expected = send(a.take(rng.range(1, 300), rng));
                case (rng.below(3))
                    0: expected = send(b.take(rng.range(1, 16), rng));
                    1: expected = send(raw_packet(p, KEY_DISABLED, 9, 0, 0, rng.range(1, 16), rng));
                    default: if (!a.finished()) expected = send(a.take(rng.range(1, 64), rng));
                endcase
            end
        end
        wait_drained();

        // a, b, a with the output taking one beat in sixteen, so that a's write-back is still
        // outstanding at its next packet. b's context differs from a's in bit 2 alone, b writes
        // nothing back, and its output guard type differs from a's.
        for (int p = 3; p < 8; p += 4) begin
            ready_period[p] = 16;
            for (int i = 0; i < 2; i++) begin
                a = new_flow(p, 2, 96 + i, 1, random_tag());
                while (!a.finished()) begin
                    int others = rng.chance(70) ? 1 : 2 * rng.below(2);
                    expected = send(a.take(rng.chance(60) ? 16 : 16 * rng.range(2, 3), rng));
                    for (int k = 0; k < others; k++) begin
                        if (rng.chance(50))
                            expected = send(raw_packet(p, KEY_DISABLED, (96 + i) ^ 4, 0, 0, rng.range(1, 16), rng));
                        else
                            expected = send(raw_packet(p, p < 4 ? 1 : 3, (96 + i) ^ 4, 1, 1, rng.range(1, 16), rng));
                    end
                end
            end
        end

        // a packet that ends inside a pi field after mismatches, then a new flow whose first
        // pi arrives whole and is clean
        for (int p = 1; p < 8; p += 4) begin
            for (int k = 0; k < 2; k++) begin
                a = new_flow(p, KEY_MAIN, 40 + k, 1, random_tag());
                b = new_flow(p, KEY_MAIN, 42 + k, 1, random_tag());
                a.corrupt(0, k ? 4 : 0);
                a.corrupt(0, 1);
                expected = send(a.take_until(a.pi_offsets[0] + (k ? 6 : 3), rng));
                expected = send(b.take(b.remaining(), rng));
                if (expected.alternatives[0].tuser[18:16] != 3'b000)
                    fail("bench: flow after a split pi expected to be clean");
                expected = send(a.take(a.remaining(), rng));
            end
        end

        wait_drained();
        for (int p = 0; p < 8; p++)
            ready_period[p] = 0;
        check_counters();
    endtask

    task automatic test_errors();
        int   keys[$];
        flow  f;
        flow  flows[8][$];
        bit [20:16] seen = 0;
        expected_packet expected;

        formats_keys(keys);
        write_key(12, make_key(0, 1, 0, 1, 1, 1, 3'b000, 16'h6666, 16'hFFFF, 32'h0));
        write_key(13, make_key(1, 1, 1, 0, 1, 0, 3'b010, 16'h5A5A, 16'hF0F0, 32'h0));
        write_key(KEY_DISABLED, invalid_key());
        set_ctrl(32'h0000_00FF);
        @(negedge clk);

        for (int p = 0; p < 8; p++) begin
            bit transmit = p >= 4;

            // each pi error class, the escape and pi checks switched off
            f = new_flow(p, KEY_MAIN, 1, transmit ? 3 : 2, random_tag());
            if (transmit) begin
                f.corrupt(0, 0);
                f.corrupt(1, 3);
                f.corrupt(2, 1);
                f.corrupt(2, 2);
                f.corrupt(0, 4);
            end else begin
                f.corrupt(1, 0);
                f.corrupt(4, 1);
                f.corrupt(6, 2);
                f.corrupt(9, 3);
                f.corrupt(12, 0);
                f.corrupt(12, 1);
                f.corrupt(15, 2);
                f.corrupt(3, 4);
            end
            flows[p].push_back(f);
            f = new_flow(p, 12, 2, 1, random_tag());
            for (int i = 0; i < f.pi_offsets.size(); i++)
                f.corrupt(i, i % 3);
            flows[p].push_back(f);
            f = new_flow(p, 13, 3, 1, random_tag());
            f.corrupt(0, 0);
            f.corrupt(f.pi_offsets.size() - 1, 1);
            flows[p].push_back(f);
            queue_mixed(flows[p], 10, 1500);

            // masked bits of the application tag
            f = new_flow(p, 4, 4, 1, random_tag());
            for (int i = 0; i < f.pi_offsets.size(); i++) begin
                f.stream[f.pi_offsets[i] + 2] ^= 8'hF0;
                f.stream[f.pi_offsets[i] + 3] ^= 8'h0F;
            end
            if (f.pi_offsets.size() > 1)
                f.corrupt(1, 1);
            expected = send(f.take(f.remaining(), rng));

            // invalid key and invalid context, alone and together
            expected = send(raw_packet(p, KEY_DISABLED, 20, 1, 0, rng.range(1, 100), rng));
            expected = send(raw_packet(p, KEY_DISABLED, 21, 0, 0, rng.range(1, 100), rng));
            expected = send(raw_packet(p, KEY_MAIN, 22, 0, 0, rng.range(1, 100), rng));
            expected = send(raw_packet(p, KEY_MAIN, 22, 0, 1, rng.range(1, 100), rng));

            // a passed packet ends its flow
            f = new_flow(p, KEY_MAIN, 23, 1, random_tag());
            expected = send(f.take(100, rng));
            expected = send(raw_packet(p, KEY_DISABLED, 23, 0, 0, 20, rng));
            expected = send(f.take(100, rng));
            expected = send(f.take(100, rng));

            // an invalid key on a valid context after another flow passes with no context read
            f = new_flow(p, KEY_MAIN, 24, 1, random_tag());
            expected = send(f.take(100, rng));
            expected = send(raw_packet(p, KEY_MAIN, 25, 1, 1, 30, rng));
            expected = send(raw_packet(p, KEY_DISABLED, 24, 0, 0, 30, rng));
            expected = send(f.take(100, rng));

            for (int i = 0; i < expect_queue[p].size(); i++)
                seen |= expect_queue[p][i].alternatives[0].tuser[20:16];
        end
        if (seen != 5'b11111)
            fail($sformatf("bench: error run reaches only flags %b", seen));
        wait_drained();
        check_counters();

        // a write clears one counter
        apb_write(ERR_COUNT + 12'h10 + 12'h4, 32'h1234_5678);
        models[1].error_count[1] = 0;
        check_counters();
    endtask

    task automatic test_backpressure();
        int  keys[$];
        flow flows[8][$];

        formats_keys(keys);
        set_ctrl(32'h0000_00FF);
        @(negedge clk);

        // single-cycle drops of tready on every output
        for (int p = 0; p < 8; p++) begin
            drop_percent[p] = 30;
            gap_percent[p]  = 10;
            for (int f = 0; f < 3; f++)
                flows[p].push_back(new_flow(p, keys[(p + 3 * f) % keys.size()], f, 1, random_tag()));
            queue_mixed(flows[p], 15, 1200);
        end
        wait_drained();

        // long stalls push back to the inputs
        for (int p = 0; p < 8; p++) begin
            drop_percent[p]  = 10;
            stall_percent[p] = 4;
            gap_percent[p]   = 5;
            flows[p].delete();
            for (int f = 0; f < 2; f++)
                flows[p].push_back(new_flow(p, keys[(p + 5 * f) % keys.size()], 4 + f, 1, random_tag()));
            queue_mixed(flows[p], 15, 1200);
        end
        wait_drained();

        // input gaps with a free output, so that the lookahead runs down to its last beat
        for (int p = 0; p < 8; p++) begin
            drop_percent[p]  = 0;
            stall_percent[p] = 0;
            gap_percent[p]   = 50;
            flows[p].delete();
            flows[p].push_back(new_flow(p, keys[(p + 1) % keys.size()], 6, 1, random_tag()));
            queue_mixed(flows[p], 5, 1500);
        end
        wait_drained();
        for (int p = 0; p < 8; p++)
            gap_percent[p] = 0;

        input_gaps();
        check_counters();
    endtask

    // Gaps of up to three cycles inside a packet cost nothing, and after four or more the beat
    // moves one cycle after it is presented, like the first beat after a long idle time. Key 7
    // has no pi on either side, so that no inserted pi stalls the input.
    task automatic input_gaps();
        int             lengths[5] = '{1, 2, 3, 4, 6};
        input_packet    packets[8];
        expected_packet expected;
        int             shortest[int];
        int             longest[int];
        string          line = "";

        wait_cycles(40);
        for (int p = 0; p < 8; p++) begin
            packets[p] = raw_packet(p, 7, 30, 1, 1, 16 * 24, rng);
            for (int b = 0; b < 24; b++)
                packets[p].gaps.push_back(b % 4 == 0 && b > 0 ? lengths[b / 4 - 1] : 0);
            expected = send(packets[p]);
        end
        wait_drained();

        for (int p = 0; p < 8; p++) begin
            input_packet packet = packets[p];
            if (packet.moved.size() != 24 || packet.presented.size() != 24) begin
                fail($sformatf("bench: %s gap packet presented %0d and moved %0d of 24 beats", pipe_name(p),
                               packet.presented.size(), packet.moved.size()));
                continue;
            end
            for (int b = 0; b < 24; b++) begin
                int gap            = b == 0 ? 40 : packet.gap_before(b);
                int delay          = int'(packet.moved[b] - packet.presented[b]);
                int expected_delay = gap >= 4 ? 1 : 0;
                int idle           = b == 0 ? gap : int'(packet.presented[b] - packet.moved[b - 1]) - 1;
                if (idle != gap)
                    fail($sformatf("bench: %s beat %0d presented after a gap of %0d cycles, not %0d", pipe_name(p), b,
                                   idle, gap));
                if (delay != expected_delay)
                    fail($sformatf("%s: beat %0d after a gap of %0d cycles moved %0d cycles after it was presented, expected %0d",
                                   pipe_name(p), b, gap, delay, expected_delay));
                if (!shortest.exists(gap) || delay < shortest[gap])
                    shortest[gap] = delay;
                if (!longest.exists(gap) || delay > longest[gap])
                    longest[gap] = delay;
            end
        end
        foreach (shortest[gap])
            line = {line, $sformatf(" %0d:%0d-%0d", gap, shortest[gap], longest[gap])};
        $display("input gap and the cycles its next beat waited, on eight streams:%s", line);
    endtask

    // rx and tx probe packets show which version of a key both copies hold
    task automatic probe(int index, key_t old_key, key_t new_key, output int version);
        expected_packet expected[2];
        for (int d = 0; d < 2; d++) begin
            flow f = new(4 * d, index, old_key, 250, random_tag());
            f.build(1, rng);
            expected[d] = send_either(f.take(f.remaining(), rng), old_key, new_key);
        end
        wait_done(expected[0]);
        wait_done(expected[1]);
        version = expected[0].matched;
        if (expected[0].matched < 0 || expected[0].matched != expected[1].matched)
            fail($sformatf("key %0d: receive copy shows version %0d, transmit copy %0d", index,
                           expected[0].matched, expected[1].matched));
    endtask

    task automatic reenable(bit [31:0] value);
        bit [31:0] data;
        bit        error;
        bit        aborted;
        for (int attempt = 0; attempt < 3; attempt++) begin
            apb_access(1, CTRL, value, 4'hF, data, error, aborted);
            if (!error)
                return;
        end
        fail("CTRL write refused three times after a core reset");
    endtask

    // core reset pulses swept across a key write handshake
    task automatic reset_sweep(int iterations);
        key_t   current = probe_key(0);
        int     outcomes[4] = '{default: 0};
        int     near_write = 0;
        int     version;
        write_key(KEY_PROBE, current);
        write_key(KEY_STEADY, probe_key(100));
        set_ctrl(32'h0000_0011);
        probe(KEY_PROBE, current, current, version);

        for (int i = 0; i < iterations; i++) begin
            key_t      fresh = probe_key(i + 1);
            bit [31:0] data;
            bit        error;
            bit        aborted;
            int        offset = i;
            int        low    = 1 + i % 3;
            longint    assert_cycle;
            int        writes_before;
            load_key_data(fresh);
            writes_before = key_write_log.size();
            fork
                apb_access(1, KEY_WRITE, KEY_PROBE, 4'hF, data, error, aborted);
                begin
                    @(posedge apb_psel);
                    repeat (offset) @(negedge clk);
                    assert_cycle = cycle;
                    pulse_core_reset(low);
                end
            join
            wait_cycles(30);
            reenable(32'h0000_0011);
            probe(KEY_PROBE, current, fresh, version);
            if (!error && version != 1)
                fail($sformatf("sweep %0d: key write answered OKAY but the old key remains", i));
            if (version == 1) begin
                key_writes++;
                current = fresh;
                key_table[KEY_PROBE] = fresh;
                for (int w = writes_before; w < key_write_log.size(); w++)
                    if (key_write_log[w] - assert_cycle >= -1 && key_write_log[w] - assert_cycle <= 3)
                        near_write++;
            end
            outcomes[2 * error + (version == 1)]++;
        end
        $display("reset sweep: okay and new %0d, error and old %0d, error and new %0d, write beside reset %0d",
                 outcomes[1], outcomes[2], outcomes[3], near_write);
        if (outcomes[1] == 0 || outcomes[2] == 0 || outcomes[3] == 0 || near_write == 0)
            fail("bench: reset sweep missed an outcome of the handshake");
        if (outcomes[0] != 0)
            fail("key write answered OKAY without an effect");
        probe(KEY_STEADY, probe_key(100), probe_key(100), version);
    endtask

    task automatic test_core_reset();
        flow            flows[8];
        bit [31:0]      data;
        bit             error;
        bit             aborted;
        bit             waiting;
        longint         reopen;
        expected_packet expected;
        expected_packet after_reset[$];
        input_packet    long_packets[8];

        write_key(KEY_MAIN, main_key());
        write_key(2, make_key(0, 1, 0, 0, 1, 0, 3'b111, 16'h1234, 16'hFFFF, 32'h0));
        set_ctrl(32'h0000_00FF);
        @(negedge clk);

        // long packets on every pipe, reset once each is well inside its second packet
        for (int p = 0; p < 8; p++) begin
            flows[p] = new_flow(p, KEY_MAIN, 40 + p, 3, random_tag());
            expected = send(flows[p].take(unit_bytes(flows[p]), rng));
            expected = send(flows[p].take(unit_bytes(flows[p]), rng));
        end
        waiting = 1;
        for (int waited = 0; waiting && waited < 2000; waited++) begin
            @(negedge clk);
            waiting = 0;
            for (int p = 0; p < 8; p++)
                if (expect_queue[p].size() != 0 || expect_current[p] == null || current_input[p] == null
                    || beat_index[p] < 40 || beat_index[p] > current_input[p].beats() - 40)
                    waiting = 1;
        end
        if (waiting)
            fail("bench: pipes never reached mid-packet together");

        // an apb access during the reset waits for it and is then stale, and the
        // packets queued during the reset are presented from its first cycle on
        fork
            pulse_core_reset(60);
            begin
                wait_cycles(12);
                apb_access(1, CTRL, 32'h0000_00FF, 4'hF, data, error, aborted);
                if (rst_n !== 1'b1 || core_reset_cycles != 0)
                    fail("apb access to CTRL completed during the core reset");
                if (!error)
                    fail("CTRL write raised during a core reset was not refused");
            end
            begin
                wait_cycles(10);
                for (int p = 0; p < 8; p++) begin
                    flow f = new_flow(p, KEY_MAIN, 50 + p, 1, random_tag());
                    after_reset.push_back(send(flows[p].take(300, rng)));
                    after_reset.push_back(send(flows[p].take(200, rng)));
                    expected = send(f.take(f.remaining(), rng));
                    after_reset.push_back(expected);
                    if (expected.alternatives[0].passed)
                        fail("bench: new flow after reset expected to pass unchanged");
                end
            end
        join
        apb_check(CTRL, 32'h0);
        reopen = cycle;
        reenable(32'h0000_00FF);
        wait_drained();
        foreach (after_reset[i])
            if (after_reset[i].first_out_cycle < reopen)
                fail($sformatf("%s: a packet left before CTRL enabled the pipe after a core reset",
                               pipe_name(after_reset[i].pipe)));
        check_counters();

        // a short pulse, then CTRL written in the first apb cycle after it
        pulse_core_reset(2);
        apb_access(1, CTRL, 32'h0000_0011, 4'hF, data, error, aborted);
        apb_check(CTRL, error ? 32'h0 : 32'h0000_0011);

        // resets while a held output keeps the last beat of a packet inside the pipe, swept over
        // the packet length, each followed by a one-beat packet whose write-back is needed
        reenable(32'h0000_0022);
        for (int beats = 2; beats <= 13; beats++) begin
            flow f;
            ready_hold[1] = 1;
            ready_hold[5] = 1;
            for (int p = 1; p < 8; p += 4)
                expected = send(raw_packet(p, KEY_MAIN, 70, 1, 1, 16 * beats, rng));
            wait_cycles(60);
            pulse_core_reset(6);
            wait_cycles(8);
            ready_hold[1] = 0;
            ready_hold[5] = 0;
            reenable(32'h0000_0022);
            for (int p = 1; p < 8; p += 4) begin
                f = new_flow(p, KEY_MAIN, 71, 1, random_tag());
                expected = send(f.take(16, rng));
                expected = send(raw_packet(p, KEY_MAIN, 72, 1, 1, 16, rng));
                expected = send(f.take(f.remaining(), rng));
            end
            wait_drained();
        end

        // resets in the middle of a long packet that follows 0 to 7 short ones, each reset
        // followed by a, b, a on the long packet's context
        reenable(32'h0000_00FF);
        for (int trial = 0; trial < 9; trial++) begin
            flow f;
            for (int p = 0; p < 8; p++) begin
                f = new_flow(p, KEY_MAIN, 80 + p, 1, random_tag());
                for (int k = 0; k < (trial + p) % 8; k++)
                    expected = send(raw_packet(p, KEY_MAIN, 88 + p, 1, 1, 16, rng));
                long_packets[p] = f.take(2560, rng);
                expected = send(long_packets[p]);
            end
            waiting = 1;
            for (int waited = 0; waiting && waited < 2000; waited++) begin
                @(negedge clk);
                waiting = 0;
                for (int p = 0; p < 8; p++)
                    if (current_input[p] != long_packets[p] || beat_index[p] < 20
                        || beat_index[p] > long_packets[p].beats() - 20)
                        waiting = 1;
            end
            if (waiting)
                fail("bench: long packets never in progress together");
            pulse_core_reset(6);
            wait_cycles(8);
            reenable(32'h0000_00FF);
            for (int p = 0; p < 8; p++) begin
                f = new_flow(p, KEY_MAIN, 80 + p, 1, random_tag());
                expected = send(f.take(16, rng));
                expected = send(raw_packet(p, KEY_MAIN, 88 + p, 1, 1, 16, rng));
                expected = send(f.take(100, rng));
            end
            wait_drained();
        end

        // a core reset in test mode, where the reset pins drive the synchronizer outputs
        test_mode = 1;
        pulse_core_reset(8);
        apb_check(CTRL, 32'h0);
        reenable(32'h0000_00FF);
        for (int p = 0; p < 8; p++)
            expected = send(raw_packet(p, KEY_MAIN, 90 + p, 1, 1, 100, rng));
        wait_drained();
        test_mode = 0;

        reset_sweep(48);
        set_ctrl(32'h0000_00FF);
        for (int p = 0; p < 8; p++) begin
            flow f = new_flow(p, KEY_MAIN, 60 + p, 1, random_tag());
            queue_mixed('{f}, 10, 900);
        end
        wait_drained();
        check_counters();

        // the edge check must have met streams that were moving when a reset began or ended
        $display("reset edges: %0d resets, input tready high at the first edge %0d times, output tvalid %0d times, a beat waiting at the rise %0d times",
                 edge_windows, ready_at_fall, valid_at_fall, held_at_rise);
        if (ready_at_fall == 0 || valid_at_fall == 0 || held_at_rise == 0)
            fail("bench: the reset edge check never met an active stream");
    endtask

    task automatic test_apb_reset();
        flow            flows[8][$];
        bit [31:0]      data;
        bit             error;
        bit             aborted;
        int             version;
        key_t           old_key = probe_key(7);
        key_t           new_key = probe_key(8);

        write_key(KEY_MAIN, main_key());
        write_key(2, make_key(0, 1, 0, 0, 1, 0, 3'b111, 16'h1234, 16'hFFFF, 32'h0));
        write_key(KEY_PROBE, old_key);
        apb_write(SCRATCH, 32'hCAFE_F00D);
        set_ctrl(32'h0000_00FF);
        @(negedge clk);
        for (int p = 0; p < 8; p++) begin
            for (int f = 0; f < 2; f++)
                flows[p].push_back(new_flow(p, f ? 2 : KEY_MAIN, f, 2, random_tag()));
            queue_mixed(flows[p], 10, 800);
        end
        wait_cycles(300);

        // reset in the middle of a core-domain write, traffic keeps running
        fork
            apb_access(1, CTRL, 32'h0000_00FF, 4'hF, data, error, aborted);
            begin
                repeat (3) @(posedge pclk);
                #2.3;
                presetn = 0;
                repeat (5) @(posedge pclk);
                @(negedge pclk);
                presetn = 1;
            end
        join
        if (!aborted)
            fail("bench: apb reset missed the access in flight");

        // accesses from the first apb cycle after the reset
        apb_check(SCRATCH, 32'h0);
        apb_write(SCRATCH, 32'h1357_9BDF);
        apb_check(SCRATCH, 32'h1357_9BDF);
        apb_check(ID, ID_VALUE);
        apb_check(CTRL, 32'h0000_00FF);

        // a reset during a key write leaves the whole old or the whole new key in both copies
        load_key_data(new_key);
        fork
            apb_access(1, KEY_WRITE, KEY_PROBE, 4'hF, data, error, aborted);
            begin
                @(posedge apb_psel);
                repeat (2) @(posedge pclk);
                #1.1;
                presetn = 0;
                repeat (3) @(posedge pclk);
                @(negedge pclk);
                presetn = 1;
            end
        join
        apb_check(ID, ID_VALUE);
        apb_check(KEY_WRITE, 32'h0, 1);
        probe(KEY_PROBE, old_key, new_key, version);
        if (version == 1) begin
            key_writes++;
            key_table[KEY_PROBE] = new_key;
        end
        wait_drained();
        check_counters();

        // idle reset, then a core access in the first cycle
        @(negedge pclk);
        presetn = 0;
        repeat (4) @(posedge pclk);
        @(negedge pclk);
        presetn = 1;
        apb_check(CTRL, 32'h0000_00FF);
        apb_check(SCRATCH, 32'h0);

        apb_reset_writes();
    endtask

    // rising edges of pclk numbered from the first after presetn rose, which is edge 1
    function automatic int pclk_edge(realtime at, realtime rise_ns);
        return int'((at - rise_ns - 5.0) / 10.0) + 1;
    endfunction

    // Writes to SCRATCH and KEY_DATA1 whose setup phase begins at edges -2 to 5, each read back.
    // Edges -2 to 0 fall in the reset. The other register must read as reset.
    task automatic apb_reset_writes();
        bit [11:0] targets[2] = '{SCRATCH, KEY_DATA0 + 12'h4};
        bit [31:0] value;
        bit [31:0] data;
        bit        error;
        bit        aborted;
        realtime   rise_ns;
        string     line;

        for (int t = 0; t < 2; t++) begin
            line = "";
            for (int start = -2; start <= 5; start++) begin
                value = 32'hA500_0000 | 32'(t << 16) | 32'((start + 8) << 8) | 32'(rng.below(256));
                setup_in_reset = 1;
                @(negedge pclk);
                presetn = 0;
                fork
                    begin
                        repeat (6) @(negedge pclk);
                        presetn = 1;
                        rise_ns = $realtime;
                    end
                    begin
                        repeat (start + 5) @(negedge pclk);
                        apb_access(1, targets[t], value, 4'hF, data, error, aborted);
                    end
                join
                setup_in_reset = 0;
                if (pclk_edge(apb_setup_ns, rise_ns) != start)
                    fail($sformatf("bench: apb write set up at edge %0d, not %0d", pclk_edge(apb_setup_ns, rise_ns),
                                   start));
                if (error || aborted)
                    fail($sformatf("apb write to %h set up at edge %0d: pslverr %b, cut short %b", targets[t],
                                   start, error, aborted));
                line = {line, $sformatf(" %0d:%0d", start, pclk_edge(apb_end_ns, rise_ns))};
                apb_check(targets[t], value);
                apb_check(targets[1 - t], 32'h0);
            end
            $display("apb reset writes to %h, setup edge and the edge the access ended on:%s", targets[t], line);
        end
    endtask

    task automatic bist_finish(bit expect_refused);
        bit [31:0] status;
        int        polls = 0;
        do begin
            wait_cycles(200);
            apb_read(BIST_STATUS, status);
            polls++;
        end while (status[0] && polls < 100);
        if (status[3:0] !== {1'b1, expect_refused, 2'b10})
            fail($sformatf("BIST_STATUS %h at the end of BIST", status));
        apb_check(BIST_FAIL, 32'h0);
        apb_check(CTRL, 32'h0);
        bist_runs++;
        for (int k = 0; k < 256; k++) begin
            key_table[k] = decode_key('0);
            key_known[k] = 1;
        end
        for (int p = 0; p < 8; p++)
            models[p].bist();
    endtask

    task automatic bist_start(output realtime start_ns);
        bit [31:0] status;
        apb_write(BIST_CTRL, 32'h1);
        start_ns = apb_setup_ns;
        apb_read(BIST_STATUS, status);
        if (status[3:0] !== 4'b0001)
            fail($sformatf("BIST_STATUS %h just after an accepted start", status));
    endtask

    function automatic int bist_offset(realtime start_ns);
        return int'((apb_setup_ns - start_ns) / period_ns);
    endfunction

    // starts in the last cycles of a bist run. Reads timed against the start find the last
    // cycle that reads as running, one bisection per run. A start one and two cycles before it
    // must then be refused, and the run must end once, as the access counts show.
    task automatic bist_end_starts();
        realtime   start_ns;
        bit [31:0] status;
        int        running_offset = -1;
        int        done_offset = -1;
        int        middle;
        int        polls = 0;

        bist_start(start_ns);
        apb_at(start_ns + real'(BIST_ACCESSES - 200) * period_ns);
        do begin
            apb_read(BIST_STATUS, status);
            if (status[0])
                running_offset = bist_offset(start_ns);
            else
                done_offset = bist_offset(start_ns);
            polls++;
        end while (status[0] && polls < 2000);
        if (running_offset < 0 || done_offset < 0) begin
            fail("bench: end of BIST not bracketed by reads");
            return;
        end
        bist_finish(0);

        while (done_offset - running_offset > 1) begin
            middle = (running_offset + done_offset) / 2;
            bist_start(start_ns);
            apb_at(start_ns + real'(middle) * period_ns);
            apb_read(BIST_STATUS, status);
            if (bist_offset(start_ns) != middle)
                fail("bench: timed read off its cycle");
            if (status[0])
                running_offset = middle;
            else
                done_offset = middle;
            bist_finish(0);
        end

        for (int back = 2; back >= 1; back--) begin
            bist_start(start_ns);
            apb_at(start_ns + real'(running_offset - back) * period_ns);
            apb_write(BIST_CTRL, 32'h1);
            if (bist_offset(start_ns) != running_offset - back)
                fail("bench: timed start off its cycle");
            apb_read(BIST_STATUS, status);
            if (status[2] !== 1'b1)
                fail($sformatf("BIST start %0d cycles before the end of BIST: BIST_STATUS %h", back, status));
            bist_finish(1);
        end
    endtask

    task automatic bist_wait();
        bit [31:0] status;
        apb_read(BIST_STATUS, status);
        if (status[0] !== 1'b1 || status[1] !== 1'b0)
            fail($sformatf("BIST_STATUS %h just after an accepted start", status));
        apb_read(STATUS, status);
        if (status[8] !== 1'b1)
            fail($sformatf("STATUS %h while BIST runs", status));

        // writes that steer traffic are refused while BIST runs
        apb_write(CTRL, 32'h0000_00FF, 1);
        apb_write(KEY_WRITE, KEY_MAIN, 1);
        apb_write(BIST_CTRL, 32'h1);
        apb_read(BIST_STATUS, status);
        if (status[2] !== 1'b1 || status[0] !== 1'b1)
            fail($sformatf("BIST_STATUS %h after a start during BIST", status));
        bist_finish(1);
    endtask

    // Core resets during BIST, one in the checkerboard background and one in the last element
    // of the solid background. One access is made a cycle, so the accesses that an SRAM made
    // before the two resets differ by the distance between the resets.
    task automatic bist_core_resets();
        int          offsets[2] = '{1500, BIST_ACCESSES - 64};
        longint      made[2][18];
        longint      at_start[18];
        int unsigned nonzero[18];
        realtime     start_ns;
        realtime     delay;

        for (int r = 0; r < 2; r++) begin
            for (int s = 0; s < 18; s++)
                at_start[s] = sram_enables(s);
            bist_start(start_ns);
            delay = start_ns + real'(offsets[r]) * period_ns - $realtime;
            if (delay < 0.0)
                fail("bench: core reset after BIST start is too late");
            else
                #(delay);
            pulse_core_reset(6);
            wait_cycles(30);
            apb_check(BIST_STATUS, 32'h0);
            apb_check(BIST_FAIL, 32'h0);
            apb_check(STATUS, 32'h0);
            apb_check(CTRL, 32'h0);

            // nothing more happens up to past the end that the run would have had
            while ($realtime < start_ns + real'(BIST_ACCESSES + 100) * period_ns)
                @(negedge clk);
            apb_check(BIST_STATUS, 32'h0);
            for (int s = 0; s < 18; s++) begin
                made[r][s] = sram_enables(s) - at_start[s];
                bist_stopped[s] += made[r][s];
            end
            for (int k = 0; k < 256; k++)
                key_known[k] = 0;
            if (r == 0) begin
                count_sram_words(nonzero);
                for (int s = 0; s < 18; s++)
                    if (nonzero[s] == 0)
                        fail($sformatf("%s: every word zero after a core reset in the checkerboard background",
                                       sram_name(s)));
            end
        end

        $display("BIST stopped by core resets %0d and %0d cycles after its start: %0d and %0d accesses of u_rx0.u_context.u_ram_lo, %0d and %0d of u_key_table.u_copy_rx",
                 offsets[0], offsets[1], made[0][0], made[1][0], made[0][16], made[1][16]);
        for (int s = 0; s < 18; s++) begin
            int first = s < 16 ? 0 : 16;
            if (made[0][s] != made[0][first] || made[1][s] != made[1][first])
                fail($sformatf("%s: %0d and %0d accesses before the resets, %s made %0d and %0d", sram_name(s),
                               made[0][s], made[1][s], sram_name(first), made[0][first], made[1][first]));
            if (made[1][s] - made[0][s] != offsets[1] - offsets[0])
                fail($sformatf("%s: %0d more accesses before the later reset, expected %0d", sram_name(s),
                               made[1][s] - made[0][s], offsets[1] - offsets[0]));
            if (made[0][s] <= 256 || made[0][s] >= BIST_ACCESSES / 2)
                fail($sformatf("%s: %0d accesses before the reset, outside the checkerboard background after its first element",
                               sram_name(s), made[0][s]));
            if (made[1][s] <= BIST_ACCESSES - 256 || made[1][s] >= BIST_ACCESSES)
                fail($sformatf("%s: %0d accesses before the reset, outside the last element", sram_name(s),
                               made[1][s]));
        end

        // a start after the resets runs the whole test and leaves every word zero
        bist_start(start_ns);
        bist_finish(0);
        count_sram_words(nonzero);
        for (int s = 0; s < 18; s++)
            if (nonzero[s] != 0)
                fail($sformatf("%s: %0d words not zero after BIST", sram_name(s), nonzero[s]));
    endtask

    // an apb reset alone leaves BIST running to its end
    task automatic bist_apb_reset();
        realtime     start_ns;
        bit [31:0]   status;
        int unsigned nonzero[18];

        apb_write(SCRATCH, 32'h2468_ACE0);
        bist_start(start_ns);
        wait_cycles(1000);
        @(negedge pclk);
        presetn = 0;
        repeat (5) @(posedge pclk);
        @(negedge pclk);
        presetn = 1;
        apb_read(BIST_STATUS, status);
        if (status[3:0] !== 4'b0001)
            fail($sformatf("BIST_STATUS %h after an apb reset during BIST", status));
        apb_check(SCRATCH, 32'h0);
        bist_finish(0);
        count_sram_words(nonzero);
        for (int s = 0; s < 18; s++)
            if (nonzero[s] != 0)
                fail($sformatf("%s: %0d words not zero after BIST", sram_name(s), nonzero[s]));
    endtask

    task automatic test_bist();
        flow            f;
        flow            open_flows[8];
        flow            lone;
        bit [31:0]      status;
        expected_packet expected;
        expected_packet lone_expected;

        write_key(KEY_MAIN, main_key());
        write_key(2, make_key(0, 1, 0, 0, 1, 0, 3'b111, 16'h1234, 16'hFFFF, 32'h0));
        set_ctrl(32'h0000_00FF);
        @(negedge clk);
        for (int p = 0; p < 8; p++) begin
            f = new_flow(p, KEY_MAIN, 3, 1, random_tag());
            queue_mixed('{f}, 10, 500);
            open_flows[p] = new_flow(p, 2, 6, 2, random_tag());
            expected = send(open_flows[p].take(100, rng));
        end
        wait_drained();
        wait_cycles(100);

        // a lone one-beat packet into an idle pipe, and a start while it is inside
        lone = new_flow(1, 2, 4, 1, random_tag());
        lone_expected = send(lone.take(16, rng));
        while (send_queue[1].size() != 0 || current_input[1] != null)
            @(negedge clk);
        apb_write(BIST_CTRL, 32'h1);
        apb_read(BIST_STATUS, status);
        if (status[2] !== 1'b1 || status[0] !== 1'b0)
            fail($sformatf("BIST start with pipes enabled: BIST_STATUS %h", status));
        wait_done(lone_expected, 200);

        // pipes disabled, beats held inside a pipe by a stalled output
        ready_hold[2] = 1;
        f = new_flow(2, KEY_MAIN, 5, 1, random_tag());
        expected = send(f.take(480, rng));
        wait_cycles(80);
        set_ctrl(32'h0);
        apb_write(BIST_CTRL, 32'h1);
        apb_read(BIST_STATUS, status);
        if (status[2] !== 1'b1 || status[0] !== 1'b0)
            fail($sformatf("BIST start with beats in a pipe: BIST_STATUS %h", status));
        ready_hold[2] = 0;
        wait_drained();
        wait_cycles(50);

        // a disabled pipe that has taken part of a packet while its source pauses
        set_ctrl(32'h0000_0008);
        @(negedge clk);
        f = new_flow(3, 2, 7, 1, random_tag());
        expected = send(f.take(480, rng));
        while (current_input[3] == null || beat_index[3] < 12)
            @(negedge clk);
        pause_input[3] = 1;
        set_ctrl(32'h0);
        wait_cycles(40);
        apb_read(STATUS, status);
        $display("STATUS %h with a packet taken in part by the disabled u_rx3", status);
        apb_write(BIST_CTRL, 32'h1);
        apb_read(BIST_STATUS, status);
        if (status[2] !== 1'b1 || status[0] !== 1'b0)
            fail($sformatf("BIST start with a packet taken in part by a disabled pipe: BIST_STATUS %h", status));
        pause_input[3] = 0;
        wait_done(expected, 500);
        wait_drained();
        wait_cycles(50);

        // accepted once every pipe is idle and disabled
        apb_write(BIST_CTRL, 32'h1);
        bist_wait();
        bist_end_starts();
        bist_core_resets();
        bist_apb_reset();

        // every key reads as invalid afterwards, and every context too
        set_ctrl(32'h0000_00FF);
        @(negedge clk);
        for (int p = 0; p < 8; p++) begin
            expected = send(raw_packet(p, KEY_MAIN, 3, 1, 0, 40, rng));
            expected = send(raw_packet(p, 77, 3, 0, 0, 40, rng));
        end
        wait_drained();
        set_ctrl(32'h0);
        write_key(KEY_MAIN, main_key());
        write_key(2, make_key(0, 1, 0, 0, 1, 0, 3'b111, 16'h1234, 16'hFFFF, 32'h0));
        set_ctrl(32'h0000_00FF);
        @(negedge clk);
        for (int p = 0; p < 8; p++) begin
            expected = send(open_flows[p].take(40, rng));
            if (!expected.alternatives[0].tuser[CONTEXT_INVALID])
                fail("bench: flow across BIST expected to find its context invalid");
            f = new_flow(p, 2, 3, 2, random_tag());
            queue_mixed('{f}, 10, 500);
        end
        wait_drained();
        check_counters();
    endtask

    task automatic test_registers();
        flow            f;
        expected_packet expected;
        expected_packet first;
        expected_packet second;
        expected_packet held[8];
        int             lone_pipes[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
        bit [11:0] unmapped[$] = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h034, 12'h03C, 12'h04C,
                                   12'h050, 12'h0FC, 12'h180, 12'h1FC, 12'h200, 12'h7F0, 12'hFFC,
                                   12'h002, 12'h006, 12'h013, 12'h021, 12'h02E};
        bit [11:0] walk[$] = '{12'h220, 12'h404, 12'h430, 12'h440, 12'h444, 12'h500, 12'h600,
                               12'h810, 12'h900, 12'hC00};

        // apb-domain registers
        apb_check(ID, ID_VALUE);
        apb_write(ID, 32'h0, 1);
        apb_check(ID, ID_VALUE);
        apb_check(SCRATCH, 32'h0);
        apb_write(SCRATCH, 32'hA5A5_5A5A);
        apb_check(SCRATCH, 32'hA5A5_5A5A);
        apb_write(SCRATCH, 32'h1122_3344, 0, 4'b0101);
        apb_check(SCRATCH, 32'hA522_5A44);
        apb_write(SCRATCH, 32'h6677_8899, 0, 4'b1010);
        apb_check(SCRATCH, 32'h6622_8844);
        apb_write(SCRATCH, 32'hFFFF_FFFF, 0, 4'b0000);
        apb_check(SCRATCH, 32'h6622_8844);
        for (int w = 0; w < 4; w++) begin
            apb_write(KEY_DATA0 + 12'(4 * w), 32'h0102_0304 * 32'(w + 1));
            apb_write(KEY_DATA0 + 12'(4 * w), 32'hFFFF_FFFF, 0, 4'b1000 >> w);
        end
        for (int w = 0; w < 4; w++)
            apb_check(KEY_DATA0 + 12'(4 * w), (32'h0102_0304 * 32'(w + 1)) | (32'hFF00_0000 >> (8 * w)));

        // unmapped addresses and misuse
        foreach (unmapped[i]) begin
            apb_check(unmapped[i], 32'h0, 1);
            apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
        end

        // every address bit alone and some pairs, mapped ones read as their own register
        for (int b = 2; b < 12; b++)
            walk.push_back(12'(1 << b));
        foreach (walk[i]) begin
            case (walk[i])
                SCRATCH:   apb_check(SCRATCH, 32'h6622_8844);
                CTRL:      apb_check(CTRL, 32'h0);
                KEY_DATA0: apb_check(KEY_DATA0, 32'hFF02_0304);
                BIST_CTRL: apb_check(BIST_CTRL, 32'h0, 1);
                ERR_COUNT: apb_check(ERR_COUNT, 32'h0);
                default: begin
                    apb_check(walk[i], 32'h0, 1);
                    apb_write(walk[i], 32'hFFFF_FFFF, 1);
                end
            endcase
        end
        apb_check(ID, ID_VALUE);
        for (int w = 0; w < 4; w++)
            apb_check(KEY_DATA0 + 12'(4 * w), (32'h0102_0304 * 32'(w + 1)) | (32'hFF00_0000 >> (8 * w)));
        apb_write(STATUS, 32'h1, 1);
        apb_write(BIST_STATUS, 32'h1, 1);
        apb_write(BIST_FAIL, 32'h1, 1);
        apb_check(KEY_WRITE, 32'h0, 1);
        apb_check(BIST_CTRL, 32'h0, 1);
        apb_check(SCRATCH, 32'h6622_8844);

        // core-domain registers
        apb_check(CTRL, 32'h0);
        apb_check(STATUS, 32'h0);
        apb_check(BIST_STATUS, 32'h0);
        apb_check(BIST_FAIL, 32'h0);
        apb_write(CTRL, 32'h0000_01A5);
        apb_check(CTRL, 32'h0000_01A5);
        apb_write(CTRL, 32'h0000_0000, 1, 4'b0001);
        apb_write(CTRL, 32'h0000_0000, 1, 4'b1110);
        apb_check(CTRL, 32'h0000_01A5);
        apb_write(CTRL, 32'h0000_005A);
        apb_check(CTRL, 32'h0000_005A);
        apb_write(CTRL, 32'h0);
        apb_write(KEY_WRITE, KEY_MAIN, 1, 4'b0111);
        apb_write(BIST_CTRL, 32'h1, 1, 4'b0001);
        apb_check(BIST_STATUS, 32'h0);

        // counters from traffic with every event class on every pipe
        write_key(KEY_MAIN, main_key());
        write_key(KEY_DISABLED, invalid_key());
        set_ctrl(32'h0000_01FF);
        apb_check(CTRL, 32'h0000_01FF);
        @(negedge clk);
        for (int p = 0; p < 8; p++) begin
            f = new_flow(p, KEY_MAIN, 1, 1, random_tag());
            f.corrupt(0, 0);
            f.corrupt(0, 1);
            f.corrupt(0, 2);
            expected = send(f.take(f.remaining(), rng));
            f = new_flow(p, KEY_MAIN, 2, 1, random_tag());
            f.corrupt(f.pi_offsets.size() - 1, 2);
            expected = send(f.take(f.remaining(), rng));
            for (int i = 0; i <= p; i++)
                expected = send(raw_packet(p, KEY_DISABLED, 3, 1, 1, 17, rng));
        end
        wait_drained();
        check_counters();
        for (int p = 0; p < 8; p++)
            for (int c = 0; c < 4; c++)
                if (models[p].error_count[c] == 0)
                    fail("bench: a counter stayed at zero");

        // packets presented to disabled pipes wait at the input ports, outside the pipes, until
        // CTRL enables them
        set_ctrl(32'h0000_0100);
        for (int p = 0; p < 8; p++)
            held[p] = send(raw_packet(p, KEY_MAIN, 9, 1, 1, 64, rng));
        wait_cycles(300);
        for (int p = 0; p < 8; p++)
            if (held[p].first_out_cycle >= 0)
                fail($sformatf("a packet left the disabled pipe %s", pipe_name(p)));
        apb_check(STATUS, 32'h0);
        set_ctrl(32'h0000_01FF);
        wait_drained();

        // a pipe disabled in mid-packet finishes that packet and holds the next
        f = new_flow(5, KEY_MAIN, 8, 2, random_tag());
        first = send(f.take(2000, rng));
        second = send(f.take(100, rng));
        while (current_input[5] == null || beat_index[5] < 20)
            @(negedge clk);
        set_ctrl(32'h0000_01DF);
        wait_done(first, 2000);
        wait_cycles(300);
        if (second.first_out_cycle >= 0)
            fail("a packet left a disabled pipe");
        set_ctrl(32'h0000_01FF);
        wait_drained();

        // A lone beat waits in the slice of a disabled pipe while its input stays idle, so that
        // once CTRL enables the pipe nothing but the handover itself keeps the root gate open.
        // The enable acts somewhere inside the write access, so the output may leave before the
        // write completes and is due at most 17 cycles after it, the time an idle pipe takes
        // from its first input beat.
        foreach (lone_pipes[i]) begin
            int          p = lone_pipes[i];
            input_packet packet;
            longint      requested;
            longint      enabled;
            set_ctrl(32'h0000_00FF & ~(32'h1 << p));
            packet = raw_packet(p, KEY_MAIN, 12, 1, 1, 16, rng);
            expected = send(packet);
            while (!packet.done)
                @(negedge clk);
            wait_cycles(12);
            if (in_tvalid[p] || expected.first_out_cycle >= 0)
                fail($sformatf("bench: %s lone beat not held with its input idle", pipe_name(p)));
            requested = cycle;
            set_ctrl(32'h0000_00FF);
            enabled = cycle;
            wait_done(expected, 200);
            if (expected.done && expected.first_out_cycle - enabled > 17)
                fail($sformatf("%s: lone beat left %0d cycles after the CTRL write completed, bound 17",
                               pipe_name(p), expected.first_out_cycle - enabled));
            if (expected.done)
                $display("lone beat on %s: out %0d cycles after the CTRL write began, %0d after it completed",
                         pipe_name(p), expected.first_out_cycle - requested, expected.first_out_cycle - enabled);
        end
        wait_drained(500);
        set_ctrl(32'h0000_01FF);

        // clears, one refused for its strobes
        apb_write(ERR_COUNT + 12'h030, 32'h0);
        models[3].error_count[0] = 0;
        apb_write(ERR_COUNT + 12'h07C, 32'hFFFF_FFFF);
        models[7].error_count[3] = 0;
        apb_write(ERR_COUNT + 12'h044, 32'h0, 1, 4'b0011);
        check_counters();
        apb_check(STATUS, 32'h0);
    endtask

    // first output beat against first input beat of one flow-start packet per idle pipe
    task automatic test_descriptor();
        int     worst = 0;
        flow    f;
        expected_packet expected;
        input_packet packet;

        write_key(KEY_MAIN, main_key());
        set_ctrl(32'h0000_00FF);
        for (int p = 0; p < 8; p++) begin
            for (int t = 0; t < 3; t++) begin
                int latency;
                wait_cycles(60 + t);
                f = new_flow(p, KEY_MAIN, 30, 1, random_tag());
                packet = f.take(64, rng);
                expected = send(packet);
                wait_drained();
                latency = int'(expected.first_out_cycle - packet.first_accept_cycle) - 10;
                $display("descriptor latency %s %0d cycles", pipe_name(p), latency);
                if (latency != 7)
                    fail($sformatf("%s: first output beat %0d cycles after the first input beat, expected 17",
                                   pipe_name(p), latency + 10));
                if (latency > worst)
                    worst = latency;
            end
        end
        $display("FIGURE descriptor_cycles %0d", worst);

        // after a lone lookup of pipe 1 (or 3) of a direction, pipes 1 and 2 (or 3 and 0) starting
        // in one cycle are served in round robin order, pipe 2 (or 0) first
        for (int d = 0; d < 2; d++) begin
            for (int r = 0; r < 2; r++) begin
                int             served = 4 * d + (r ? 3 : 1);
                int             next   = 4 * d + (r ? 0 : 2);
                input_packet    pair[2];
                expected_packet pair_out[2];
                longint         target;
                wait_cycles(40);
                f = new_flow(served, KEY_MAIN, 32, 1, random_tag());
                expected = send(f.take(64, rng));
                wait_drained();
                wait_cycles(40);
                target = cycle + 2;
                for (int i = 0; i < 2; i++) begin
                    f = new_flow(i ? next : served, KEY_MAIN, 33, 1, random_tag());
                    pair[i] = f.take(64, rng);
                    pair[i].start_cycle = target;
                    pair_out[i] = send(pair[i]);
                end
                wait_drained();
                if (pair[0].first_accept_cycle != pair[1].first_accept_cycle)
                    fail("bench: round robin pair accepted in different cycles");
                else if (pair_out[1].first_out_cycle >= pair_out[0].first_out_cycle)
                    fail($sformatf("%s was not served before %s, which had been served last",
                                   pipe_name(next), pipe_name(served)));
            end
        end

        // four pipes of one direction in one cycle, with a key write among their lookups
        load_key_data(probe_key(3));
        for (int d = 0; d < 2; d++) begin
            int met = 0;
            int longest = 0;
            for (int k = 0; k < 24; k++) begin
                input_packet    packets[4];
                expected_packet results[4];
                longint         target;
                wait_cycles(40);
                key_read_log[d].delete();
                key_write_log.delete();
                fork
                    apb_write(KEY_WRITE, KEY_SPARE);
                    begin
                        @(posedge apb_psel);
                        @(negedge clk);
                        target = cycle + k;
                        for (int i = 0; i < 4; i++) begin
                            f = new_flow(4 * d + i, KEY_MAIN, 31, 1, random_tag());
                            packets[i] = f.take(64, rng);
                            packets[i].start_cycle = target;
                            results[i] = send(packets[i]);
                        end
                    end
                join
                key_writes++;
                key_table[KEY_SPARE] = probe_key(3);
                key_known[KEY_SPARE] = 1;
                wait_drained();
                for (int i = 0; i < 4; i++) begin
                    longint delay = results[i].first_out_cycle - packets[i].first_accept_cycle;
                    if (packets[i].first_accept_cycle != packets[0].first_accept_cycle)
                        fail($sformatf("bench: contended packets of %s were accepted in different cycles",
                                       d ? "transmit" : "receive"));
                    if (delay > 21)
                        fail($sformatf("%s: first output beat %0d cycles after its first input beat, bound 21",
                                       pipe_name(4 * d + i), delay));
                    if (int'(delay) > longest)
                        longest = int'(delay);
                end
                if (key_write_log.size() == 1 && key_read_log[d].size() == 4
                    && key_write_log[0] >= key_read_log[d][0] - 1 && key_write_log[0] <= key_read_log[d][3])
                    met++;
            end
            $display("contended %s lookups: %0d of 24 trials met the key write, longest %0d cycles",
                     d ? "transmit" : "receive", met, longest);
            if (met == 0)
                fail("bench: no trial put the key write among the four lookups");
        end
    endtask

    // self-check of the guard functions against known values
    function automatic void check_model();
        byte unsigned text[$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
        byte unsigned words[$] = '{8'h00, 8'h01, 8'hF2, 8'h03, 8'hF4, 8'hF5, 8'hF6, 8'hF7};
        if (block_guard(text, 0, 9, 0) != 16'hD0DB)
            fail("model: CRC16 of 123456789 is not D0DB");
        if (block_guard(words, 0, 8, 1) != 16'h220D)
            fail("model: IP checksum of the RFC 1071 words is not 220D");
    endfunction

    // run control

    initial begin
        longint unsigned seed;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "full_load";
        seed = 1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rng = new(seed);
        for (int p = 0; p < 8; p++)
            models[p] = new(p >= 4);
        watchdog_ns = 200_000;
        check_model();
        power_on();

        case (test_name)
            "full_load":    test_full_load();
            "partial_load": test_partial_load();
            "idle":         test_idle();
            "descriptor":   test_descriptor();
            "formats":      test_formats();
            "splits":       test_splits();
            "errors":       test_errors();
            "backpressure": test_backpressure();
            "core_reset":   test_core_reset();
            "apb_reset":    test_apb_reset();
            "bist":         test_bist();
            "registers":    test_registers();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        finish_run();
    end

    task automatic finish_run();
        wait_drained(2000);
        wait_cycles(20);
        check_srams();
        $display("test %s: %0d cycles, %0d errors", test_name, cycle, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    initial begin
        #1;
        while ($time < watchdog_ns)
            #1000;
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
    end

endmodule
