// Pose store: two 64 x 256 banks split by pose-ID parity.
module rpu_pose_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hold,
    input  logic         rd_en,
    input  logic [6:0]   rd_id,
    output logic [215:0] rd_data,
    input  logic         wr_en,
    input  logic [6:0]   wr_id,
    input  logic [215:0] wr_data
);

    logic [1:0]   read_fire;
    logic [1:0]   write_fire;
    logic [1:0]   chip_enable;
    logic [5:0]   bank_addr [2];
    logic [255:0] bank_word [2];
    logic [255:0] write_word;

    logic [1:0]   read_pending_q;  // macro read, word not yet captured
    logic         read_bank_q;
    logic         select_q;
    logic [215:0] out_q [2];

    // MACRO PINS
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            read_fire[bank]   = rd_en & (rd_id[0] == bank[0]) & ~hold;
            write_fire[bank]  = wr_en & (wr_id[0] == bank[0]);
            chip_enable[bank] = read_fire[bank] | write_fire[bank];
            bank_addr[bank]   = write_fire[bank] ? wr_id[6:1] : rd_id[6:1];
        end
    end

    // Unused word bits are tied low so that they need no hold fixing.
    assign write_word = {40'b0, wr_data};

    rpu_sram_64x256 u_pose_bank0 (
        .clk    (clk),
        .ce_in  (chip_enable[0]),
        .we_in  (write_fire[0]),
        .addr_in(bank_addr[0]),
        .wd_in  (write_word),
        .rd_out (bank_word[0])
    );

    rpu_sram_64x256 u_pose_bank1 (
        .clk    (clk),
        .ce_in  (chip_enable[1]),
        .we_in  (write_fire[1]),
        .addr_in(bank_addr[1]),
        .wd_in  (write_word),
        .rd_out (bank_word[1])
    );

    // OUTPUT REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending_q <= 2'b00;
            read_bank_q    <= 1'b0;
            select_q       <= 1'b0;
        end else if (!hold) begin
            read_pending_q <= read_fire;
            if (rd_en) begin
                read_bank_q <= rd_id[0];
            end
            if (|read_pending_q) begin
                select_q <= read_bank_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (read_pending_q[bank] && !hold) begin
                out_q[bank] <= bank_word[bank][215:0];
            end
        end
    end

    assign rd_data = select_q ? out_q[1] : out_q[0];

    // PROTOCOL CHECKS
    always @(posedge clk) begin
        if (rst_n) begin
            assert ((read_fire & write_fire) == 2'b00)
                else $error("pose store: read and write meet in one bank");
            assert ((read_pending_q & write_fire) == 2'b00)
                else $error("pose store: write to a bank with a word not yet captured");
        end
    end

endmodule
