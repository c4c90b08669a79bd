`default_nettype none

// Logic that functional ECO 1 adds to the routed base: the out-of-gamut count as the patched RTL has it,
// and the change of the APB read data. The base's read data and error inputs (the D pins of apb_prdata[20:0]
// and apb_pslverr, with the capture enable already folded in) come in as prdata_d_base and pslverr_d_base;
// a capture of 0x020 adds the count, one of 0x000 changes the two ID bits, and 0x020 is no longer an error.
// During a capture of 0x000 the base's read data are the old ID, so the bit that falls (0) is cleared and the
// bit that rises (1) is set, which leaves the base's late signal one gate from the register.
module tmo_eco1_patch (
  input  wire        clk_pix,
  input  wire        rst_pix_n,
  input  wire        apb_in_reset_pix,
  input  wire        valid_i,
  input  wire        user_i,
  input  wire [11:0] r_i,
  input  wire        clk_apb,
  input  wire        rst_apb_n,
  input  wire        pix_in_reset_apb,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pready,
  input  wire [11:0] apb_paddr,
  input  wire [20:0] prdata_d_base,
  input  wire        pslverr_d_base,
  output wire [20:0] prdata_d,
  output wire        pslverr_d
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_GAMUT_COUNT = 10'h008;
  localparam logic [20:0] ID_CLEAR = 21'h000001;
  localparam logic [20:0] ID_SET = 21'h000002;

  logic [20:0] gamut_count;
  logic        capture;
  logic        aligned;
  logic        read_id;
  logic        read_count;

  tmo_gamut_count u_gamut_count (
    .clk_pix          (clk_pix),
    .rst_pix_n        (rst_pix_n),
    .apb_in_reset_pix (apb_in_reset_pix),
    .valid_i          (valid_i),
    .user_i           (user_i),
    .r_i              (r_i),
    .clk_apb          (clk_apb),
    .rst_apb_n        (rst_apb_n),
    .pix_in_reset_apb (pix_in_reset_apb),
    .count_o          (gamut_count)
  );

  // read data
  assign capture = apb_psel & ~(apb_penable & apb_pready);
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign read_id = capture & aligned & (apb_paddr[11:2] == WORD_ID);
  assign read_count = capture & aligned & (apb_paddr[11:2] == WORD_GAMUT_COUNT);
  assign prdata_d = (prdata_d_base & ~({21{read_id}} & ID_CLEAR)) | ({21{read_id}} & ID_SET) | ({21{read_count}} & gamut_count);
  assign pslverr_d = pslverr_d_base & ~read_count;

endmodule

`default_nettype wire
