// Shift-mode flush of every scan chain of the ictcp_tmo netlist
`timescale 1ns/1ps

module scan_flush_tb;

  localparam real SHIFT_PERIOD = 40.0;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire [35:0] vid_out_tdata;
  wire vid_out_tvalid;
  wire vid_out_tuser;
  wire vid_out_tlast;
  wire [143:0] fs_wr_out;
  wire [7:0] fs_credit_out;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // All three clocks at the 25 MHz shift rate, resets released, functional inputs idle
  ictcp_tmo dut (
    .clk_pix(clk), .rst_pix_n(1'b1),
    .clk_apb(clk), .rst_apb_n(1'b1),
    .clk_fs(clk),
    .vid_in_tdata(30'd0), .vid_in_tvalid(1'b0), .vid_in_tuser(1'b0), .vid_in_tlast(1'b0),
    .vid_out_tdata(vid_out_tdata), .vid_out_tvalid(vid_out_tvalid),
    .vid_out_tuser(vid_out_tuser), .vid_out_tlast(vid_out_tlast),
    .fs_wr_in(144'd0), .fs_credit_out(fs_credit_out),
    .fs_wr_out(fs_wr_out), .fs_credit_in(8'd0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // One pseudo-random stream per chain, each from its own seed
  logic [31:0] lfsr [8];

  function automatic logic [31:0] lfsr_next(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  int cycles = 0;
  int trace;
  string trace_file;

  // Each line holds the scan_out bits sampled before a falling edge, then the scan_in bits driven at it
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $fatal(1, "scan_flush_tb: +cycles=N is required");
    end
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_flush_tb: +trace=FILE is required");
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan_flush_tb: cannot write %s", trace_file);
    end
    for (int chain = 0; chain < 8; chain++) begin
      lfsr[chain] = 32'h9E37_79B9 * (chain + 1) + 32'h1001;
    end

    repeat (cycles) begin
      @(negedge clk);
      for (int chain = 7; chain >= 0; chain--) begin
        $fwrite(trace, "%b", scan_out[chain]);
      end
      for (int chain = 0; chain < 8; chain++) begin
        lfsr[chain] = lfsr_next(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
      end
      $fwrite(trace, " %b\n", scan_in);
    end
    $fclose(trace);
    $display("SCAN FLUSH TRACE: %0d shift cycles written to %s", cycles, trace_file);
    $finish;
  end

endmodule
