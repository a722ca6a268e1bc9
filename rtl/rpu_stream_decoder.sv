// Input stream decoder, table writer and batch control.
module rpu_stream_decoder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_enable,

    // INPUT STREAM
    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    output logic         s_axis_tready,

    // TABLE AND BATCH WRITES
    output logic         pose_wr_en,
    output logic [6:0]   pose_wr_id,
    output logic [215:0] pose_wr_data,
    output logic         landmark_wr_en,
    output logic [8:0]   landmark_wr_id,
    output logic [63:0]  landmark_wr_data,
    output logic         obs_wr_en,
    output logic         obs_wr_buf,
    output logic [7:0]   obs_wr_row,
    output logic [63:0]  obs_wr_data,

    // STARTS FROM THE REGISTERS
    input  logic [1:0]   start_req,

    // SEQUENCER
    output logic         run_valid,
    output logic         run_buf,
    output logic [8:0]   run_len,
    input  logic         run_accept,
    input  logic         batch_finished,
    input  logic         finished_buf,

    // STATUS
    output logic [1:0]   loaded,
    output logic [1:0]   running,
    output logic [1:0]   started,
    output logic [1:0]   armed,
    output logic         busy
);

    localparam logic [3:0] TYPE_POSE     = 4'd1;
    localparam logic [3:0] TYPE_LANDMARK = 4'd2;
    localparam logic [3:0] TYPE_OBS      = 4'd3;

    localparam int HELD     = 0;  // batch state outcomes
    localparam int RELEASED = 1;
    localparam int QUIET    = 2;

    typedef enum logic [2:0] {
        HEADER,
        POSE_A,
        POSE_B,
        PAIR,
        DROP
    } stream_state_t;

    stream_state_t state_q;
    stream_state_t state_d;
    logic          tready_q;
    logic          tready_d;
    logic          ready;

    logic [3:0]    beat_type_q;
    logic [8:0]    beat_first_q;
    logic [9:0]    beat_count_q;
    logic          beat_last_q;

    logic          header_take;
    logic          pair_take;
    logic          pair_peek;
    logic          pose_beat;
    logic          pose_end;
    logic          drop_end;

    logic          header_table;
    logic          header_obs;
    logic          header_pair;
    logic          header_buf;

    logic          streaming;
    logic          header_wait;
    logic          table_free;
    logic [1:0]    buffer_free;
    (* keep *) logic       ready_hold;
    (* keep *) logic       ready_until_last;
    (* keep *) logic       ready_on_valid;
    (* keep *) logic [3:0] admit_flags;  // obs 1, obs 0, table, other
    logic [3:0]    offered_type;
    logic          offered_table;
    logic          offered_obs;
    logic          admit;

    logic          pair_obs_q;      // observation (1) or landmark (0) payload
    logic          packet_buf_q;
    logic [8:0]    index_q;         // ID or row of the next entry
    logic [9:0]    remaining_q;     // entries still to be written
    logic [8:0]    written_q;       // observation entries written
    logic [127:0]  pose_low_q;

    logic          pose_entry;
    logic          room;
    logic          pose_counted_q;  // pose entry of the last cycle, not yet counted
    logic          low_written_q;   // low entry of the peek, not yet counted
    logic          high_room;
    logic          high_write;
    logic          pair_write;
    logic [1:0]    step;
    logic [54:0]   pair_word;
    logic [63:0]   pair_masked;

    logic          pose_wr_en_q;
    logic [6:0]    pose_wr_id_q;
    logic [215:0]  pose_wr_data_q;
    logic          landmark_wr_en_q;
    logic          obs_wr_en_q;
    logic          obs_wr_buf_q;
    logic [8:0]    entry_id_q;
    logic [63:0]   entry_q;

    logic          packet_end;
    logic          table_open;
    logic          table_active_q;
    logic          table_now;
    logic [1:0]    start_pending;
    logic [1:0]    defer_q;
    logic [1:0]    defer_now;
    logic          release_q;       // the last beat of a pose packet was taken
    logic [2:0][1:0] start_choice;  // by outcome

    logic          obs_header;
    logic          obs_end;
    logic          obs_end_buf;
    logic [8:0]    final_length;

    logic [1:0]    loading_q;
    logic [1:0]    loaded_q;
    logic [1:0]    running_q;
    logic [1:0][8:0] length_q;
    logic [1:0][1:0] started_q;     // by outcome
    logic [1:0][1:0] armed_q;       // by outcome
    logic [1:0]    run_valid_q;     // by outcome
    logic [1:0]    run_buf_q;       // by outcome
    logic [1:0]    started_now;
    logic [1:0]    armed_now;
    logic          run_valid_now;
    logic          run_buf_now;
    logic [1:0]    runnable_now;

    logic [2:0][1:0] loading_next;
    logic [2:0][1:0] loaded_next;
    logic [2:0][1:0] started_next;
    logic [2:0][1:0] armed_next;
    logic [2:0][1:0] running_next;
    logic [2:0][1:0][8:0] length_next;
    logic [2:0][1:0] runnable_next;
    logic [2:0]      older_next;

    // INPUT COPIES
    // A beat that waits with tready low is held by the sender, so the copy taken
    // in its waiting cycle is the beat of the handshake that follows. Headers and
    // the last flag of a pair beat are decoded from these copies.
    always_ff @(posedge clk) begin
        beat_type_q  <= s_axis_tdata[3:0];
        beat_first_q <= s_axis_tdata[16:8];
        beat_count_q <= s_axis_tdata[41:32];
        beat_last_q  <= s_axis_tlast;
    end

    // HANDSHAKES
    // tready rises in HEADER and PAIR only for a beat that waited, so a ready
    // cycle there is a handshake of the copied beat.
    assign ready         = port_enable & tready_q;
    assign s_axis_tready = ready;

    assign header_take = ready && (state_q == HEADER);
    assign pair_take   = ready && (state_q == PAIR);
    assign pair_peek   = s_axis_tvalid && !tready_q && (state_q == PAIR);
    assign pose_beat   = s_axis_tvalid && ready && (state_q == POSE_A || state_q == POSE_B);
    assign pose_end    = pose_beat && s_axis_tlast;
    assign drop_end    = s_axis_tvalid && ready && s_axis_tlast && (state_q == DROP);

    assign header_table = (beat_type_q == TYPE_POSE) || (beat_type_q == TYPE_LANDMARK);
    assign header_obs   = (beat_type_q == TYPE_OBS);
    assign header_pair  = (beat_type_q == TYPE_LANDMARK) || header_obs;
    assign header_buf   = beat_first_q[0];

    // STREAM STATE
    always_comb begin
        state_d = state_q;
        case (state_q)
            HEADER: begin
                if (header_take && !beat_last_q) begin
                    if (beat_type_q == TYPE_POSE) begin
                        state_d = POSE_A;
                    end else if (header_pair) begin
                        state_d = PAIR;
                    end else begin
                        state_d = DROP;
                    end
                end
            end
            POSE_A: begin
                if (pose_beat) begin
                    state_d = stream_state_t'(s_axis_tlast ? HEADER : POSE_B);
                end
            end
            POSE_B: begin
                if (pose_beat) begin
                    state_d = stream_state_t'(s_axis_tlast ? HEADER : POSE_A);
                end
            end
            PAIR: begin
                // Two entries per beat through one write port: the low entry is
                // written from the waiting beat, the high one from the handshake.
                if (pair_take && beat_last_q) begin
                    state_d = HEADER;
                end
            end
            DROP: begin
                if (drop_end) begin
                    state_d = HEADER;
                end
            end
            default: begin
                state_d = HEADER;
            end
        endcase
    end

    // READY
    // tready_q is the one flop that the stream inputs reach through a decision.
    // Its terms come from registers and are kept apart in synthesis, so that the
    // inputs enter only the last gates. A new header is judged in its first
    // waiting cycle, and its type and buffer bits pick a flag that already counts
    // a start taking effect now.
    assign streaming        = (state_q == POSE_A) || (state_q == POSE_B) || (state_q == DROP);
    assign header_wait      = (state_q == HEADER) && !header_take;
    assign ready_hold       = (header_take & ~beat_last_q & ~header_pair) |
                              ((streaming || state_q == PAIR) & tready_q & ~port_enable);
    assign ready_until_last = streaming & ready;
    assign ready_on_valid   = (state_q == PAIR) && !tready_q;
    assign table_free       = ~(|started_next[QUIET]) & ~(|running_next[QUIET]);
    assign buffer_free      = ~started_next[QUIET] & ~running_next[QUIET];
    assign admit_flags      = {4{header_wait}} & {buffer_free, table_free, 1'b1};

    assign offered_type  = s_axis_tdata[3:0];
    assign offered_table = (offered_type == TYPE_POSE) || (offered_type == TYPE_LANDMARK);
    assign offered_obs   = (offered_type == TYPE_OBS);
    assign admit         = offered_table ? admit_flags[1] :
                           offered_obs   ? admit_flags[2 + s_axis_tdata[8]] : admit_flags[0];

    assign tready_d = ready_hold |
                      (ready_until_last & ~(s_axis_tvalid & s_axis_tlast)) |
                      (s_axis_tvalid & (ready_on_valid | admit));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q  <= HEADER;
            tready_q <= 1'b0;
        end else begin
            state_q  <= state_d;
            tready_q <= tready_d;
        end
    end

    // ENTRY COUNTING
    // The counters move one cycle after the entries that they count. That is in
    // time for the next entry, because a pose takes two beats and a pair beat a
    // peek and a take, and it keeps the stream valid off the counters.
    assign pose_entry = pose_beat && (state_q == POSE_B);
    assign room       = remaining_q != 10'd0;
    assign high_room  = remaining_q != {9'd0, low_written_q};
    assign high_write = pair_take & high_room;
    assign pair_write = (pair_peek & room) | high_write;
    assign step       = {1'b0, pose_counted_q} + {1'b0, low_written_q} + {1'b0, high_write};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pose_counted_q <= 1'b0;
            low_written_q  <= 1'b0;
        end else begin
            pose_counted_q <= pose_entry & room;
            low_written_q  <= pair_peek & room;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_obs_q   <= 1'b0;
            packet_buf_q <= 1'b0;
            index_q      <= 9'd0;
            remaining_q  <= 10'd0;
            written_q    <= 9'd0;
        end else if (header_take) begin
            pair_obs_q   <= header_obs;
            packet_buf_q <= header_buf;
            written_q    <= 9'd0;
            if (header_obs) begin
                index_q     <= 9'd0;
                remaining_q <= beat_count_q > 10'd256 ? 10'd256 : beat_count_q;
            end else begin
                index_q     <= beat_first_q;
                remaining_q <= beat_count_q;
            end
        end else begin
            index_q     <= index_q + 9'(step);
            remaining_q <= remaining_q - 10'(step);
            if (pair_obs_q) begin
                written_q <= written_q + 9'(step);
            end
        end
    end

    // WRITE REGISTERS
    // Data and IDs load in every cycle of their state, and only the enables
    // depend on the stream valid.
    always_ff @(posedge clk) begin
        if (state_q == POSE_A) begin
            pose_low_q <= s_axis_tdata;
        end
    end

    assign pair_word   = tready_q ? s_axis_tdata[118:64] : s_axis_tdata[54:0];
    assign pair_masked = pair_obs_q ? {16'b0, pair_word[47:0]} : {9'b0, pair_word[54:0]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pose_wr_en_q     <= 1'b0;
            landmark_wr_en_q <= 1'b0;
            obs_wr_en_q      <= 1'b0;
        end else begin
            pose_wr_en_q     <= pose_entry & room;
            landmark_wr_en_q <= pair_write & ~pair_obs_q;
            obs_wr_en_q      <= pair_write & pair_obs_q;
        end
    end

    always_ff @(posedge clk) begin
        if (state_q == POSE_B) begin
            pose_wr_id_q   <= index_q[6:0];
            pose_wr_data_q <= {s_axis_tdata[87:0], pose_low_q};
        end
        if (state_q == PAIR) begin
            entry_id_q   <= index_q + 9'(low_written_q);
            entry_q      <= pair_masked;
            obs_wr_buf_q <= packet_buf_q;
        end
    end

    assign pose_wr_en       = pose_wr_en_q;
    assign pose_wr_id       = pose_wr_id_q;
    assign pose_wr_data     = pose_wr_data_q;
    assign landmark_wr_en   = landmark_wr_en_q;
    assign landmark_wr_id   = entry_id_q;
    assign landmark_wr_data = entry_q;
    assign obs_wr_en        = obs_wr_en_q;
    assign obs_wr_buf       = obs_wr_buf_q;
    assign obs_wr_row       = entry_id_q[7:0];
    assign obs_wr_data      = entry_q;

    // TABLE PACKET AND HELD STARTS
    // A start during a table packet is held and applied at the edge that closes
    // the packet's tlast handshake. A start meeting a header handshake comes second.
    //
    // The last beat of a pose packet is the only stream event that changes the
    // batch state in its own cycle, through the starts that it releases. The
    // registers below take the state for both outcomes, HELD and RELEASED, and
    // release_q, the one flop that the port reaches, selects between them after
    // the edge. A third outcome, QUIET, has no stream event and serves the
    // admission of a waiting header.
    assign table_now     = table_active_q & ~release_q;
    assign defer_now     = release_q ? 2'b00 : defer_q;
    assign started_now   = started_q[release_q];
    assign armed_now     = armed_q[release_q];
    assign run_valid_now = run_valid_q[release_q];
    assign run_buf_now   = run_buf_q[release_q];

    assign packet_end      = beat_last_q & (header_take | pair_take);
    assign table_open      = (table_now | (header_take & header_table)) & ~packet_end;
    assign start_pending   = start_req | defer_now;
    assign start_choice[HELD]     = start_pending & {2{~table_open}};
    assign start_choice[RELEASED] = start_pending;
    assign start_choice[QUIET]    = start_pending & {2{~table_now}};

    // OBSERVATION PACKET END
    assign obs_header   = header_take & header_obs;
    assign obs_end      = beat_last_q & (obs_header | (pair_take & pair_obs_q));
    assign obs_end_buf  = header_take ? header_buf : packet_buf_q;
    assign final_length = header_take ? 9'd0 : written_q + 9'(low_written_q) + 9'(high_write);

    // BATCH STATE
    // Per buffer and cycle the packet event comes first, then the start, then the
    // sequencer's accept and finish.
    assign runnable_now = loaded_q & started_now;

    for (genvar outcome = 0; outcome < 3; outcome++) begin : g_outcome
        always_comb begin
            loading_next[outcome] = loading_q;
            loaded_next[outcome]  = loaded_q;
            started_next[outcome] = started_now;
            armed_next[outcome]   = armed_now;
            running_next[outcome] = running_q;
            length_next[outcome]  = length_q;
            for (int buffer = 0; buffer < 2; buffer++) begin
                if (outcome != QUIET && obs_header && header_buf == buffer[0]) begin
                    loading_next[outcome][buffer] = 1'b1;
                    loaded_next[outcome][buffer]  = 1'b0;
                    if (armed_now[buffer]) begin
                        started_next[outcome][buffer] = 1'b1;
                        armed_next[outcome][buffer]   = 1'b0;
                    end
                end
                if (outcome != QUIET && obs_end && obs_end_buf == buffer[0]) begin
                    loading_next[outcome][buffer] = 1'b0;
                    if (final_length != 9'd0) begin
                        loaded_next[outcome][buffer] = 1'b1;
                        length_next[outcome][buffer] = final_length;
                    end else begin
                        started_next[outcome][buffer] = 1'b0;
                    end
                end
                if (start_choice[outcome][buffer]) begin
                    if (running_next[outcome][buffer]) begin
                        armed_next[outcome][buffer] = 1'b1;
                    end else if (loading_next[outcome][buffer] || loaded_next[outcome][buffer]) begin
                        started_next[outcome][buffer] = 1'b1;
                    end else begin
                        armed_next[outcome][buffer] = 1'b1;
                    end
                end
                if (run_valid_now && run_accept && run_buf_now == buffer[0]) begin
                    loaded_next[outcome][buffer]  = 1'b0;
                    started_next[outcome][buffer] = 1'b0;
                    running_next[outcome][buffer] = 1'b1;
                end
                if (batch_finished && finished_buf == buffer[0]) begin
                    running_next[outcome][buffer] = 1'b0;
                end
            end

            // The buffer that became runnable first is offered first, buffer 0 on a tie.
            runnable_next[outcome] = loaded_next[outcome] & started_next[outcome];
            older_next[outcome]    = run_buf_now;
            if (runnable_next[outcome] == 2'b01) begin
                older_next[outcome] = 1'b0;
            end else if (runnable_next[outcome] == 2'b10) begin
                older_next[outcome] = 1'b1;
            end else if (runnable_next[outcome] == 2'b11) begin
                if (runnable_now == 2'b01) begin
                    older_next[outcome] = 1'b0;
                end else if (runnable_now == 2'b10) begin
                    older_next[outcome] = 1'b1;
                end else if (runnable_now == 2'b00) begin
                    older_next[outcome] = 1'b0;
                end
            end
        end
    end

    // Loading, loaded, running and the lengths do not depend on the starts, so
    // they keep one copy.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_q      <= 1'b0;
            table_active_q <= 1'b0;
            defer_q        <= 2'b00;
            loading_q      <= 2'b00;
            loaded_q       <= 2'b00;
            running_q      <= 2'b00;
            length_q       <= '0;
            started_q      <= '0;
            armed_q        <= '0;
            run_valid_q    <= 2'b00;
            run_buf_q      <= 2'b00;
        end else begin
            release_q      <= pose_end;
            table_active_q <= table_open;
            defer_q        <= start_pending & {2{table_open}};
            loading_q      <= loading_next[HELD];
            loaded_q       <= loaded_next[HELD];
            running_q      <= running_next[HELD];
            length_q       <= length_next[HELD];
            started_q      <= {started_next[RELEASED], started_next[HELD]};
            armed_q        <= {armed_next[RELEASED], armed_next[HELD]};
            run_valid_q    <= {|runnable_next[RELEASED], |runnable_next[HELD]};
            run_buf_q      <= {older_next[RELEASED], older_next[HELD]};
        end
    end

    // RUN OFFER
    assign run_valid = run_valid_now;
    assign run_buf   = run_buf_now;
    assign run_len   = length_q[run_buf_now];

    // STATUS
    assign loaded  = loaded_q;
    assign running = running_q;
    assign started = started_now;
    assign armed   = armed_now;
    assign busy    = (|armed_now) | (|started_now) | (|running_q) | (|defer_now);

    // PROTOCOL CHECKS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!ready || s_axis_tvalid || !(state_q == HEADER || state_q == PAIR))
                else $error("decoder: a waiting beat was withdrawn before its handshake");
            assert (!run_accept || run_valid_now)
                else $error("decoder: run accepted while none is offered");
            assert (!batch_finished || running_q[finished_buf])
                else $error("decoder: finish for a buffer that is not running");
            assert ((loaded_q & running_q) == 2'b00)
                else $error("decoder: buffer loaded while it runs");
        end
    end

endmodule
