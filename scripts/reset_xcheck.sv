// Four-state reset check of ictcp_tmo: no control output unknown from reset on
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PIX_PERIOD = 12.698;
  localparam real APB_PERIOD = 20.0;
  localparam real FS_PERIOD = 10.0;
  localparam real RESET_NS = 1000.0;
  localparam real RUN_AFTER_RELEASE_NS = 3000.0;

  logic clk_pix = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_fs = 1'b0;
  logic rst_pix_n;
  logic rst_apb_n;

  logic [29:0] vid_in_tdata = '0;
  logic vid_in_tvalid = 1'b0;
  logic vid_in_tuser = 1'b0;
  logic vid_in_tlast = 1'b0;
  wire [35:0] vid_out_tdata;
  wire vid_out_tvalid;
  wire vid_out_tuser;
  wire vid_out_tlast;
  logic [143:0] fs_wr_in = '0;
  wire [143:0] fs_wr_out;
  logic [7:0] fs_credit_in = '0;
  wire [7:0] fs_credit_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  ictcp_tmo dut (
    .clk_pix(clk_pix), .rst_pix_n(rst_pix_n),
    .clk_apb(clk_apb), .rst_apb_n(rst_apb_n),
    .clk_fs(clk_fs),
    .vid_in_tdata(vid_in_tdata), .vid_in_tvalid(vid_in_tvalid),
    .vid_in_tuser(vid_in_tuser), .vid_in_tlast(vid_in_tlast),
    .vid_out_tdata(vid_out_tdata), .vid_out_tvalid(vid_out_tvalid),
    .vid_out_tuser(vid_out_tuser), .vid_out_tlast(vid_out_tlast),
    .fs_wr_in(fs_wr_in), .fs_credit_out(fs_credit_out),
    .fs_wr_out(fs_wr_out), .fs_credit_in(fs_credit_in),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Clocks, started out of phase
  initial begin
    #1.3;
    forever #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #2.9;
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  initial begin
    #0.7;
    forever #(FS_PERIOD / 2.0) clk_fs = ~clk_fs;
  end

  int failures = 0;
  bit checking = 1'b0;
  int fs_edges = 0;

  task automatic report_failure(input string name, input string value);
    failures++;
    if (failures <= 20) begin
      $display("X-CHECK FAIL: %s = %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Pixel outputs, sampled away from the edge that changes them
  task automatic check_video;
    if ($isunknown(vid_out_tvalid)) report_failure("vid_out_tvalid", $sformatf("%b", vid_out_tvalid));
    if ($isunknown(vid_out_tuser)) report_failure("vid_out_tuser", $sformatf("%b", vid_out_tuser));
    if ($isunknown(vid_out_tlast)) report_failure("vid_out_tlast", $sformatf("%b", vid_out_tlast));
    if (vid_out_tvalid !== 1'b1 && $isunknown(vid_out_tdata))
      report_failure("vid_out_tdata", $sformatf("%h", vid_out_tdata));
    if (vid_out_tvalid === 1'b0 && vid_out_tdata !== 36'd0)
      report_failure("vid_out_tdata (tvalid low)", $sformatf("%h", vid_out_tdata));
  endtask

  task automatic check_apb;
    if ($isunknown(apb_pready)) report_failure("apb_pready", $sformatf("%b", apb_pready));
    if ($isunknown(apb_pslverr)) report_failure("apb_pslverr", $sformatf("%b", apb_pslverr));
  endtask

  always @(negedge clk_pix) if (checking) check_video();
  always @(negedge clk_apb) if (checking) check_apb();

  // Frame-store outputs carry no reset: known from the second clk_fs edge with idle inputs
  always @(posedge clk_fs) fs_edges++;
  always @(negedge clk_fs) begin
    if (fs_edges >= 2) begin
      if ($isunknown(fs_wr_out)) report_failure("fs_wr_out", $sformatf("%h", fs_wr_out));
      if ($isunknown(fs_credit_out)) report_failure("fs_credit_out", $sformatf("%h", fs_credit_out));
    end
  end

  // Reset sequence
  initial begin
    rst_pix_n = 1'b0;
    rst_apb_n = 1'b0;

    // Asynchronous resets must define the outputs before the first clock edge
    #0.5;
    checking = 1'b1;
    check_video();
    check_apb();

    #(RESET_NS - 0.5);
    rst_pix_n = 1'b1;
    #3.1;
    rst_apb_n = 1'b1;

    #(RUN_AFTER_RELEASE_NS);
    check_video();
    check_apb();
    if (vid_out_tvalid !== 1'b0) report_failure("vid_out_tvalid after idle input", $sformatf("%b", vid_out_tvalid));
    if (apb_pready !== 1'b1) report_failure("apb_pready after release", $sformatf("%b", apb_pready));

    if (failures > 0) begin
      $error("X-CHECK FAILED: %0d output samples unknown or wrong", failures);
    end else begin
      $display("X-CHECK PASSED: control outputs known from %0.1f ns, reset released at %0.1f ns, run to %0.1f ns",
               0.5, RESET_NS, $realtime);
    end
    $finish;
  end

endmodule
