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
    logic          beat;

    logic [3:0]    header_type;
    logic          header_buf;
    logic [8:0]    header_first;
    logic [9:0]    header_count;
    logic          header_table;
    logic          header_obs;
    logic          header_beat;
    logic          admit;

    logic          pair_obs_q;      // observation (1) or landmark (0) payload
    logic          packet_buf_q;
    logic          table_active_q;
    logic          table_active_d;
    logic [8:0]    index_q;         // ID or row of the next entry
    logic [9:0]    remaining_q;     // entries still to be written
    logic [8:0]    written_q;       // observation entries written
    logic [127:0]  pose_low_q;

    logic          pose_entry;
    logic          peek_entry;
    logic          take_entry;
    logic          pair_entry;
    logic          entry_write;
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

    logic          obs_end;
    logic          obs_end_buf;
    logic [8:0]    written_next;
    logic [8:0]    final_length;

    logic [1:0]    loading_q, loading_d;
    logic [1:0]    loaded_q, loaded_d;
    logic [1:0]    started_q, started_d;
    logic [1:0]    armed_q, armed_d;
    logic [1:0]    running_q, running_d;
    logic [1:0]    defer_q, defer_d;
    logic [1:0]    start_now;
    logic [1:0][8:0] length_q;
    logic [1:0][8:0] length_d;

    logic [1:0]    runnable_q;
    logic [1:0]    runnable_d;
    logic          older_d;
    logic          run_valid_q;
    logic          run_buf_q;

    // HEADER FIELDS
    assign header_type  = s_axis_tdata[3:0];
    assign header_buf   = s_axis_tdata[8];
    assign header_first = s_axis_tdata[16:8];
    assign header_count = s_axis_tdata[41:32];
    assign header_table = (header_type == TYPE_POSE) || (header_type == TYPE_LANDMARK);
    assign header_obs   = (header_type == TYPE_OBS);

    assign s_axis_tready = port_enable & tready_q;
    assign beat          = s_axis_tvalid & s_axis_tready;
    assign header_beat   = beat && (state_q == HEADER);

    // ADMISSION AT THE HEADER
    // The waiting header is examined while tready is low, and tready rises in the
    // next cycle, so tready never depends on tdata in the same cycle. The decision
    // uses the next batch state, so a start that takes effect now already counts.
    always_comb begin
        if (header_table) begin
            admit = ~(|started_d) & ~(|running_d);
        end else if (header_obs) begin
            admit = ~started_d[header_buf] & ~running_d[header_buf];
        end else begin
            admit = 1'b1;
        end
    end

    // STREAM STATE
    always_comb begin
        state_d  = state_q;
        tready_d = tready_q;
        case (state_q)
            HEADER: begin
                if (beat) begin
                    if (s_axis_tlast) begin
                        tready_d = 1'b0;
                    end else if (header_type == TYPE_POSE) begin
                        state_d  = POSE_A;
                        tready_d = 1'b1;
                    end else if (header_type == TYPE_LANDMARK || header_obs) begin
                        state_d  = PAIR;
                        tready_d = 1'b0;
                    end else begin
                        state_d  = DROP;
                        tready_d = 1'b1;
                    end
                end else begin
                    tready_d = s_axis_tvalid & admit;
                end
            end
            POSE_A: begin
                if (beat && s_axis_tlast) begin
                    state_d  = HEADER;
                    tready_d = 1'b0;
                end else if (beat) begin
                    state_d  = POSE_B;
                end
            end
            POSE_B: begin
                if (beat && s_axis_tlast) begin
                    state_d  = HEADER;
                    tready_d = 1'b0;
                end else if (beat) begin
                    state_d  = POSE_A;
                end
            end
            PAIR: begin
                // Two entries per beat through one write port: the low entry is
                // written from the waiting beat, the high one from the handshake.
                if (!tready_q) begin
                    tready_d = s_axis_tvalid;
                end else if (beat) begin
                    if (s_axis_tlast) begin
                        state_d = HEADER;
                    end
                    tready_d = 1'b0;
                end
            end
            DROP: begin
                if (beat && s_axis_tlast) begin
                    state_d  = HEADER;
                    tready_d = 1'b0;
                end
            end
            default: begin
                state_d  = HEADER;
                tready_d = 1'b0;
            end
        endcase
    end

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
    assign pose_entry  = beat && (state_q == POSE_B);
    assign peek_entry  = (state_q == PAIR) && !tready_q && s_axis_tvalid;
    assign take_entry  = (state_q == PAIR) && beat;
    assign pair_entry  = peek_entry | take_entry;
    assign entry_write = (pose_entry | pair_entry) && (remaining_q != 10'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_obs_q   <= 1'b0;
            packet_buf_q <= 1'b0;
            index_q      <= 9'd0;
            remaining_q  <= 10'd0;
            written_q    <= 9'd0;
        end else if (header_beat) begin
            pair_obs_q   <= header_obs;
            packet_buf_q <= header_buf;
            written_q    <= 9'd0;
            if (header_obs) begin
                index_q     <= 9'd0;
                remaining_q <= header_count > 10'd256 ? 10'd256 : header_count;
            end else begin
                index_q     <= header_first;
                remaining_q <= header_count;
            end
        end else if (entry_write) begin
            index_q     <= index_q + 9'd1;
            remaining_q <= remaining_q - 10'd1;
            if (pair_obs_q) begin
                written_q <= written_next;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (beat && state_q == POSE_A) begin
            pose_low_q <= s_axis_tdata;
        end
    end

    // WRITE REGISTERS
    assign pair_word   = take_entry ? s_axis_tdata[118:64] : s_axis_tdata[54:0];
    assign pair_masked = pair_obs_q ? {16'b0, pair_word[47:0]} : {9'b0, pair_word[54:0]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pose_wr_en_q     <= 1'b0;
            landmark_wr_en_q <= 1'b0;
            obs_wr_en_q      <= 1'b0;
        end else begin
            pose_wr_en_q     <= entry_write & pose_entry;
            landmark_wr_en_q <= entry_write & pair_entry & ~pair_obs_q;
            obs_wr_en_q      <= entry_write & pair_entry & pair_obs_q;
        end
    end

    always_ff @(posedge clk) begin
        if (pose_entry) begin
            pose_wr_id_q   <= index_q[6:0];
            pose_wr_data_q <= {s_axis_tdata[87:0], pose_low_q};
        end
        if (pair_entry) begin
            entry_id_q   <= index_q;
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
    assign table_active_d = (table_active_q | (header_beat & header_table)) & ~(beat & s_axis_tlast);
    assign start_now      = (start_req | defer_q) & {2{~table_active_d}};
    assign defer_d        = (start_req | defer_q) & {2{table_active_d}};

    // OBSERVATION PACKET END
    assign obs_end      = beat && s_axis_tlast && ((header_beat && header_obs) || (state_q == PAIR && pair_obs_q));
    assign obs_end_buf  = header_beat ? header_buf : packet_buf_q;
    assign written_next = written_q + 9'd1;
    assign final_length = header_beat ? 9'd0 : (take_entry & entry_write) ? written_next : written_q;

    // BATCH STATE
    // Per buffer and cycle the packet event comes first, then the start, then the
    // sequencer's accept and finish.
    always_comb begin
        loading_d = loading_q;
        loaded_d  = loaded_q;
        started_d = started_q;
        armed_d   = armed_q;
        running_d = running_q;
        length_d  = length_q;
        for (int buffer = 0; buffer < 2; buffer++) begin
            if (header_beat && header_obs && header_buf == buffer[0]) begin
                loading_d[buffer] = 1'b1;
                loaded_d[buffer]  = 1'b0;
                if (armed_q[buffer]) begin
                    started_d[buffer] = 1'b1;
                    armed_d[buffer]   = 1'b0;
                end
            end
            if (obs_end && obs_end_buf == buffer[0]) begin
                loading_d[buffer] = 1'b0;
                if (final_length != 9'd0) begin
                    loaded_d[buffer] = 1'b1;
                    length_d[buffer] = final_length;
                end else begin
                    started_d[buffer] = 1'b0;
                end
            end
            if (start_now[buffer]) begin
                if (running_d[buffer]) begin
                    armed_d[buffer] = 1'b1;
                end else if (loading_d[buffer] || loaded_d[buffer]) begin
                    started_d[buffer] = 1'b1;
                end else begin
                    armed_d[buffer] = 1'b1;
                end
            end
            if (run_valid_q && run_accept && run_buf_q == buffer[0]) begin
                loaded_d[buffer]  = 1'b0;
                started_d[buffer] = 1'b0;
                running_d[buffer] = 1'b1;
            end
            if (batch_finished && finished_buf == buffer[0]) begin
                running_d[buffer] = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_active_q <= 1'b0;
            defer_q        <= 2'b00;
            loading_q      <= 2'b00;
            loaded_q       <= 2'b00;
            started_q      <= 2'b00;
            armed_q        <= 2'b00;
            running_q      <= 2'b00;
            length_q       <= '0;
        end else begin
            table_active_q <= table_active_d;
            defer_q        <= defer_d;
            loading_q      <= loading_d;
            loaded_q       <= loaded_d;
            started_q      <= started_d;
            armed_q        <= armed_d;
            running_q      <= running_d;
            length_q       <= length_d;
        end
    end


    // RUN OFFER
    // The buffer that became runnable first is offered first, buffer 0 on a tie.
    assign runnable_q = loaded_q & started_q;
    assign runnable_d = loaded_d & started_d;

    always_comb begin
        older_d = run_buf_q;
        if (runnable_d == 2'b01) begin
            older_d = 1'b0;
        end else if (runnable_d == 2'b10) begin
            older_d = 1'b1;
        end else if (runnable_d == 2'b11) begin
            if (runnable_q == 2'b01) begin
                older_d = 1'b0;
            end else if (runnable_q == 2'b10) begin
                older_d = 1'b1;
            end else if (runnable_q == 2'b00) begin
                older_d = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_valid_q <= 1'b0;
            run_buf_q   <= 1'b0;
        end else begin
            run_valid_q <= |runnable_d;
            run_buf_q   <= older_d;
        end
    end

    // The length is selected after the registers to keep the stream inputs off
    // this path.
    assign run_valid = run_valid_q;
    assign run_buf   = run_buf_q;
    assign run_len   = length_q[run_buf_q];

    // STATUS
    assign loaded  = loaded_q;
    assign running = running_q;
    assign started = started_q;
    assign armed   = armed_q;
    assign busy    = (|armed_q) | (|started_q) | (|running_q) | (|defer_q);

    // PROTOCOL CHECKS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!run_accept || run_valid_q)
                else $error("decoder: run accepted while none is offered");
            assert (!batch_finished || running_q[finished_buf])
                else $error("decoder: finish for a buffer that is not running");
            assert ((loaded_q & running_q) == 2'b00)
                else $error("decoder: buffer loaded while it runs");
        end
    end

endmodule
