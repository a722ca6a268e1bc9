// Four-state reset testbench: no control output of giraffa_rpu is unknown after reset.
`timescale 1ns / 1ps

module reset_tb;

  localparam int SCAN_CHAINS = 12;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  logic [31:0] id_value = 32'h52505532;  // +id=HEX for another release
  localparam int REPORT_LIMIT = 12;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // PORTS
  logic                   rst_n;
  logic                   hresetn;
  logic [127:0]           s_axis_tdata;
  logic                   s_axis_tvalid;
  logic                   s_axis_tlast;
  logic                   s_axis_tready;
  logic [127:0]           m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic                   m_axis_tready;
  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata;
  logic                   ahb_hready;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  giraffa_rpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // UNKNOWN VALUES
  // Outputs are sampled at the falling edge of their clock, once the first
  // reset of both domains has been released.
  string step = "power-up";
  bit    checking = 1'b0;
  int    samples = 0;
  int    unknowns = 0;

  task automatic expect_known(string port, bit unknown, string value);
    samples++;
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("UNKNOWN %s = %s at %0.1f ns (%s)", port, value, $realtime, step);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("s_axis_tready", $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready));
      expect_known("m_axis_tvalid", $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
      expect_known("m_axis_tlast", $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast));
      expect_known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      expect_known("ahb_hreadyout", $isunknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout));
      expect_known("ahb_hresp", $isunknown(ahb_hresp), $sformatf("%b", ahb_hresp));
    end
  end

  // AHB READ
  // The address phase is driven after a rising edge and taken at the next one,
  // and the data is sampled in the middle of the data phase.
  int reads = 0;

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'd0;
    data = ahb_hrdata;
    reads++;
  endtask

  task automatic read_status(string when);
    logic [31:0] data;
    read_register(ADDRESS_STATUS, data);
    expect_known("ahb_hrdata", $isunknown(data), $sformatf("%h", data));
    $display("STATUS %h %s", data, when);
  endtask

  // The ID read shows that the bench's transfers reach the registers.
  task automatic read_id();
    logic [31:0] data;
    read_register(ADDRESS_ID, data);
    expect_known("ahb_hrdata", $isunknown(data), $sformatf("%h", data));
    if (data !== id_value) begin
      unknowns++;
      $display("WRONG ID %h, expected %h (%s)", data, id_value, step);
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("id=%h", id_value));
    rst_n = 1'b0;
    hresetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets from power-up, with every flop unknown.
    repeat (20) @(negedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    step = "after both resets";
    read_status("in the first cycle after both resets");
    repeat (40) @(negedge hclk);
    read_id();
    read_status("40 hclk cycles after both resets");

    // Compute reset alone.
    step = "compute reset alone";
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge hclk);
    read_status("during the compute reset");
    @(negedge clk);
    rst_n = 1'b1;
    step = "after the compute reset";
    read_status("in the first cycle after the compute reset");
    repeat (40) @(negedge hclk);
    read_status("40 hclk cycles after the compute reset");

    // Fabric reset alone.
    step = "fabric reset alone";
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    step = "after the fabric reset";
    read_status("in the first cycle after the fabric reset");
    repeat (40) @(negedge hclk);
    read_id();
    read_status("40 hclk cycles after the fabric reset");

    repeat (20) @(negedge clk);
    if (unknowns == 0) begin
      $display("RESET SIM PASS: %0d samples and %0d register reads, none unknown", samples, reads);
    end else begin
      $display("RESET SIM FAIL: %0d of %0d samples unknown or wrong", unknowns, samples);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000;
    $display("RESET SIM FAIL: the sequence did not finish in 5 us");
    $finish;
  end

endmodule
