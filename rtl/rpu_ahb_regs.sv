// AHB-Lite registers with the start, status and counter crossings to clk.
module rpu_ahb_regs (
    // FABRIC SIDE
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    // COMPUTE SIDE
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_enable,
    input  logic        record_done,
    input  logic        record_conflict,
    input  logic        record_saturated,
    input  logic        record_depth,
    input  logic        batch_finished,
    input  logic        batch_busy,
    input  logic [1:0]  loaded,
    input  logic [1:0]  running,
    output logic [1:0]  start_pulse
);

    localparam logic [31:0] ID_VALUE = 32'h5250_5532;

    localparam int REG_ID        = 0;
    localparam int REG_START     = 1;
    localparam int REG_STATUS    = 2;
    localparam int REG_SNAPSHOT  = 3;
    localparam int REG_RECORDS   = 4;
    localparam int REG_CONFLICTS = 5;
    localparam int REG_SATURATED = 6;
    localparam int REG_DEPTH     = 7;

    localparam logic [9:0] WORD_SNAPCLR = 10'h008;

    localparam int WORD_BITS = 21;

    // FABRIC SIDE

    logic        take;
    logic        mapped;
    logic [1:0]  lanes;
    logic        write_valid_q;
    logic        clear_write_q;  // SNAPCLR data phase
    logic [2:0]  write_reg_q;
    logic [1:0]  write_lanes_q;  // byte lanes 0 and 1
    logic [7:0]  read_select_q;

    logic        compute_reset_n_sync;
    logic        compute_reset;
    logic        start_ack_sync;
    logic        busy_sync;
    logic        word_req_sync;
    logic        snap_ack_sync;

    logic [1:0]  start_write;
    logic [1:0]  start_new;
    logic        refused_clear;
    logic        snapshot_write;
    logic        snapclr_write;
    logic        request_write;

    logic [1:0]  queued_q, queued_d;
    logic [1:0]  command_q, command_d;
    logic        start_req_q, start_req_d;
    logic [1:0]  pending;
    logic        launch_start;
    logic        refused_q, refused_d;

    logic        word_prev_q;
    logic        word_ack_q;
    logic [WORD_BITS-1:0] status_word_q;
    logic        word_busy;
    logic [1:0]  word_running;
    logic [1:0]  word_loaded;
    logic [15:0] word_records;
    logic [1:0]  pending_view;
    logic        busy_view;
    logic [31:0] status_value;

    logic        snap_want_q, snap_want_d;
    logic        want_clear_q, want_clear_d;
    logic        snap_clear_q, snap_clear_d;
    logic [2:0]  settle_q;  // hclk cycles left before a request after hresetn
    logic        snap_req_q, snap_req_d;
    logic        snap_valid_q, snap_valid_d;
    logic        launch_snap;
    logic        snap_done;
    logic [31:0] snap_records_q;
    logic [31:0] snap_conflicts_q;
    logic [31:0] snap_saturated_q;
    logic [31:0] snap_depth_q;

    // compute-side registers read by the fabric side
    logic                 start_ack_q;
    logic                 busy_q;
    logic                 word_req_q;
    logic [WORD_BITS-1:0] word_hold_q;
    logic                 snap_ack_q;
    logic [31:0]          hold_records_q;
    logic [31:0]          hold_conflicts_q;
    logic [31:0]          hold_saturated_q;
    logic [31:0]          hold_depth_q;

    // ADDRESS PHASE
    assign take   = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign mapped = (ahb_haddr[11:5] == 7'd0);

    // Only byte lanes 0 and 1 hold writable bits.
    always_comb begin
        case (ahb_hsize)
            3'd0:    lanes = {ahb_haddr[1:0] == 2'd1, ahb_haddr[1:0] == 2'd0};
            3'd1:    lanes = {2{~ahb_haddr[1]}};
            default: lanes = 2'b11;
        endcase
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            write_valid_q <= 1'b0;
            clear_write_q <= 1'b0;
            write_reg_q   <= 3'd0;
            write_lanes_q <= 2'd0;
            read_select_q <= 8'd0;
        end else begin
            write_valid_q <= take & ahb_hwrite & mapped;
            clear_write_q <= take & ahb_hwrite & (ahb_haddr[11:2] == WORD_SNAPCLR);
            write_reg_q   <= ahb_haddr[4:2];
            write_lanes_q <= lanes;
            read_select_q <= (take & ~ahb_hwrite & mapped) ? (8'd1 << ahb_haddr[4:2]) : 8'd0;
        end
    end

    // DATA PHASE WRITES
    assign start_write    = (write_valid_q && write_reg_q == 3'(REG_START) && write_lanes_q[0]) ?
                            ahb_hwdata[1:0] : 2'b00;
    assign refused_clear  = write_valid_q && write_reg_q == 3'(REG_STATUS) && write_lanes_q[1] &&
                            ahb_hwdata[8];
    assign snapshot_write = write_valid_q && write_reg_q == 3'(REG_SNAPSHOT);
    assign snapclr_write  = clear_write_q;
    assign request_write  = snapshot_write | snapclr_write;

    // CROSSINGS INTO HCLK
    // The handshake synchronizers are never reset. They keep tracking the far
    // side through a reset of their own side, so after it they show the true
    // level and a stale acknowledge or request is never mistaken for a new one.
    rpu_sync u_sync_port_enable (
        .clk  (hclk),
        .rst_n(1'b1),
        .d    (port_enable),
        .q    (compute_reset_n_sync)
    );

    assign compute_reset = ~compute_reset_n_sync;

    rpu_sync u_sync_start_ack (
        .clk  (hclk),
        .rst_n(1'b1),
        .d    (start_ack_q),
        .q    (start_ack_sync)
    );

    rpu_sync u_sync_busy (
        .clk  (hclk),
        .rst_n(hresetn),
        .d    (busy_q),
        .q    (busy_sync)
    );

    rpu_sync u_sync_word_req (
        .clk  (hclk),
        .rst_n(1'b1),
        .d    (word_req_q),
        .q    (word_req_sync)
    );

    rpu_sync u_sync_snap_ack (
        .clk  (hclk),
        .rst_n(1'b1),
        .d    (snap_ack_q),
        .q    (snap_ack_sync)
    );

    // START REQUEST
    // Starts written while a request is in flight wait in the queue, and a start
    // for a buffer that is already pending is merged with it. During a compute
    // reset every queued or unacknowledged start is dropped and refused.
    assign pending      = queued_q | (start_req_q ? command_q : 2'b00);
    assign start_new    = start_write & ~pending;
    assign launch_start = ~start_req_q & ~start_ack_sync & (|queued_q);

    always_comb begin
        queued_d    = queued_q | start_new;
        command_d   = command_q;
        start_req_d = start_req_q & ~start_ack_sync;
        refused_d   = refused_q & ~refused_clear;
        if (compute_reset) begin
            queued_d    = 2'b00;
            start_req_d = 1'b0;
            if ((|start_write) || (|pending)) begin
                refused_d = 1'b1;
            end
        end else if (launch_start) begin
            queued_d    = start_new;
            command_d   = queued_q;
            start_req_d = 1'b1;
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            queued_q    <= 2'b00;
            start_req_q <= 1'b0;
            refused_q   <= 1'b0;
        end else begin
            queued_q    <= queued_d;
            start_req_q <= start_req_d;
            refused_q   <= refused_d;
        end
    end

    // The start command crosses with the request and has no reset. It changes
    // only at a launch, when the request and its synchronized acknowledge are
    // both low, so a fabric reset in mid-handshake never moves it while the
    // compute side may sample it.
    always_ff @(posedge hclk) begin
        command_q <= command_d;
    end

    // STATUS WORD RECEIVER
    // The word is taken only on a request that rose after a low, and the
    // acknowledge follows the request level. A request already high after
    // hresetn is answered without taking a word that may be changing.
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            word_prev_q <= 1'b1;
            word_ack_q  <= 1'b0;
        end else begin
            word_prev_q <= word_req_sync;
            word_ack_q  <= word_req_sync;
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            status_word_q <= '0;
        end else if (compute_reset) begin
            status_word_q <= '0;
        end else if (word_req_sync && !word_prev_q) begin
            status_word_q <= word_hold_q;
        end
    end

    // The word, the pending starts and busy are masked in the cycle in which
    // compute_reset rises, before their registers have been cleared.
    assign {word_busy, word_records, word_loaded, word_running} =
        compute_reset ? '0 : status_word_q;

    assign pending_view = compute_reset ? 2'b00 : pending;
    assign busy_view    = ((|pending) | busy_sync | word_busy) & ~compute_reset;
    assign status_value = {word_records, 7'd0, refused_q, compute_reset,
                           word_loaded, word_running, pending_view, busy_view};

    // SNAPSHOT REQUEST
    // A write during a snapshot leaves valid low and asks again once the current
    // handshake is over, with a clear if any of the writes was SNAPCLR. A compute
    // reset aborts the handshake, which is then raised again with its clear.
    assign launch_snap = ~snap_req_q & ~snap_ack_sync & snap_want_q & ~compute_reset & (settle_q == 3'd0);
    assign snap_done   = snap_req_q & snap_ack_sync & ~compute_reset;

    always_comb begin
        snap_want_d  = snap_want_q | request_write;
        want_clear_d = want_clear_q | snapclr_write;
        snap_clear_d = snap_clear_q;
        snap_req_d   = snap_req_q;
        snap_valid_d = snap_valid_q;
        if (compute_reset) begin
            snap_req_d = 1'b0;
            if (snap_req_q) begin
                snap_want_d  = 1'b1;
                want_clear_d = want_clear_q | snap_clear_q | snapclr_write;
            end
        end else if (launch_snap) begin
            snap_want_d  = request_write;
            want_clear_d = snapclr_write;
            snap_clear_d = want_clear_q;
            snap_req_d   = 1'b1;
        end else if (snap_done) begin
            snap_req_d   = 1'b0;
            snap_valid_d = ~snap_want_q;
        end
        if (request_write) begin
            snap_valid_d = 1'b0;
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            snap_want_q  <= 1'b0;
            want_clear_q <= 1'b0;
            snap_req_q   <= 1'b0;
            snap_valid_q <= 1'b0;
        end else begin
            snap_want_q  <= snap_want_d;
            want_clear_q <= want_clear_d;
            snap_req_q   <= snap_req_d;
            snap_valid_q <= snap_valid_d;
        end
    end

    // A request cut by hresetn may still be acknowledged after the reset, so no
    // request is raised until that acknowledge has crossed and fallen.
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            settle_q <= 3'd7;
        end else if (settle_q != 3'd0) begin
            settle_q <= settle_q - 3'd1;
        end
    end

    // The clear bit crosses with the request and has no reset. It changes only
    // at a launch, when the request and its synchronized acknowledge are both
    // low, so a fabric reset in mid-handshake never moves it while the compute
    // side may sample it.
    always_ff @(posedge hclk) begin
        snap_clear_q <= snap_clear_d;
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            snap_records_q   <= 32'd0;
            snap_conflicts_q <= 32'd0;
            snap_saturated_q <= 32'd0;
            snap_depth_q     <= 32'd0;
        end else if (snap_done) begin
            snap_records_q   <= hold_records_q;
            snap_conflicts_q <= hold_conflicts_q;
            snap_saturated_q <= hold_saturated_q;
            snap_depth_q     <= hold_depth_q;
        end
    end

    // READ DATA
    // Read data is formed in the data phase from registers, so a read always
    // sees a write that ended in the cycle before.
    always_comb begin
        ahb_hrdata = 32'd0;
        if (read_select_q[REG_ID])        ahb_hrdata = ahb_hrdata | ID_VALUE;
        if (read_select_q[REG_STATUS])    ahb_hrdata = ahb_hrdata | status_value;
        if (read_select_q[REG_SNAPSHOT])  ahb_hrdata = ahb_hrdata | {31'd0, snap_valid_q};
        if (read_select_q[REG_RECORDS])   ahb_hrdata = ahb_hrdata | snap_records_q;
        if (read_select_q[REG_CONFLICTS]) ahb_hrdata = ahb_hrdata | snap_conflicts_q;
        if (read_select_q[REG_SATURATED]) ahb_hrdata = ahb_hrdata | snap_saturated_q;
        if (read_select_q[REG_DEPTH])     ahb_hrdata = ahb_hrdata | snap_depth_q;
    end

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp     = 1'b0;

    // COMPUTE SIDE

    logic        handshake_rst_n;
    logic        start_req_sync;
    logic        start_prev_q;
    logic        start_rising;
    logic [1:0]  start_pulse_q;
    logic        word_ack_sync;
    logic        snap_req_sync;
    logic        snap_prev_q;
    logic        snap_take;
    logic        snap_clear;

    logic        done_q;
    logic        conflict_q;
    logic        saturated_q;
    logic        depth_q;
    logic        finished_q;
    logic [31:0] records_q;
    logic [31:0] conflicts_q;
    logic [31:0] saturated_count_q;
    logic [31:0] depth_count_q;
    logic [15:0] batch_records_q;
    logic [15:0] last_records_q;

    // The handshakes also rest while the port enable is low, which covers the
    // cycles before the group reset arrives.
    assign handshake_rst_n = rst_n & port_enable;

    // CROSSINGS INTO CLK
    // The previous copies of the requests reset to 1, so a request that is high
    // when the reset ends is ignored.
    rpu_sync u_sync_start_req (
        .clk  (clk),
        .rst_n(1'b1),
        .d    (start_req_q),
        .q    (start_req_sync)
    );

    rpu_sync u_sync_word_ack (
        .clk  (clk),
        .rst_n(1'b1),
        .d    (word_ack_q),
        .q    (word_ack_sync)
    );

    rpu_sync u_sync_snap_req (
        .clk  (clk),
        .rst_n(1'b1),
        .d    (snap_req_q),
        .q    (snap_req_sync)
    );

    // START RECEIVER
    // Busy rises with the start pulse, one cycle before the acknowledge.
    assign start_rising = start_req_sync & ~start_prev_q;

    always_ff @(posedge clk) begin
        if (!handshake_rst_n) begin
            start_prev_q  <= 1'b1;
            start_ack_q   <= 1'b0;
            start_pulse_q <= 2'b00;
            busy_q        <= 1'b0;
        end else begin
            start_prev_q  <= start_req_sync;
            start_ack_q   <= start_prev_q & start_req_sync;
            start_pulse_q <= start_rising ? command_q : 2'b00;
            busy_q        <= batch_busy | (|start_pulse_q) | start_rising;
        end
    end

    assign start_pulse = start_pulse_q;

    // STATUS WORD SENDER
    always_ff @(posedge clk) begin
        if (!handshake_rst_n) begin
            word_req_q <= 1'b0;
        end else if (!word_req_q && !word_ack_sync) begin
            word_req_q <= 1'b1;
        end else if (word_req_q && word_ack_sync) begin
            word_req_q <= 1'b0;
        end
    end

    // The word is held through a compute reset, which lowers the request while
    // the fabric side may still be taking the word, and is loaded again only
    // once the handshakes have left their reset.
    always_ff @(posedge clk) begin
        if (handshake_rst_n && !word_req_q && !word_ack_sync) begin
            word_hold_q <= {busy_q, last_records_q, loaded, running};
        end
    end

    // EVENT COUNTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_q      <= 1'b0;
            conflict_q  <= 1'b0;
            saturated_q <= 1'b0;
            depth_q     <= 1'b0;
            finished_q  <= 1'b0;
        end else begin
            done_q      <= record_done;
            conflict_q  <= record_conflict;
            saturated_q <= record_saturated;
            depth_q     <= record_depth;
            finished_q  <= batch_finished;
        end
    end

    // The copy edge is the one at which the synchronized request rises.
    assign snap_take  = handshake_rst_n & snap_req_sync & ~snap_prev_q;
    assign snap_clear = snap_take & snap_clear_q;

    // A clear restarts each counter at the increment of its own edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            records_q         <= 32'd0;
            conflicts_q       <= 32'd0;
            saturated_count_q <= 32'd0;
            depth_count_q     <= 32'd0;
        end else if (snap_clear) begin
            records_q         <= {31'd0, done_q};
            conflicts_q       <= {31'd0, conflict_q};
            saturated_count_q <= {31'd0, saturated_q};
            depth_count_q     <= {31'd0, depth_q};
        end else begin
            if (done_q && !(&records_q)) begin
                records_q <= records_q + 32'd1;
            end
            if (conflict_q && !(&conflicts_q)) begin
                conflicts_q <= conflicts_q + 32'd1;
            end
            if (saturated_q && !(&saturated_count_q)) begin
                saturated_count_q <= saturated_count_q + 32'd1;
            end
            if (depth_q && !(&depth_count_q)) begin
                depth_count_q <= depth_count_q + 32'd1;
            end
        end
    end

    // RECORDS OF THE LAST BATCH
    // The finish may come in the cycle of the batch's last record or after it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            batch_records_q <= 16'd0;
            last_records_q  <= 16'd0;
        end else if (finished_q) begin
            batch_records_q <= 16'd0;
            last_records_q  <= batch_records_q + {15'd0, done_q};
        end else if (done_q) begin
            batch_records_q <= batch_records_q + 16'd1;
        end
    end

    // SNAPSHOT RECEIVER
    always_ff @(posedge clk) begin
        if (!handshake_rst_n) begin
            snap_prev_q <= 1'b1;
            snap_ack_q  <= 1'b0;
        end else begin
            snap_prev_q <= snap_req_sync;
            snap_ack_q  <= snap_req_sync;
        end
    end

    always_ff @(posedge clk) begin
        if (snap_take) begin
            hold_records_q   <= records_q;
            hold_conflicts_q <= conflicts_q;
            hold_saturated_q <= saturated_count_q;
            hold_depth_q     <= depth_count_q;
        end
    end

    // CLEAR BIT CHECK
    // The clear bit may change only while no request is in flight, so it holds
    // still whenever the compute side can sample it.
    always @(posedge hclk) begin
        if (hresetn && snap_clear_d != snap_clear_q) begin
            assert (!snap_req_q && !snap_ack_sync)
                else $error("registers: the snapshot clear bit moved while a request is in flight");
        end
    end

endmodule
