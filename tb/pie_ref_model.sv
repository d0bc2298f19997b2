package pie_ref_model;

    typedef struct packed {
        bit        valid;
        bit        wire_block_4k;
        bit        wire_pi;
        bit        wire_guard_ip;
        bit        mem_block_4k;
        bit        mem_pi;
        bit        mem_guard_ip;
        bit        guard_check;
        bit        app_check;
        bit        ref_check;
        bit [15:0] app_tag;
        bit [15:0] app_mask;
        bit [31:0] ref_offset;
    } key_t;

    typedef struct packed {
        int unsigned block_size;
        bit          pi;
        bit          guard_ip;
    } format_t;

    // output tuser flags
    localparam int GUARD_ERROR     = 16;
    localparam int APP_ERROR       = 17;
    localparam int REF_ERROR       = 18;
    localparam int KEY_INVALID     = 19;
    localparam int CONTEXT_INVALID = 20;

    // key entry

    function automatic key_t decode_key(bit [127:0] entry);
        key_t key;
        key.valid         = entry[0];
        key.wire_block_4k = entry[1];
        key.wire_pi       = entry[2];
        key.wire_guard_ip = entry[3];
        key.mem_block_4k  = entry[4];
        key.mem_pi        = entry[5];
        key.mem_guard_ip  = entry[6];
        key.guard_check   = entry[7];
        key.app_check     = entry[8];
        key.ref_check     = entry[9];
        key.app_tag       = entry[31:16];
        key.app_mask      = entry[47:32];
        key.ref_offset    = entry[79:48];
        return key;
    endfunction

    function automatic bit [127:0] encode_key(key_t key);
        bit [127:0] entry = '0;
        entry[0]     = key.valid;
        entry[1]     = key.wire_block_4k;
        entry[2]     = key.wire_pi;
        entry[3]     = key.wire_guard_ip;
        entry[4]     = key.mem_block_4k;
        entry[5]     = key.mem_pi;
        entry[6]     = key.mem_guard_ip;
        entry[7]     = key.guard_check;
        entry[8]     = key.app_check;
        entry[9]     = key.ref_check;
        entry[31:16] = key.app_tag;
        entry[47:32] = key.app_mask;
        entry[79:48] = key.ref_offset;
        return entry;
    endfunction

    function automatic format_t wire_format(key_t key);
        format_t format;
        format.block_size = key.wire_block_4k ? 4096 : 512;
        format.pi         = key.wire_pi;
        format.guard_ip   = key.wire_guard_ip;
        return format;
    endfunction

    function automatic format_t memory_format(key_t key);
        format_t format;
        format.block_size = key.mem_block_4k ? 4096 : 512;
        format.pi         = key.mem_pi;
        format.guard_ip   = key.mem_guard_ip;
        return format;
    endfunction

    // receive pipes take the wire format in, transmit pipes the memory format
    function automatic format_t input_format(key_t key, bit transmit);
        return transmit ? memory_format(key) : wire_format(key);
    endfunction

    function automatic format_t output_format(key_t key, bit transmit);
        return transmit ? wire_format(key) : memory_format(key);
    endfunction

    // guards

    function automatic bit [15:0] crc16_byte(bit [15:0] crc, byte unsigned value);
        bit [15:0] state = crc ^ {value, 8'h00};
        for (int i = 0; i < 8; i++)
            state = state[15] ? ((state << 1) ^ 16'h8BB7) : (state << 1);
        return state;
    endfunction

    function automatic bit [15:0] ip_add(bit [15:0] sum, bit [15:0] word);
        bit [16:0] total = {1'b0, sum} + {1'b0, word};
        return total[15:0] + {15'b0, total[16]};
    endfunction

    typedef struct packed {
        bit        ip;
        bit        odd;
        bit [7:0]  high;
        bit [15:0] crc;
        bit [15:0] sum;
    } guard_t;

    function automatic guard_t guard_start(bit ip);
        guard_t guard = '0;
        guard.ip = ip;
        return guard;
    endfunction

    // ip words are taken most significant byte first from an even block offset
    function automatic guard_t guard_add(guard_t guard, byte unsigned value);
        if (guard.ip) begin
            if (guard.odd)
                guard.sum = ip_add(guard.sum, {guard.high, value});
            else
                guard.high = value;
            guard.odd = !guard.odd;
        end else begin
            guard.crc = crc16_byte(guard.crc, value);
        end
        return guard;
    endfunction

    function automatic bit [15:0] guard_value(guard_t guard);
        if (guard.ip)
            return ~guard.sum;
        return guard.crc;
    endfunction

    function automatic bit [15:0] block_guard(byte unsigned data[$], int first, int count, bit ip);
        guard_t guard = guard_start(ip);
        for (int i = 0; i < count; i++)
            guard = guard_add(guard, data[first + i]);
        return guard_value(guard);
    endfunction

    // output reference tag of the output block whose first data byte is flow data byte
    // start, for a flow whose extended input tag began at first_tag
    function automatic bit [31:0] output_tag(key_t key, bit transmit, bit [34:0] first_tag,
                                            longint unsigned start);
        format_t         in_format  = input_format(key, transmit);
        format_t         out_format = output_format(key, transmit);
        longint unsigned tag;
        longint unsigned offset;
        longint unsigned scaled;
        tag    = (longint'(first_tag) + start / in_format.block_size) & 64'h7_FFFF_FFFF;
        offset = start % in_format.block_size;
        scaled = (tag * in_format.block_size + offset) / out_format.block_size;
        return 32'(scaled + key.ref_offset);
    endfunction

    // per-flow position between packets

    class flow_state;
        bit [34:0]       first_tag   = '0;
        longint unsigned data_count  = 0;
        int              in_position = 0;
        guard_t          in_guard    = '0;
        guard_t          out_guard   = '0;
        byte unsigned    pi[8]       = '{default: 0};
    endclass

    class conversion;
        byte unsigned data[$];
        bit           pi_byte[$];
        bit [31:0]    tuser        = '0;
        bit           passed       = 0;
        bit           context_read = 0;
        bit           write_back   = 0;
        bit [3:0]     events       = '0;
        int           pi_checked   = 0;
    endclass

    // context valid bits, flows and shortcut state of one pipe
    class pipe_model;
        bit              transmit;
        bit              context_valid[256];
        flow_state       flows[256];
        bit              units_valid   = 0;
        int              units_context = 0;
        longint unsigned error_count[4];

        function new(bit transmit);
            this.transmit = transmit;
            for (int i = 0; i < 256; i++)
                flows[i] = new();
            core_reset();
        endfunction

        function void clear_contexts();
            for (int i = 0; i < 256; i++)
                context_valid[i] = 0;
            units_valid = 0;
        endfunction

        function void core_reset();
            clear_contexts();
            for (int c = 0; c < 4; c++)
                error_count[c] = 0;
        endfunction

        function void bist();
            clear_contexts();
        endfunction

        function void count_events(bit [3:0] events);
            for (int c = 0; c < 4; c++)
                if (events[c] && error_count[c] != 64'hFFFF_FFFF)
                    error_count[c]++;
        endfunction

        function conversion convert(key_t key, bit [63:0] tuser, byte unsigned bytes[$]);
            conversion result          = new();
            int        context_index   = tuser[47:40];
            bit        flow_start      = tuser[48];
            bit        flow_end        = tuser[49];
            bit        context_invalid = !context_valid[context_index] && !flow_start;
            format_t   in_format       = input_format(key, transmit);
            format_t   out_format      = output_format(key, transmit);
            flow_state flow            = flows[context_index];

            result.tuser                  = '0;
            result.tuser[7:0]             = tuser[47:40];
            result.tuser[15:8]            = tuser[39:32];
            result.tuser[KEY_INVALID]     = !key.valid;
            result.tuser[CONTEXT_INVALID] = context_invalid;

            // passed unchanged
            if (!key.valid || context_invalid) begin
                foreach (bytes[i]) begin
                    result.data.push_back(bytes[i]);
                    result.pi_byte.push_back(0);
                end
                result.passed                 = 1;
                result.events                 = 4'b1000;
                context_valid[context_index] = 0;
                units_valid                   = 0;
                count_events(result.events);
                return result;
            end

            if (flow_start) begin
                flow.first_tag   = {3'b000, tuser[31:0]};
                flow.data_count  = 0;
                flow.in_position = 0;
                flow.in_guard    = guard_start(in_format.guard_ip);
                flow.out_guard   = guard_start(out_format.guard_ip);
            end else begin
                result.context_read = !(units_valid && units_context == context_index);
            end

            foreach (bytes[i]) begin
                byte unsigned value = bytes[i];
                if (flow.in_position < in_format.block_size) begin
                    flow.in_guard  = guard_add(flow.in_guard, value);
                    flow.out_guard = guard_add(flow.out_guard, value);
                    result.data.push_back(value);
                    result.pi_byte.push_back(0);
                    flow.data_count++;
                    flow.in_position++;
                    if (flow.in_position == in_format.block_size && !in_format.pi) begin
                        flow.in_position = 0;
                        flow.in_guard    = guard_start(in_format.guard_ip);
                    end
                    if (flow.data_count % out_format.block_size == 0) begin
                        if (out_format.pi)
                            insert_pi(result, key, flow, out_format);
                        flow.out_guard = guard_start(out_format.guard_ip);
                    end
                end else begin
                    flow.pi[flow.in_position - in_format.block_size] = value;
                    flow.in_position++;
                    if (flow.in_position == in_format.block_size + 8) begin
                        check_pi(result, key, flow, in_format);
                        flow.in_position = 0;
                        flow.in_guard    = guard_start(in_format.guard_ip);
                    end
                end
            end

            result.write_back             = !flow_end;
            context_valid[context_index] = !flow_end;
            units_valid                   = 1;
            units_context                 = context_index;
            result.events                 = {1'b0, result.tuser[REF_ERROR], result.tuser[APP_ERROR],
                                             result.tuser[GUARD_ERROR]};
            count_events(result.events);
            return result;
        endfunction

        function void insert_pi(conversion result, key_t key, flow_state flow, format_t out_format);
            bit [15:0] guard = guard_value(flow.out_guard);
            bit [31:0] tag   = output_tag(key, transmit, flow.first_tag,
                                          flow.data_count - out_format.block_size);
            byte unsigned pi[8];
            pi = '{guard[15:8], guard[7:0], key.app_tag[15:8], key.app_tag[7:0],
                   tag[31:24], tag[23:16], tag[15:8], tag[7:0]};
            foreach (pi[i]) begin
                result.data.push_back(pi[i]);
                result.pi_byte.push_back(1);
            end
        endfunction

        // an application tag of 0xffff turns every check of that pi off
        function void check_pi(conversion result, key_t key, flow_state flow, format_t in_format);
            bit [15:0]       guard    = {flow.pi[0], flow.pi[1]};
            bit [15:0]       app      = {flow.pi[2], flow.pi[3]};
            bit [31:0]       tag      = {flow.pi[4], flow.pi[5], flow.pi[6], flow.pi[7]};
            longint unsigned block    = flow.data_count / in_format.block_size - 1;
            bit [34:0]       expected = 35'(longint'(flow.first_tag) + block);
            result.pi_checked++;
            if (app == 16'hFFFF)
                return;
            if (key.guard_check && guard != guard_value(flow.in_guard))
                result.tuser[GUARD_ERROR] = 1;
            if (key.app_check && ((app ^ key.app_tag) & key.app_mask) != 0)
                result.tuser[APP_ERROR] = 1;
            if (key.ref_check && tag != expected[31:0])
                result.tuser[REF_ERROR] = 1;
        endfunction
    endclass

endpackage
