module pie_pipe #(
    parameter int OUT_SKID_DEPTH = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pipe_dir,

    input  logic [127:0] in_tdata,
    input  logic [15:0]  in_tkeep,
    input  logic         in_tlast,
    input  logic [63:0]  in_tuser,
    input  logic         in_tvalid,
    output logic         in_tready,

    output logic [127:0] out_tdata,
    output logic [15:0]  out_tkeep,
    output logic         out_tlast,
    output logic [31:0]  out_tuser,
    output logic         out_tvalid,
    input  logic         out_tready,

    output logic         desc_req_valid,
    output logic [7:0]   desc_req_key,
    input  logic         desc_rsp_valid,
    input  logic [127:0] desc_rsp_data,

    output logic [3:0]   err_event,
    output logic         busy,

    input  logic         bist_start,
    output logic         bist_busy,
    output logic         bist_done,
    output logic [1:0]   bist_fail,

    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    // scan chains are stitched in layout
    assign scan_out = 4'd0;

    // pin registers of the static and control inputs
    logic reset_n;
    logic direction;
    logic bist_request;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            bist_request <= 1'b0;
        end else begin
            bist_request <= bist_start;
        end
        direction <= pipe_dir;
    end

    // unit clocks
    logic ingress_active;
    logic tracker_active;
    logic strip_active;
    logic guard_active;
    logic check_active;
    logic insert_active;
    logic egress_active;
    logic context_active;
    logic ingress_clk;
    logic tracker_clk;
    logic strip_clk;
    logic guard_clk;
    logic check_clk;
    logic insert_clk;
    logic egress_clk;
    logic context_clk;

    pie_clock_gate u_gate_ingress (
        .clk         (clk),
        .enable      (!reset_n || ingress_active),
        .test_enable (scan_en),
        .gated_clk   (ingress_clk)
    );

    pie_clock_gate u_gate_tracker (
        .clk         (clk),
        .enable      (!reset_n || tracker_active),
        .test_enable (scan_en),
        .gated_clk   (tracker_clk)
    );

    pie_clock_gate u_gate_strip (
        .clk         (clk),
        .enable      (!reset_n || strip_active),
        .test_enable (scan_en),
        .gated_clk   (strip_clk)
    );

    pie_clock_gate u_gate_guard (
        .clk         (clk),
        .enable      (!reset_n || guard_active),
        .test_enable (scan_en),
        .gated_clk   (guard_clk)
    );

    pie_clock_gate u_gate_check (
        .clk         (clk),
        .enable      (!reset_n || check_active),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
    );

    pie_clock_gate u_gate_insert (
        .clk         (clk),
        .enable      (!reset_n || insert_active),
        .test_enable (scan_en),
        .gated_clk   (insert_clk)
    );

    pie_clock_gate u_gate_egress (
        .clk         (clk),
        .enable      (!reset_n || egress_active),
        .test_enable (scan_en),
        .gated_clk   (egress_clk)
    );

    pie_clock_gate u_gate_context (
        .clk         (clk),
        .enable      (!reset_n || context_active),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    // ingress to tracker
    logic         beat_valid;
    logic         beat_ready;
    logic         beat_first;
    logic         beat_last;
    logic [4:0]   beat_count;
    logic [127:0] beat_data;
    logic         packet_pass;
    logic         packet_key_invalid;
    logic         packet_context_invalid;
    logic [1:0]   packet_mode;
    logic         packet_write_back;
    logic [7:0]   packet_context;
    logic [7:0]   packet_key;
    logic [31:0]  packet_ref_tag;
    logic         packet_in_4k;
    logic         packet_in_pi;
    logic         packet_in_ip;
    logic         packet_out_4k;
    logic         packet_out_pi;
    logic         packet_out_ip;
    logic         packet_check_guard;
    logic         packet_check_app;
    logic         packet_check_ref;
    logic [15:0]  packet_app_tag;
    logic [15:0]  packet_app_mask;
    logic [31:0]  packet_ref_offset;

    // ingress and checker to context store
    logic [7:0]   lookup_context;
    logic         lookup_valid;
    logic         read_request;
    logic [7:0]   read_context;
    logic         read_grant;
    logic         valid_update;
    logic [7:0]   valid_context;
    logic         valid_value;
    logic         write_request;
    logic [7:0]   write_context;
    logic [127:0] write_word;
    logic [101:0] context_word;
    logic         retire;
    logic         context_release;
    logic         bist_running;
    logic         ingress_busy;

    pie_ingress u_ingress (
        .clk                    (ingress_clk),
        .rst_n                  (reset_n),
        .pipe_dir               (direction),
        .bist_clear             (bist_request),
        .bist_running           (bist_running),
        .in_tdata               (in_tdata),
        .in_tkeep               (in_tkeep),
        .in_tlast               (in_tlast),
        .in_tuser               (in_tuser),
        .in_tvalid              (in_tvalid),
        .in_tready              (in_tready),
        .desc_req_valid         (desc_req_valid),
        .desc_req_key           (desc_req_key),
        .desc_rsp_valid         (desc_rsp_valid),
        .desc_rsp_data          (desc_rsp_data),
        .beat_valid             (beat_valid),
        .beat_ready             (beat_ready),
        .beat_first             (beat_first),
        .beat_last              (beat_last),
        .beat_count             (beat_count),
        .beat_data              (beat_data),
        .packet_pass            (packet_pass),
        .packet_key_invalid     (packet_key_invalid),
        .packet_context_invalid (packet_context_invalid),
        .packet_mode            (packet_mode),
        .packet_write_back      (packet_write_back),
        .packet_context         (packet_context),
        .packet_key             (packet_key),
        .packet_ref_tag         (packet_ref_tag),
        .packet_in_4k           (packet_in_4k),
        .packet_in_pi           (packet_in_pi),
        .packet_in_ip           (packet_in_ip),
        .packet_out_4k          (packet_out_4k),
        .packet_out_pi          (packet_out_pi),
        .packet_out_ip          (packet_out_ip),
        .packet_check_guard     (packet_check_guard),
        .packet_check_app       (packet_check_app),
        .packet_check_ref       (packet_check_ref),
        .packet_app_tag         (packet_app_tag),
        .packet_app_mask        (packet_app_mask),
        .packet_ref_offset      (packet_ref_offset),
        .lookup_context         (lookup_context),
        .lookup_valid           (lookup_valid),
        .read_request           (read_request),
        .read_context           (read_context),
        .read_grant             (read_grant),
        .valid_update           (valid_update),
        .valid_context          (valid_context),
        .valid_value            (valid_value),
        .retire                 (retire),
        .context_release        (context_release),
        .busy                   (ingress_busy),
        .active                 (ingress_active)
    );

    // tracker to strip
    logic         track_valid;
    logic         track_ready;
    logic         track_first;
    logic         track_last;
    logic [127:0] track_data;
    logic [4:0]   track_data_a;
    logic [4:0]   track_a_end;
    logic [3:0]   track_pi_count;
    logic [2:0]   track_pi_first;
    logic [4:0]   track_data_b;
    logic         track_split;
    logic [11:0]  track_offset;
    logic [34:0]  track_tag;
    logic [50:0]  track_position;
    logic         track_pass;
    logic         track_key_invalid;
    logic         track_context_invalid;
    logic [1:0]   track_mode;
    logic         track_write_back;
    logic [7:0]   track_context;
    logic [7:0]   track_key;
    logic         track_in_4k;
    logic         track_in_ip;
    logic         track_out_4k;
    logic         track_out_pi;
    logic         track_out_ip;
    logic         track_check_guard;
    logic         track_check_app;
    logic         track_check_ref;
    logic [15:0]  track_app_tag;
    logic [15:0]  track_app_mask;
    logic [31:0]  track_ref_offset;

    pie_tracker u_tracker (
        .clk                    (tracker_clk),
        .rst_n                  (reset_n),
        .beat_valid             (beat_valid),
        .beat_ready             (beat_ready),
        .beat_first             (beat_first),
        .beat_last              (beat_last),
        .beat_count             (beat_count),
        .beat_data              (beat_data),
        .packet_pass            (packet_pass),
        .packet_key_invalid     (packet_key_invalid),
        .packet_context_invalid (packet_context_invalid),
        .packet_mode            (packet_mode),
        .packet_write_back      (packet_write_back),
        .packet_context         (packet_context),
        .packet_key             (packet_key),
        .packet_ref_tag         (packet_ref_tag),
        .packet_in_4k           (packet_in_4k),
        .packet_in_pi           (packet_in_pi),
        .packet_in_ip           (packet_in_ip),
        .packet_out_4k          (packet_out_4k),
        .packet_out_pi          (packet_out_pi),
        .packet_out_ip          (packet_out_ip),
        .packet_check_guard     (packet_check_guard),
        .packet_check_app       (packet_check_app),
        .packet_check_ref       (packet_check_ref),
        .packet_app_tag         (packet_app_tag),
        .packet_app_mask        (packet_app_mask),
        .packet_ref_offset      (packet_ref_offset),
        .context_position       ({context_word[82:48], context_word[15:0]}),
        .track_valid            (track_valid),
        .track_ready            (track_ready),
        .track_first            (track_first),
        .track_last             (track_last),
        .track_data             (track_data),
        .track_data_a           (track_data_a),
        .track_a_end            (track_a_end),
        .track_pi_count         (track_pi_count),
        .track_pi_first         (track_pi_first),
        .track_data_b           (track_data_b),
        .track_split            (track_split),
        .track_offset           (track_offset),
        .track_tag              (track_tag),
        .track_position         (track_position),
        .info_pass              (track_pass),
        .info_key_invalid       (track_key_invalid),
        .info_context_invalid   (track_context_invalid),
        .info_mode              (track_mode),
        .info_write_back        (track_write_back),
        .info_context           (track_context),
        .info_key               (track_key),
        .info_in_4k             (track_in_4k),
        .info_in_ip             (track_in_ip),
        .info_out_4k            (track_out_4k),
        .info_out_pi            (track_out_pi),
        .info_out_ip            (track_out_ip),
        .info_check_guard       (track_check_guard),
        .info_check_app         (track_check_app),
        .info_check_ref         (track_check_ref),
        .info_app_tag           (track_app_tag),
        .info_app_mask          (track_app_mask),
        .info_ref_offset        (track_ref_offset),
        .active                 (tracker_active)
    );

    // strip to guard
    logic         strip_valid;
    logic         strip_ready;
    logic         strip_first;
    logic         strip_last;
    logic [127:0] strip_data;
    logic [3:0]   strip_start;
    logic [4:0]   strip_end;
    logic         strip_check_start;
    logic         strip_check_end;
    logic         strip_generate_start;
    logic         strip_generate_end;
    logic [63:0]  strip_pi_data;
    logic [7:0]   strip_pi_mask;
    logic         strip_pi_done;
    logic [31:0]  strip_expected_tag;
    logic [31:0]  strip_output_base;
    logic [31:0]  strip_ref_offset;
    logic [50:0]  strip_position;
    logic         strip_pass;
    logic         strip_key_invalid;
    logic         strip_context_invalid;
    logic [1:0]   strip_mode;
    logic         strip_write_back;
    logic [7:0]   strip_context;
    logic [7:0]   strip_key;
    logic         strip_in_ip;
    logic         strip_out_pi;
    logic         strip_out_ip;
    logic         strip_check_guard;
    logic         strip_check_app;
    logic         strip_check_ref;
    logic [15:0]  strip_app_tag;
    logic [15:0]  strip_app_mask;

    pie_realign_strip u_strip (
        .clk                   (strip_clk),
        .rst_n                 (reset_n),
        .track_valid           (track_valid),
        .track_ready           (track_ready),
        .track_first           (track_first),
        .track_last            (track_last),
        .track_data            (track_data),
        .track_data_a          (track_data_a),
        .track_a_end           (track_a_end),
        .track_pi_count        (track_pi_count),
        .track_pi_first        (track_pi_first),
        .track_data_b          (track_data_b),
        .track_split           (track_split),
        .track_offset          (track_offset),
        .track_tag             (track_tag),
        .track_position        (track_position),
        .track_pass            (track_pass),
        .track_key_invalid     (track_key_invalid),
        .track_context_invalid (track_context_invalid),
        .track_mode            (track_mode),
        .track_write_back      (track_write_back),
        .track_context         (track_context),
        .track_key             (track_key),
        .track_in_4k           (track_in_4k),
        .track_in_ip           (track_in_ip),
        .track_out_4k          (track_out_4k),
        .track_out_pi          (track_out_pi),
        .track_out_ip          (track_out_ip),
        .track_check_guard     (track_check_guard),
        .track_check_app       (track_check_app),
        .track_check_ref       (track_check_ref),
        .track_app_tag         (track_app_tag),
        .track_app_mask        (track_app_mask),
        .track_ref_offset      (track_ref_offset),
        .strip_valid           (strip_valid),
        .strip_ready           (strip_ready),
        .strip_first           (strip_first),
        .strip_last            (strip_last),
        .strip_data            (strip_data),
        .strip_start           (strip_start),
        .strip_end             (strip_end),
        .strip_check_start     (strip_check_start),
        .strip_check_end       (strip_check_end),
        .strip_generate_start  (strip_generate_start),
        .strip_generate_end    (strip_generate_end),
        .strip_pi_data         (strip_pi_data),
        .strip_pi_mask         (strip_pi_mask),
        .strip_pi_done         (strip_pi_done),
        .strip_expected_tag    (strip_expected_tag),
        .strip_output_base     (strip_output_base),
        .strip_position        (strip_position),
        .info_pass             (strip_pass),
        .info_key_invalid      (strip_key_invalid),
        .info_context_invalid  (strip_context_invalid),
        .info_mode             (strip_mode),
        .info_write_back       (strip_write_back),
        .info_context          (strip_context),
        .info_key              (strip_key),
        .info_in_ip            (strip_in_ip),
        .info_out_pi           (strip_out_pi),
        .info_out_ip           (strip_out_ip),
        .info_check_guard      (strip_check_guard),
        .info_check_app        (strip_check_app),
        .info_check_ref        (strip_check_ref),
        .info_app_tag          (strip_app_tag),
        .info_app_mask         (strip_app_mask),
        .info_ref_offset       (strip_ref_offset),
        .active                (strip_active)
    );

    // guard to checker
    logic         guard_valid;
    logic         guard_ready;
    logic         guard_first;
    logic         guard_last;
    logic [127:0] guard_data;
    logic [3:0]   guard_start;
    logic [4:0]   guard_count;
    logic         guard_has_data;
    logic         guard_generate_end;
    logic [63:0]  guard_pi_data;
    logic [7:0]   guard_pi_mask;
    logic         guard_pi_done;
    logic [31:0]  guard_expected_tag;
    logic [31:0]  guard_output_tag;
    logic [50:0]  guard_position;
    logic         guard_pass;
    logic         guard_key_invalid;
    logic         guard_context_invalid;
    logic [1:0]   guard_mode;
    logic         guard_write_back;
    logic [7:0]   guard_context;
    logic [7:0]   guard_key;
    logic         guard_out_pi;
    logic         guard_check_guard;
    logic         guard_check_app;
    logic         guard_check_ref;
    logic [15:0]  guard_app_tag;
    logic [15:0]  guard_app_mask;
    logic [15:0]  check_result;
    logic         guard_in_ip;
    logic         guard_out_ip;
    logic [15:0]  check_state;
    logic [15:0]  generate_state;

    pie_guard u_guard (
        .clk                   (guard_clk),
        .rst_n                 (reset_n),
        .strip_valid           (strip_valid),
        .strip_ready           (strip_ready),
        .strip_first           (strip_first),
        .strip_last            (strip_last),
        .strip_data            (strip_data),
        .strip_start           (strip_start),
        .strip_end             (strip_end),
        .strip_check_start     (strip_check_start),
        .strip_check_end       (strip_check_end),
        .strip_generate_start  (strip_generate_start),
        .strip_generate_end    (strip_generate_end),
        .strip_pi_data         (strip_pi_data),
        .strip_pi_mask         (strip_pi_mask),
        .strip_pi_done         (strip_pi_done),
        .strip_expected_tag    (strip_expected_tag),
        .strip_output_base     (strip_output_base),
        .strip_position        (strip_position),
        .strip_pass            (strip_pass),
        .strip_key_invalid     (strip_key_invalid),
        .strip_context_invalid (strip_context_invalid),
        .strip_mode            (strip_mode),
        .strip_write_back      (strip_write_back),
        .strip_context         (strip_context),
        .strip_key             (strip_key),
        .strip_in_ip           (strip_in_ip),
        .strip_out_pi          (strip_out_pi),
        .strip_out_ip          (strip_out_ip),
        .strip_check_guard     (strip_check_guard),
        .strip_check_app       (strip_check_app),
        .strip_check_ref       (strip_check_ref),
        .strip_app_tag         (strip_app_tag),
        .strip_app_mask        (strip_app_mask),
        .strip_ref_offset      (strip_ref_offset),
        .context_guards        (context_word[47:16]),
        .guard_valid           (guard_valid),
        .guard_ready           (guard_ready),
        .guard_first           (guard_first),
        .guard_last            (guard_last),
        .guard_data            (guard_data),
        .guard_start           (guard_start),
        .guard_count           (guard_count),
        .guard_has_data        (guard_has_data),
        .guard_generate_end    (guard_generate_end),
        .guard_pi_data         (guard_pi_data),
        .guard_pi_mask         (guard_pi_mask),
        .guard_pi_done         (guard_pi_done),
        .guard_expected_tag    (guard_expected_tag),
        .guard_output_tag      (guard_output_tag),
        .guard_position        (guard_position),
        .info_pass             (guard_pass),
        .info_key_invalid      (guard_key_invalid),
        .info_context_invalid  (guard_context_invalid),
        .info_mode             (guard_mode),
        .info_write_back       (guard_write_back),
        .info_context          (guard_context),
        .info_key              (guard_key),
        .info_in_ip            (guard_in_ip),
        .info_out_pi           (guard_out_pi),
        .info_out_ip           (guard_out_ip),
        .info_check_guard      (guard_check_guard),
        .info_check_app        (guard_check_app),
        .info_check_ref        (guard_check_ref),
        .info_app_tag          (guard_app_tag),
        .info_app_mask         (guard_app_mask),
        .check_result          (check_result),
        .check_state           (check_state),
        .generate_state        (generate_state),
        .active                (guard_active)
    );

    // checker to insert
    logic         check_valid;
    logic         check_ready;
    logic         check_last;
    logic [127:0] check_data;
    logic [3:0]   check_start;
    logic [4:0]   check_count;
    logic         check_generate_end;
    logic [63:0]  check_pi;
    logic [2:0]   check_errors;
    logic         check_pass;
    logic         check_key_invalid;
    logic         check_context_invalid;
    logic [7:0]   check_context;
    logic [7:0]   check_key;
    logic         check_out_pi;

    pie_pi_check u_check (
        .clk                   (check_clk),
        .rst_n                 (reset_n),
        .guard_valid           (guard_valid),
        .guard_ready           (guard_ready),
        .guard_first           (guard_first),
        .guard_last            (guard_last),
        .guard_data            (guard_data),
        .guard_start           (guard_start),
        .guard_count           (guard_count),
        .guard_generate_end    (guard_generate_end),
        .guard_pi_data         (guard_pi_data),
        .guard_pi_mask         (guard_pi_mask),
        .guard_pi_done         (guard_pi_done),
        .guard_expected_tag    (guard_expected_tag),
        .guard_output_tag      (guard_output_tag),
        .guard_position        (guard_position),
        .guard_pass            (guard_pass),
        .guard_key_invalid     (guard_key_invalid),
        .guard_context_invalid (guard_context_invalid),
        .guard_mode            (guard_mode),
        .guard_write_back      (guard_write_back),
        .guard_context         (guard_context),
        .guard_key             (guard_key),
        .guard_in_ip           (guard_in_ip),
        .guard_out_pi          (guard_out_pi),
        .guard_out_ip          (guard_out_ip),
        .guard_check_guard     (guard_check_guard),
        .guard_check_app       (guard_check_app),
        .guard_check_ref       (guard_check_ref),
        .guard_app_tag         (guard_app_tag),
        .guard_app_mask        (guard_app_mask),
        .check_result          (check_result),
        .check_state           (check_state),
        .generate_state        (generate_state),
        .context_split         (context_word[101:83]),
        .check_valid           (check_valid),
        .check_ready           (check_ready),
        .check_last            (check_last),
        .check_data            (check_data),
        .check_start           (check_start),
        .check_count           (check_count),
        .check_generate_end    (check_generate_end),
        .check_pi              (check_pi),
        .check_errors          (check_errors),
        .info_pass             (check_pass),
        .info_key_invalid      (check_key_invalid),
        .info_context_invalid  (check_context_invalid),
        .info_context          (check_context),
        .info_key              (check_key),
        .info_out_pi           (check_out_pi),
        .write_request         (write_request),
        .write_context         (write_context),
        .write_word            (write_word),
        .retire                (retire),
        .context_release       (context_release),
        .active                (check_active)
    );

    // insert to egress
    logic         insert_valid;
    logic         insert_ready;
    logic [127:0] insert_data;
    logic [15:0]  insert_keep;
    logic         insert_last;
    logic [31:0]  insert_user;

    pie_realign_insert u_insert (
        .clk                   (insert_clk),
        .rst_n                 (reset_n),
        .check_valid           (check_valid),
        .check_ready           (check_ready),
        .check_last            (check_last),
        .check_data            (check_data),
        .check_start           (check_start),
        .check_count           (check_count),
        .check_generate_end    (check_generate_end),
        .check_pi              (check_pi),
        .check_errors          (check_errors),
        .check_pass            (check_pass),
        .check_key_invalid     (check_key_invalid),
        .check_context_invalid (check_context_invalid),
        .check_context         (check_context),
        .check_key             (check_key),
        .check_out_pi          (check_out_pi),
        .next_valid            (guard_valid),
        .next_first            (guard_first),
        .next_has_data         (guard_has_data),
        .next_count            (guard_count),
        .insert_valid          (insert_valid),
        .insert_ready          (insert_ready),
        .insert_data           (insert_data),
        .insert_keep           (insert_keep),
        .insert_last           (insert_last),
        .insert_user           (insert_user),
        .err_event             (err_event),
        .active                (insert_active)
    );

    pie_egress #(
        .DEPTH (OUT_SKID_DEPTH)
    ) u_egress (
        .clk          (egress_clk),
        .rst_n        (reset_n),
        .insert_valid (insert_valid),
        .insert_ready (insert_ready),
        .insert_data  (insert_data),
        .insert_keep  (insert_keep),
        .insert_last  (insert_last),
        .insert_user  (insert_user),
        .out_tdata    (out_tdata),
        .out_tkeep    (out_tkeep),
        .out_tlast    (out_tlast),
        .out_tuser    (out_tuser),
        .out_tvalid   (out_tvalid),
        .out_tready   (out_tready),
        .active       (egress_active)
    );

    pie_context u_context (
        .clk            (context_clk),
        .rst_n          (reset_n),
        .bist_start     (bist_request),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .bist_running   (bist_running),
        .lookup_context (lookup_context),
        .lookup_valid   (lookup_valid),
        .valid_update   (valid_update),
        .valid_context  (valid_context),
        .valid_value    (valid_value),
        .read_request   (read_request),
        .read_context   (read_context),
        .read_grant     (read_grant),
        .write_request  (write_request),
        .write_context  (write_context),
        .write_word     (write_word),
        .context_word   (context_word),
        .active         (context_active)
    );

    // busy counts the input pin register and every beat and request behind it
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            busy <= 1'b0;
        end else begin
            busy <= ingress_busy || tracker_active || strip_active || guard_active || check_active
                    || insert_active || egress_active || bist_running;
        end
    end

endmodule
