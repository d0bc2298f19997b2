package pie_tb_pkg;

    import pie_ref_model::*;

    // xorshift generator, so that a run repeats from its seed plusarg alone
    class random;
        longint unsigned state = 1;

        function new(longint unsigned seed);
            state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
            if (state == 0)
                state = 1;
        endfunction

        function longint unsigned next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state;
        endfunction

        function int unsigned below(int unsigned limit);
            longint unsigned value = next() >> 16;
            return int'(value % limit);
        endfunction

        function int range(int low, int high);
            return low + int'(below(high - low + 1));
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction

        function byte unsigned data_byte();
            longint unsigned value = next();
            return value[39:32];
        endfunction
    endclass

    class expected_packet;
        int           pipe            = 0;
        int           serial          = 0;
        conversion    alternatives[$];
        int           matched         = -1;
        bit           keep_received   = 0;
        byte unsigned received[$];
        longint       first_out_cycle = -1;
        bit           done            = 0;
        bit           context_free    = 0;
        longint       accept_cycle    = -1;

        function int output_bytes();
            return alternatives[0].data.size();
        endfunction
    endclass

    class input_packet;
        int             pipe               = 0;
        int             serial             = 0;
        bit [63:0]      tuser              = '0;
        byte unsigned   bytes[$];
        expected_packet expected;
        longint         start_cycle        = 0;
        longint         first_accept_cycle = -1;
        longint         last_accept_cycle  = -1;
        bit             context_read       = 0;
        bit             write_back         = 0;
        bit             done               = 0;
        int             gaps[$];
        longint         presented[$];
        longint         moved[$];

        function int beats();
            return (bytes.size() + 15) / 16;
        endfunction

        function int key_index();
            return tuser[39:32];
        endfunction

        function int context_index();
            return tuser[47:40];
        endfunction

        // idle cycles the source leaves before a beat, the first beat excepted
        function int gap_before(int beat);
            return (beat > 0 && beat < gaps.size()) ? gaps[beat] : 0;
        endfunction
    endclass

    // the input bytes of one flow, cut into packets in order
    class flow;
        int           pipe;
        bit           transmit;
        int           key_index;
        key_t         key;
        int           context_index;
        bit [31:0]    tag;
        byte unsigned stream[$];
        int           pi_offsets[$];
        int           position = 0;

        function new(int pipe, int key_index, key_t key, int context_index, bit [31:0] tag);
            this.pipe          = pipe;
            this.transmit      = pipe >= 4;
            this.key_index     = key_index;
            this.key           = key;
            this.context_index = context_index;
            this.tag           = tag;
        endfunction

        function int larger_block();
            return (key.wire_block_4k || key.mem_block_4k) ? 4096 : 512;
        endfunction

        function format_t format();
            return input_format(key, transmit);
        endfunction

        // valid input pi for every block, application tags random outside the mask
        function void build(int larger_blocks, random rng);
            format_t   in_format = format();
            int        blocks    = larger_blocks * larger_block() / in_format.block_size;
            int        first;
            bit [15:0] guard;
            bit [15:0] app;
            bit [31:0] tag_now;
            for (int b = 0; b < blocks; b++) begin
                first = stream.size();
                for (int i = 0; i < in_format.block_size; i++)
                    stream.push_back(rng.data_byte());
                if (in_format.pi) begin
                    guard   = block_guard(stream, first, in_format.block_size, in_format.guard_ip);
                    app     = key.app_tag ^ (16'(rng.next()) & ~key.app_mask);
                    tag_now = tag + 32'(b);
                    if (app == 16'hFFFF)
                        app = key.app_tag ^ 16'h0001;
                    pi_offsets.push_back(stream.size());
                    stream.push_back(guard[15:8]);
                    stream.push_back(guard[7:0]);
                    stream.push_back(app[15:8]);
                    stream.push_back(app[7:0]);
                    stream.push_back(tag_now[31:24]);
                    stream.push_back(tag_now[23:16]);
                    stream.push_back(tag_now[15:8]);
                    stream.push_back(tag_now[7:0]);
                end
            end
        endfunction

        // field 0 guard, 1 application tag, 2 reference tag, 3 escape with a bad guard and tag,
        // 4 top byte of the reference tag
        function void corrupt(int pi_index, int field);
            int        at = pi_offsets[pi_index];
            bit [15:0] flip;
            case (field)
                0: stream[at] ^= 8'h01;
                1: begin
                    flip = key.app_mask & -key.app_mask;
                    if (flip == 0)
                        flip = 16'h0100;
                    stream[at + 2] ^= flip[15:8];
                    stream[at + 3] ^= flip[7:0];
                end
                2: stream[at + 7] ^= 8'h01;
                4: stream[at + 4] ^= 8'h80;
                default: begin
                    stream[at]     ^= 8'h5A;
                    stream[at + 2] = 8'hFF;
                    stream[at + 3] = 8'hFF;
                    stream[at + 6] ^= 8'h10;
                end
            endcase
        endfunction

        function int remaining();
            return stream.size() - position;
        endfunction

        function bit finished();
            return position >= stream.size();
        endfunction

        // reserved tuser bits and the tag of a later packet carry noise
        function input_packet take(int length, random rng);
            input_packet packet = new();
            longint unsigned noise = rng.next();
            if (length > remaining())
                length = remaining();
            packet.pipe          = pipe;
            packet.tuser         = '0;
            packet.tuser[31:0]   = (position == 0) ? tag : noise[31:0];
            packet.tuser[39:32]  = key_index;
            packet.tuser[47:40]  = context_index;
            packet.tuser[48]     = position == 0;
            packet.tuser[49]     = position + length == stream.size();
            packet.tuser[63:50]  = noise[45:32];
            for (int i = 0; i < length; i++)
                packet.bytes.push_back(stream[position + i]);
            position += length;
            return packet;
        endfunction

        // the next packet, ending at stream offset
        function input_packet take_until(int offset, random rng);
            return take(offset - position, rng);
        endfunction
    endclass

    function automatic input_packet raw_packet(int pipe, int key_index, int context_index,
                                               bit flow_start, bit flow_end, int length,
                                               random rng);
        input_packet     packet = new();
        longint unsigned noise  = rng.next();
        packet.pipe         = pipe;
        packet.tuser        = '0;
        packet.tuser[31:0]  = noise[31:0];
        packet.tuser[39:32] = key_index;
        packet.tuser[47:40] = context_index;
        packet.tuser[48]    = flow_start;
        packet.tuser[49]    = flow_end;
        packet.tuser[63:50] = noise[45:32];
        for (int i = 0; i < length; i++)
            packet.bytes.push_back(rng.data_byte());
        return packet;
    endfunction

    function automatic string pipe_name(int pipe);
        return pipe < 4 ? $sformatf("u_rx%0d", pipe) : $sformatf("u_tx%0d", pipe - 4);
    endfunction

    function automatic key_t make_key(bit wire_4k, bit wire_pi, bit wire_ip,
                                      bit mem_4k, bit mem_pi, bit mem_ip,
                                      bit [2:0] checks, bit [15:0] app_tag,
                                      bit [15:0] app_mask, bit [31:0] ref_offset);
        key_t key;
        key.valid         = 1;
        key.wire_block_4k = wire_4k;
        key.wire_pi       = wire_pi;
        key.wire_guard_ip = wire_ip;
        key.mem_block_4k  = mem_4k;
        key.mem_pi        = mem_pi;
        key.mem_guard_ip  = mem_ip;
        key.guard_check   = checks[0];
        key.app_check     = checks[1];
        key.ref_check     = checks[2];
        key.app_tag       = app_tag;
        key.app_mask      = app_mask;
        key.ref_offset    = ref_offset;
        return key;
    endfunction

endpackage
